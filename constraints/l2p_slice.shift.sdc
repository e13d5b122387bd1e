# ============================================================================
# l2p_slice.shift.sdc : map-cache slice, scan shift
# ============================================================================
# Times in ps, loads in fF.

source /opt/signoff/sdc.tcl

# ---- shift clock ----------------------------------------------------------------
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold  10 [get_clocks clk]

# ---- on-chip variation ----------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM views are typical only, so their own arcs carry twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_64x28}]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_64x28}]

# ---- test controls ----------------------------------------------------------------
# Every scan flop takes its scan input and every clock gate is forced open.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# ---- drivers and loads ------------------------------------------------------------
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# ---- scan and spine pins ------------------------------------------------------------
set outside     [at_mean_arrival clk]
set data_inputs [all_inputs -no_clocks]

set_input_delay  {*}$outside -max 3000 $data_inputs
set_input_delay  {*}$outside -min 0    $data_inputs
set_output_delay {*}$outside -max 3000 [all_outputs]
set_output_delay {*}$outside -min 0    [all_outputs]
