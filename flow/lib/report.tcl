# ============================================================================
# report.tcl : placed timing at SS, worst paths by unit
# ============================================================================
# Environment: LEVEL, ODB, SDC, LIBS, OUT, DEF.

foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(ODB)
read_sdc $::env(SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement

# ---- unit of a pin ----------------------------------------------------------------
# Flat names keep the RTL hierarchy as dotted prefixes; the first one is the unit.
proc unit_of {pin} {
  set name [get_full_name $pin]
  if {[string first "." $name] < 0} {
    return [expr {[string first "/" $name] < 0 ? "port" : "top"}]
  }
  return [lindex [split $name "."] 0]
}

# Cells on the path after the launching register or port.
proc logic_levels {path_end} {
  set levels 0
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {![get_property $pin is_port] && [get_property $pin direction] eq "output"} {
      incr levels
    }
  }
  set start [get_property $path_end startpoint]
  return [expr {[get_property $start is_port] ? $levels : $levels - 1}]
}

# ---- summary ----------------------------------------------------------------------
set out [open $::env(OUT) w]
puts $out "$::env(LEVEL) placed timing, SS, estimated parasitics from placement"
puts $out "WNS [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps, TNS [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]] ps"
puts $out "hold WNS [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps (ideal clocks, before the tree)"
puts $out ""

# ---- worst path per unit pair -------------------------------------------------------
set worst [dict create]
foreach path_end [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 -sort_by_slack] {
  set start [get_property $path_end startpoint]
  set end   [get_property $path_end endpoint]
  set key   "[unit_of $start] -> [unit_of $end]"
  if {![dict exists $worst $key]} {
    dict set worst $key [list [get_property $path_end slack] [get_full_name $start] [get_full_name $end] \
                              [logic_levels $path_end] $start $end]
  }
}
puts $out [format "%-40s %9s %7s  %s" "start unit -> end unit" "slack/ps" "levels" "start / end"]
dict for {key value} $worst {
  lassign $value slack start end levels
  puts $out [format "%-40s %9.1f %7d  %s" $key $slack $levels $start]
  puts $out [format "%-40s %9s %7s  %s" "" "" "" $end]
}
puts $out ""
close $out

# ---- worst paths in full ------------------------------------------------------------
# The worst path overall, then the worst of each unit pair that misses.
report_checks -path_delay max -group_path_count 1 -fields {fanout cap slew} -digits 1 >> $::env(OUT)
dict for {key value} $worst {
  lassign $value slack start end levels start_pin end_pin
  if {$slack < 0} {
    set from [expr {[get_property $start_pin is_port] ? "-from" : "-through"}]
    report_checks -path_delay max $from $start_pin -to $end_pin \
      -fields {fanout cap slew} -digits 1 >> $::env(OUT)
  }
}
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $::env(OUT)

# ---- placed view for the picture ---------------------------------------------------
write_def $::env(DEF)
