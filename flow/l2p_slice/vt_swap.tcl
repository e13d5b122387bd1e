# ============================================================================
# vt_swap.tcl : earlier clock for one gated branch of the routed slice
# ============================================================================
# Environment: ODB, OUT, GATES (clock gate instances), VT (target flavour, L).
# Writes OUT/6_1_fill.odb, which the flow finishes as a fill database.
#
# The response registers (u_lookup.rsp_data) sit behind the response clock
# gate and two levels of its own branch, so they are clocked about 70 ps after
# the mean of the port registers at SS, where the limit is 58.8 ps. The gate
# and every buffer of its branch take the same cell in the faster flavour.
# The flavours share one layout apart from the threshold implant, so no wire
# moves and nothing is routed again.

read_db $::env(ODB)
set db [ord::get_db]
set block [ord::get_db_block]
set vt $::env(VT)

set swapped 0
foreach gate_name $::env(GATES) {
  set gate [$block findInst $gate_name]
  if {$gate eq "NULL"} {
    puts "vt_swap.tcl: ERROR no instance $gate_name"
    exit 1
  }
  # The gate and the buffers below it, down to the registers.
  set branch [list $gate]
  set frontier [list $gate]
  while {[llength $frontier]} {
    set next {}
    foreach inst $frontier {
      foreach pin [$inst getITerms] {
        if {![$pin isOutputSignal]} continue
        set net [$pin getNet]
        if {$net eq "NULL"} continue
        foreach load [$net getITerms] {
          if {![$load isInputSignal]} continue
          set cell [$load getInst]
          if {[string match BUF* [[$cell getMaster] getName]]} {
            lappend branch $cell
            lappend next $cell
          }
        }
      }
    }
    set frontier $next
  }
  foreach inst $branch {
    set master [$inst getMaster]
    set name [$master getName]
    if {![regsub {_ASAP7_75t_[RLS]+$} $name "_ASAP7_75t_$vt" new] || $new eq $name} continue
    set target [$db findMaster $new]
    if {$target eq "NULL"} {
      puts "vt_swap.tcl: ERROR no master $new"
      exit 1
    }
    if {[$target getWidth] != [$master getWidth] || [$target getHeight] != [$master getHeight]} {
      puts "vt_swap.tcl: ERROR $new differs in size from $name"
      exit 1
    }
    $inst swapMaster $target
    puts "vt_swap.tcl: [$inst getName] $name -> $new"
    incr swapped
  }
}
if {!$swapped} {
  puts "vt_swap.tcl: ERROR nothing swapped"
  exit 1
}
puts "vt_swap.tcl: $swapped cells swapped"
write_db $::env(OUT)/6_1_fill.odb
