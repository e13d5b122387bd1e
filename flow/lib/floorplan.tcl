# ============================================================================
# floorplan.tcl : shared procedures for pins and macros
# ============================================================================

# ---- queries --------------------------------------------------------------------
proc block_ports {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  return [lsort -dictionary $names]
}

proc macros_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found [$inst getName]
    }
  }
  if {![llength $found]} {
    error "no instance of $master in the netlist"
  }
  return [lsort -dictionary $found]
}

# ---- grids ----------------------------------------------------------------------
proc snap {value pitch {offset 0.0}} {
  return [expr {$offset + round(($value - $offset) / $pitch) * $pitch}]
}

# ---- pins on a die edge -----------------------------------------------------------
# Pins run from one coordinate along the edge to another, alternating between
# the layers. Each layer's pins spread evenly over its free tracks in that span,
# off the supply straps of that layer (strap: offset, pitch, band width).
proc free_tracks {from to offset pitch width strap} {
  set low  [expr {min($from, $to)}]
  set high [expr {max($from, $to)}]
  set found {}
  set position [expr {[snap $low $pitch $offset] + ([snap $low $pitch $offset] < $low ? $pitch : 0)}]
  while {$position <= $high} {
    set free 1
    if {[llength $strap]} {
      lassign $strap strap_offset strap_pitch strap_band
      set phase [expr {$position - $strap_offset - floor(($position - $strap_offset) / $strap_pitch) * $strap_pitch}]
      set free [expr {$phase >= $strap_band + $width}]
    }
    if {$free} {
      lappend found $position
    }
    set position [expr {$position + $pitch}]
  }
  return [expr {$from > $to ? [lreverse $found] : $found}]
}

proc place_edge_pins {names edge from to layers tracks straps} {
  set die [[ord::get_db_block] getDieArea]
  set dbu [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
  switch $edge {
    left   { set fixed [expr {[$die xMin] / $dbu}] }
    right  { set fixed [expr {[$die xMax] / $dbu}] }
    bottom { set fixed [expr {[$die yMin] / $dbu}] }
    top    { set fixed [expr {[$die yMax] / $dbu}] }
  }

  set per_layer [dict create]
  set index 0
  foreach name $names {
    dict lappend per_layer [lindex $layers [expr {$index % [llength $layers]}]] $name
    incr index
  }

  dict for {layer members} $per_layer {
    lassign [dict get $tracks $layer] offset pitch width
    set strap [expr {[dict exists $straps $layer] ? [dict get $straps $layer] : {}}]
    set slots [free_tracks $from $to $offset $pitch $width $strap]
    set count [llength $members]
    if {$count > [llength $slots]} {
      error "$count pins on $layer, [llength $slots] free tracks from $from to $to"
    }
    set step [expr {[llength $slots] / double($count)}]
    set index 0
    foreach name $members {
      set along [lindex $slots [expr {int(($index + 0.5) * $step)}]]
      if {$edge in {left right}} {
        set location [list $fixed $along]
        set size [list 0.240 $width]
      } else {
        set location [list $along $fixed]
        set size [list $width 0.240]
      }
      place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
      incr index
    }
  }
}
