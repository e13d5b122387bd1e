# ============================================================================
# slice_budget.tcl : the top's ECO against the slices' port budgets
# ============================================================================
# Sourced by eco.tcl once the constraints are read. The top is timed by the
# slice's timing model, which holds what the slice itself needs at its pins;
# the slice was signed off against its port budgets (version 2), which ask
# more of the top at a few pins: flat timing of the third pass read the req
# group into u_slice_se 32.5 ps late against its 575 ps and the dir_axi
# outputs of u_slice_ne 8.5 ps short of their -40 ps. While the ECO repairs,
# each slice pin whose budget is tighter than the model takes the budget as
# its constraint, and the figures are taken off again before anything is
# written, so no later step or report sees them.
#
# Budgets count from the mean clock arrival at the slice's registers, as the
# flat timing script counts them. That mean is the slice clock pin's arrival
# here plus the slice's own mean insertion at the transition that the pin sees,
# read off the slice's views (slice_mean.tcl) through SLICE_MEANS, the list of
# the Tcl files it wrote for SS and FF. An input's budget ends at the cells
# inside that the pin drives, so its figure adds the slice's wire from the pin
# to them, timed there from an ideal driver; where the model's lumped pin load
# already slows the top's driver, this errs to the safe side (third pass: 1292.2
# plus 23.5 ps at u_slice_se/req_tag[1] where flat timing reads 1286.6 ps at
# the cell inside, 1004.8 plus 21.1 ps at u_slice_se/req_valid where it reads
# 1027.4 ps, inside the 5 ps margin below). An output's figure is read at the
# pin, which puts the slice's wire to it on the outside, the safe side of
# flat timing's.

uplevel #0 [list source $::env(PROJECT)/constraints/l2p_slice.budgets.tcl]
foreach file $::env(SLICE_MEANS) {
  uplevel #0 [list source $file]
}
foreach corner {SS FF} {
  if {![info exists ::slice_insertion($corner)] || [llength $::slice_insertion($corner)] < 4} {
    utl::error FLW 920 "slice_budget.tcl: no slice insertion table for $corner in $::env(SLICE_MEANS)"
  }
}

# The slice's mean clock arrival, SS (late) or FF (early), from its clock pin.
proc slice_mean {slice corner} {
  # ideal clocks (place_budget.tcl): the mean is the top registers' edge
  if {[info exists ::budget_ideal_mean]} {
    return $::budget_ideal_mean
  }
  set minmax [expr {$corner eq "SS" ? "max" : "min"}]
  set clock [get_pins $slice/clk]
  set arrival [get_property $clock arrival_${minmax}_rise]
  set slew [get_property $clock slew_${minmax}_rise]
  set table $::slice_insertion($corner)
  # linear in the transition between the table's points, held at its ends
  set insertion [lindex $table 1]
  foreach {t0 i0} [lrange $table 0 end-2] {t1 i1} [lrange $table 2 end] {
    if {$t1 eq ""} break
    if {$slew >= $t0} {
      set insertion [expr {$slew >= $t1 ? $i1 : $i0 + ($i1 - $i0) * ($slew - $t0) / ($t1 - $t0)}]
    }
  }
  return [expr {$arrival + $insertion}]
}

# The slice's wire behind one of its input pins, SS.
proc slice_input_wire {pin} {
  set key SS,[file tail $pin]
  return [expr {[info exists ::slice_input_wire($key)] ? $::slice_input_wire($key) : 0.0}]
}

proc budget_timed {value} {
  return [expr {[string is double -strict $value] && abs($value) < 1e5}]
}

# Every slice pin of a budget group: a list of {pin group direction max min}.
proc budget_pins {} {
  set pins {}
  set budgets [dict get $::budget_versions $::budget_version]
  foreach slice [get_cells -filter "ref_name == l2p_slice" *] {
    set name [get_full_name $slice]
    foreach {group spec} $::budget_ports {
      lassign $spec direction patterns
      lassign [dict get $budgets $group] max min
      foreach pattern $patterns {
        foreach pin [get_pins -quiet $name/$pattern] {
          if {[get_property $pin direction] ne $direction} continue
          lappend pins [list $pin $group $direction $max $min]
        }
      }
    }
  }
  if {![llength $pins]} {
    utl::error FLW 921 "slice_budget.tcl: no slice pin of any budget group"
  }
  return $pins
}

