# ============================================================================
# check_blackbox_drc.tcl : top DRC markers that the slices' SRAMs would cover
# ============================================================================
# Environment: STEP (pins or judge), and
#   STEP=pins:  ODB (the slice's routed database), OUT (text file written)
#   STEP=judge: ODB (the top's routed database), PINS (the file of STEP=pins),
#               MARKERS (sign-off's drc violations list), RULE, LAYER
#
# The kit's SRAMs have no layout, so their cells in the slice's GDS are
# empty. The slice's sign-off draws them as their LEF pins; the top's draws
# only its own black boxes, so a shape of the slice that joins an SRAM's pin
# in the slice stands alone at the top. This check stands in for sign-off's
# drc at the top on one rule: every marker of RULE must be a vertical edge
# that lies strictly inside one of the slices' SRAM supply pins on LAYER, as
# placed in the top, so that the pin, once drawn, merges it away. Any other
# marker, an unreadable line or a missing input fails.

proc fail {message} {
  puts "FAIL $message"
  exit 1
}

# A box through a placement's transform, by its two corners.
proc place_box {transform x0 y0 x1 y1} {
  set a [odb::new_Point $x0 $y0]
  set b [odb::new_Point $x1 $y1]
  $transform apply $a
  $transform apply $b
  return [list [expr {min([$a getX], [$b getX])}] [expr {min([$a getY], [$b getY])}] \
               [expr {max([$a getX], [$b getX])}] [expr {max([$a getY], [$b getY])}]]
}

foreach name {STEP ODB} {
  if {![info exists ::env($name)]} { fail "$name is not set" }
}
if {![file readable $::env(ODB)]} { fail "missing file $::env(ODB)" }
read_db $::env(ODB)
set block [ord::get_db_block]

# ---- the slice's SRAM supply pins, in slice coordinates -------------------------------
if {$::env(STEP) eq "pins"} {
  set out [open $::env(OUT) w]
  set count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "BLOCK"} continue
    set transform [$inst getTransform]
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} continue
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          set layer [$box getTechLayer]
          if {$layer eq "NULL"} continue
          puts $out [list [$layer getName] [$inst getName] [$mterm getName] \
            {*}[place_box $transform [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
          incr count
        }
      }
    }
  }
  close $out
  if {!$count} { fail "no SRAM supply pin in $::env(ODB)" }
  puts "check_blackbox_drc: $count SRAM supply pin shapes written"
  exit 0
}

# ---- judge the markers at the top --------------------------------------------------------
foreach name {PINS MARKERS RULE LAYER} {
  if {![info exists ::env($name)]} { fail "$name is not set" }
}
foreach name {PINS MARKERS} {
  if {![file readable $::env($name)]} { fail "missing file $::env($name)" }
}
set dbu [$block getDbUnitsPerMicron]

# the pins of every slice instance, in top coordinates
set slice_pins {}
set file [open $::env(PINS)]
foreach line [split [read $file] "\n"] {
  if {$line eq ""} continue
  if {[llength $line] != 7} { fail "unreadable line in $::env(PINS): $line" }
  lassign $line layer inst term x0 y0 x1 y1
  if {$layer eq $::env(LAYER)} { lappend slice_pins [list $inst $term $x0 $y0 $x1 $y1] }
}
close $file
if {![llength $slice_pins]} { fail "no $::env(LAYER) pin in $::env(PINS)" }
set rails {}
set slices 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "l2p_slice"} continue
  incr slices
  set transform [$inst getTransform]
  foreach pin $slice_pins {
    lassign $pin sram term x0 y0 x1 y1
    lappend rails [list {*}[place_box $transform $x0 $y0 $x1 $y1] [$inst getName]/$sram]
  }
}
if {!$slices} { fail "no l2p_slice instance in $::env(ODB)" }

# the markers: "RULE x0 y0 x1 y1" in um, one edge a line
set markers 0
set covered 0
set srams {}
set file [open $::env(MARKERS)]
foreach line [split [read $file] "\n"] {
  if {[lindex $line 0] ne $::env(RULE)} continue
  if {[llength $line] != 5} { fail "unreadable marker: $line" }
  lassign $line rule x0 y0 x1 y1
  foreach value [list $x0 $y0 $x1 $y1] {
    if {![string is double -strict $value]} { fail "unreadable marker: $line" }
  }
  incr markers
  set X0 [expr {round($x0 * $dbu)}]
  set Y0 [expr {round($y0 * $dbu)}]
  set X1 [expr {round($x1 * $dbu)}]
  set Y1 [expr {round($y1 * $dbu)}]
  if {$X0 != $X1} {
    puts "FAIL marker not a vertical edge: $line"
    continue
  }
  set found ""
  foreach rail $rails {
    lassign $rail rx0 ry0 rx1 ry1 name
    if {$rx0 < $X0 && $X0 < $rx1 && $ry0 <= min($Y0, $Y1) && max($Y0, $Y1) <= $ry1} {
      set found $name
      break
    }
  }
  if {$found eq ""} {
    puts "FAIL marker off every SRAM supply pin: $line"
    continue
  }
  incr covered
  dict incr srams $found
}
close $file
if {!$markers} {
  puts "PASS $::env(RULE): sign-off's list holds no marker of the rule, so nothing stands in"
  exit 0
}
puts "check_blackbox_drc: $::env(RULE): $covered of $markers markers lie inside an SRAM supply pin on $::env(LAYER)"
dict for {sram count} $srams {
  puts "  $sram: $count"
}
if {$covered != $markers} {
  puts "[expr {$markers - $covered}] markers uncovered"
  exit 1
}
puts "PASS $::env(RULE): every marker lies inside a slice SRAM's supply pin"
