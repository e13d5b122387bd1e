# ============================================================================
# global_place.tcl : after global placement, scan chains and supplies
# ============================================================================
source $::env(PROJECT)/flow/lib/scan_stitch.tcl
global_connect