# ---- figures as flat timing counts them ---------------------------------------------
# Input, at SS: the latest arrival at the cells inside, from the mean, to be no
# larger than the budget's -max. Output, at FF: the earliest time the outside
# needs the pin held, from the mean, to be no later than the budget's -min
# negated (read from the pin, which puts the slice's own wire to it on the
# outside: the figure is the safe side of flat timing's). The slack of the
# model alone is taken as the figure before any budget is applied.
proc budget_figure {entry} {
  lassign $entry pin group direction max min
  set slice [file dirname [get_full_name $pin]]
  set worst ""
  if {$direction eq "input"} {
    set mean [expr {[slice_mean $slice SS] - [slice_input_wire [get_full_name $pin]]}]
    foreach edge {rise fall} {
      set arrival [get_property $pin arrival_max_$edge]
      if {![budget_timed $arrival]} continue
      set value [expr {$arrival - $mean}]
      if {$worst eq "" || $value > $worst} { set worst $value }
    }
  } else {
    set mean [slice_mean $slice FF]
    foreach edge {rise fall} {
      set arrival [get_property $pin arrival_min_$edge]
      set slack   [get_property $pin slack_min_$edge]
      if {![budget_timed $arrival] || ![budget_timed $slack]} continue
      # the outside needs the pin held until arrival - slack
      set value [expr {$mean - ($arrival - $slack)}]
      if {$worst eq "" || $value < $worst} { set worst $value }
    }
  }
  return $worst
}

proc report_budgets {label} {
  set worst {}
  foreach entry [budget_pins] {
    lassign $entry pin group direction max min
    set value [budget_figure $entry]
    if {$value eq ""} continue
    set short [expr {$direction eq "input" ? $value - $max : $min - $value}]
    if {![dict exists $worst $group] || $short > [lindex [dict get $worst $group] 0]} {
      dict set worst $group [list $short $value [get_full_name $pin] [expr {$direction eq "input" ? $max : $min}]]
    }
  }
  dict for {group figures} $worst {
    lassign $figures short value pin budget
    puts [format "slice_budget.tcl: %s: %-9s %8.1f ps against %5s ps at %s (%s)" \
      $label $group $value $budget $pin [expr {$short > 0 ? "outside" : "within"}]]
  }
}

# ---- inputs: the budget as a path delay to the pin ------------------------------------
# An input whose figure comes within guard ps of its budget gets a set_max_delay
# to the pin, calibrated so that its required time is the budget's less margin:
# the exception's required time is its value plus a fixed part, which is read
# once with the value at zero.
proc apply_input_budgets {margin guard} {
  set chosen {}
  foreach entry [budget_pins] {
    lassign $entry pin group direction max min
    if {$direction ne "input"} continue
    set value [budget_figure $entry]
    if {$value eq "" || $value < $max - $margin - $guard} continue
    # required time under the budget, at the pin
    set required [expr {[slice_mean [file dirname [get_full_name $pin]] SS] + $max - $margin \
                        - [slice_input_wire [get_full_name $pin]]}]
    set model [expr {[get_property $pin arrival_max_rise] + [get_property $pin slack_max_rise]}]
    if {[budget_timed $model] && $model <= $required} continue
    lappend chosen [list $pin $required]
  }
  foreach item $chosen {
    set_max_delay 0 -to [lindex $item 0]
  }
  # Every fixed part is read before any exception changes again: each change
  # makes the next read time the design anew, which for the few hundred pins
  # of the earlier stages took longer than their repair. An exception at
  # one pin moves no other pin's required time.
  set fixed_parts {}
  foreach item $chosen {
    lassign $item pin required
    set fixed ""
    foreach edge {rise fall} {
      set arrival [get_property $pin arrival_max_$edge]
      set slack [get_property $pin slack_max_$edge]
      if {![budget_timed $arrival] || ![budget_timed $slack]} continue
      set fixed [expr {$arrival + $slack}]
      break
    }
    lappend fixed_parts $fixed
  }
  set applied {}
  foreach item $chosen fixed $fixed_parts {
    lassign $item pin required
    if {$fixed eq ""} {
      unset_path_exceptions -to $pin
      continue
    }
    set_max_delay [expr {$required - $fixed}] -to $pin
    lappend applied [list $pin $required]
  }
  # The calibration holds when each pin's required time is now the budget's.
  set off 0.0
  foreach item $applied {
    lassign $item pin required
    set now [expr {[get_property $pin arrival_max_rise] + [get_property $pin slack_max_rise]}]
    if {[budget_timed $now] && abs($now - $required) > $off} { set off [expr {abs($now - $required)}] }
  }
  if {$off > 1.0} {
    utl::error FLW 922 [format "slice_budget.tcl: a budget path delay is %.1f ps off its required time" $off]
  }
  set applied [lmap item $applied {lindex $item 0}]
  puts [format "slice_budget.tcl: %d slice inputs take their budget as a path delay" [llength $applied]]
  return $applied
}

