# ============================================================================
# views.tcl : hand-off views of a routed level, one corner
# ============================================================================
# Environment: CORNER, LIBS, ODB, SDC, OUT, OBS_LAYERS. A session holds one corner only,
# because with several loaded every Liberty view gets the slow clock-to-output.

foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(ODB)
set design [[ord::get_db_block] getName]

# ---- parasitics ----------------------------------------------------------------
# The kit has one set of extraction rules, so one SPEF serves every corner.
set spef $::env(OUT)/$design.spef
if {$::env(CORNER) eq "SS"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
  write_spef $spef
}
read_spef $spef

# ---- constraints against the built tree --------------------------------------------
# L2P_ABSTRACT keeps set_driving_cell out, since write_timing_model would
# count the driver into every arc of the model.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

report_worst_slack -max
report_worst_slack -min

# ---- timing model ---------------------------------------------------------------------
set lib_file $::env(OUT)/${design}_$::env(CORNER).lib
write_timing_model -library_name ${design}_$::env(CORNER) $lib_file

# write_timing_model gives the pins no transition limit, while every cell pin
# behind them holds the kit's 320 ps (default_max_transition in each of its
# Liberty files at SS, TT and FF). Without a limit on the view, the level
# above let its nets into this one reach 786 ps (design review F1). Each
# input pin of the view takes the kit's limit, so that the level above holds
# it in every stage that reads the view, and its sign-off judges it.
set file [open $lib_file]
set text [read $file]
close $file
set limited [regsub -all -line {^(\s*)direction : input;$} $text "&\n\\1max_transition : 320;" text]
if {$limited == 0} {
  utl::error FLW 940 "views.tcl: no input pin in $lib_file to give a transition limit"
}
set file [open $lib_file w]
puts -nonewline $file $text
close $file
puts "views.tcl: $limited input pins and buses of $lib_file limited to 320 ps"

# ---- layout views, netlist and constraints ----------------------------------------------
if {$::env(CORNER) eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $::env(OUT)/$design.lef

  source $::env(PROJECT)/flow/lib/lef_outline.tcl
  widen_obstructions $::env(OUT)/$design.lef $::env(OBS_LAYERS)
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $::env(OUT)/$design.v
  write_sdc -no_timestamp $::env(OUT)/$design.sdc
}
