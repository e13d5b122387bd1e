# ============================================================================
# congestion.tcl : trial global route of a placed level
# ============================================================================
# Environment: ODB, LIBS, TOP_LAYER, REPORT. The database is not written back.

foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(ODB)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

set_global_routing_layer_adjustment M2-$::env(TOP_LAYER) 0.25
set_routing_layers -signal M2-$::env(TOP_LAYER) -clock M4-$::env(TOP_LAYER)
global_route -allow_congestion -congestion_report_file $::env(REPORT) -verbose