proc release_input_budgets {pins} {
  foreach pin $pins {
    unset_path_exceptions -to $pin
  }
}

# ---- outputs: a hold requirement on the capturing data pins -------------------------------
# An output that changes T ps after the mean meets its budget B (the -min
# negated) when the hold slack through it is at least T - B. Each data pin
# that captures a path through such an output and falls short takes
# T - B + margin more hold requirement (the largest over the outputs that
# reach it), as a set_min_delay to the pin, calibrated like the inputs'
# path delays so that its required time is its own plus that excess. Until
# the eighth pass this was extra hold uncertainty on the register's clock
# pin, which also landed on the register's scan input, so the scan links of
# the 394 capturing registers took hold buffers that they did not need. The
# argument hold is kept for the callers; the SDC's hold uncertainty stays.
# The hold required time at a data pin for one edge of the data, or with no
# edge given the edge with the least slack, as {edge required}.
proc endpoint_hold_required {pin {edges {rise fall}}} {
  set worst ""
  foreach edge $edges {
    set arrival [get_property $pin arrival_min_$edge]
    set slack [get_property $pin slack_min_$edge]
    if {![budget_timed $arrival] || ![budget_timed $slack]} continue
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack $edge [expr {$arrival - $slack}]]
    }
  }
  return [lrange $worst 1 2]
}

proc apply_output_budgets {hold margin} {
  set extra {}
  foreach entry [budget_pins] {
    lassign $entry pin group direction max min
    if {$direction ne "output"} continue
    set mean [slice_mean [file dirname [get_full_name $pin]] FF]
    set budget [expr {-$min}]
    set value [budget_figure $entry]
    if {$value eq "" || -$value + $margin <= $budget} continue
    set change ""
    foreach edge {rise fall} {
      set arrival [get_property $pin arrival_min_$edge]
      if {![budget_timed $arrival]} continue
      if {$change eq "" || $arrival - $mean < $change} { set change [expr {$arrival - $mean}] }
    }
    if {$change eq ""} continue
    set excess [expr {$change - $budget + $margin}]
    if {$excess <= 0} continue
    foreach path [find_timing_paths -path_delay min -through $pin -slack_max $excess \
                    -group_path_count 1000 -endpoint_path_count 1] {
      set end [get_property $path endpoint]
      if {[get_property $end is_port]} continue
      set cell [get_cells -of_objects $end]
      set ref [get_property $cell ref_name]
      if {$ref eq "l2p_slice" || [string match fakeram* $ref]} continue
      set key [get_full_name $end]
      if {![dict exists $extra $key] || [dict get $extra $key] < $excess} {
        dict set extra $key $excess
      }
    }
  }
  # Required times are read in three passes, each with one timing update:
  # as they stand, with a zero path delay, and with the calibrated one.
  set targets {}
  dict for {name excess} $extra {
    lassign [endpoint_hold_required [get_pins $name]] edge required
    if {$required ne ""} { dict set targets $name [list $edge [expr {$required + $excess}]] }
  }
  dict for {name target} $targets {
    set_min_delay 0 -to [get_pins $name]
  }
  set fixed {}
  dict for {name target} $targets {
    dict set fixed $name [lindex [endpoint_hold_required [get_pins $name] [lindex $target 0]] 1]
  }
  set applied {}
  dict for {name target} $targets {
    set zero [dict get $fixed $name]
    if {$zero eq ""} {
      unset_path_exceptions -to [get_pins $name]
      continue
    }
    set_min_delay [expr {[lindex $target 1] - $zero}] -to [get_pins $name]
    lappend applied $name
  }
  set off 0.0
  foreach name $applied {
    lassign [dict get $targets $name] edge target
    set now [lindex [endpoint_hold_required [get_pins $name] $edge] 1]
    if {$now ne "" && abs($now - $target) > $off} {
      set off [expr {abs($now - $target)}]
    }
  }
  if {$off > 1.0} {
    utl::error FLW 923 [format "slice_budget.tcl: a budget hold requirement is %.1f ps off its target" $off]
  }
  puts [format "slice_budget.tcl: %d capturing data pins take up to %.1f ps more hold requirement" \
    [llength $applied] [expr {[llength $applied] ? [tcl::mathfunc::max {*}[lmap name $applied { dict get $extra $name }]] : 0}]]
  return $applied
}

proc release_output_budgets {pins} {
  foreach name $pins {
    unset_path_exceptions -to [get_pins $name]
  }
}
