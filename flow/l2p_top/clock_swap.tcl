# ============================================================================
# clock_swap.tcl : LVT clock leaves for port registers late of the port mean
# ============================================================================
# Environment: ODB (the routed database), OUT (folder for 6_1_fill.odb),
# SWAPS (flow/l2p_top/clock_swaps.txt).
#
# Each register listed in SWAPS has the buffer that drives its clock pin
# swapped to the LVT flavour of the same cell. The flavours share one layout
# apart from the implant, so no pin moves and no wire is routed again; the
# leaf's registers take their clock a few picoseconds earlier.

read_db $::env(ODB)
set block [ord::get_db_block]
set swapped 0
set file [open $::env(SWAPS)]
foreach line [split [read $file] "\n"] {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} continue
  set name [lindex [split $line] 0]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 930 "clock_swap.tcl: no register $name"
  }
  set net [[$inst findITerm CLK] getNet]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  if {$driver eq ""} {
    utl::error FLW 931 "clock_swap.tcl: no driver on the clock net of $name"
  }
  set master [$driver getMaster]
  if {![regsub {_ASAP7_75t_R$} [$master getName] _ASAP7_75t_L faster_name]} {
    puts "clock_swap.tcl: [$driver getName] is [$master getName] already"
    continue
  }
  set faster [[ord::get_db] findMaster $faster_name]
  if {$faster eq "NULL" || [$faster getWidth] != [$master getWidth]} {
    utl::error FLW 932 "clock_swap.tcl: no LVT flavour of [$master getName] of the same width"
  }
  $driver swapMaster $faster
  incr swapped
  puts "clock_swap.tcl: [$driver getName] ([$net getName], [llength [$net getITerms]] pins) now $faster_name for $name"
}
close $file
if {!$swapped} {
  utl::error FLW 933 "clock_swap.tcl: nothing swapped"
}
write_db $::env(OUT)/6_1_fill.odb
