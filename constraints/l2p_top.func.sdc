# ============================================================================
# l2p_top.func.sdc : map walker top level, functional mode
# ============================================================================
# Times in ps, loads in fF.

source /opt/signoff/sdc.tcl

# ---- core clock ---------------------------------------------------------------
create_clock -name clk -period 1176 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold  10 [get_clocks clk]

# ---- fabric clock -------------------------------------------------------------
create_clock -name hclk -period 3000 [get_ports hclk]
set_clock_uncertainty -setup 35 [get_clocks hclk]
set_clock_uncertainty -hold  10 [get_clocks hclk]

# ---- on-chip variation --------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The directory SRAM view is typical only, so its arcs carry twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# ---- test controls --------------------------------------------------------------
# Scan shift is timed in its own mode, so both test controls are held low here.
# The flow (L2P_FLOW) leaves them free, so that its repair sees shift paths too.
if {![info exists ::env(L2P_FLOW)]} {
  # functional mode: every scan flop takes D
  set_case_analysis 0 [get_ports scan_en]
  # functional mode: test bypasses off
  set_case_analysis 0 [get_ports test_mode]
}

# ---- slice outputs tied low -----------------------------------------------------------
# With WALK_DEPTH 8 the slice's walk and write-through IDs use three bits, and a
# slice never answers MALFORMED (the ingress does), so these outputs are tied
# low inside the slice. Its timing model has no arc to carry a constant, so the
# top holds them here; otherwise the registers they feed read as unconstrained.
set_case_analysis 0 [get_pins {u_slice_*/ar_id[3] u_slice_*/ar_id[4] u_slice_*/dir_req_id[3]
                               u_slice_*/dir_req_id[4] u_slice_*/rsp_data[4]}]

# ---- drivers and loads ----------------------------------------------------------
# The hand-off views leave the driver out, since write_timing_model would
# count it into every arc of the model.
if {![info exists ::env(L2P_ABSTRACT)]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5  [get_ports {req_ready m_axi_* ahb_* scan_out*}]
set_load 10 [get_ports rsp_*]

# ---- north requests, clk ----------------------------------------------------------
set core_edge [at_mean_arrival clk]
set_input_delay  {*}$core_edge -max 530 [get_ports {req_valid req_data*}]
set_input_delay  {*}$core_edge -min 0   [get_ports {req_valid req_data*}]
set_output_delay {*}$core_edge -max 530 [get_ports req_ready]
set_output_delay {*}$core_edge -min 0   [get_ports req_ready]

# ---- AXI4 master, clk ---------------------------------------------------------------
set axi_inputs  [get_ports {m_axi_arready m_axi_rid* m_axi_rdata* m_axi_rresp* m_axi_rlast m_axi_rvalid
                             m_axi_awready m_axi_wready m_axi_bid* m_axi_bresp* m_axi_bvalid}]
set axi_outputs [get_ports {m_axi_arid* m_axi_araddr* m_axi_arlen* m_axi_arsize* m_axi_arburst* m_axi_arvalid
                             m_axi_rready m_axi_awid* m_axi_awaddr* m_axi_awlen* m_axi_awsize* m_axi_awburst*
                             m_axi_awvalid m_axi_wdata* m_axi_wstrb* m_axi_wlast m_axi_wvalid m_axi_bready}]
set_input_delay  {*}$core_edge -max 590 $axi_inputs
set_input_delay  {*}$core_edge -min 0   $axi_inputs
set_output_delay {*}$core_edge -max 590 $axi_outputs
set_output_delay {*}$core_edge -min 0   $axi_outputs

# ---- south responses, clk -----------------------------------------------------------
set_input_delay  {*}$core_edge -max 640 [get_ports rsp_ready]
set_input_delay  {*}$core_edge -min 0   [get_ports rsp_ready]
set_output_delay {*}$core_edge -max 640 [get_ports {rsp_valid rsp_data*}]
set_output_delay {*}$core_edge -min 0   [get_ports {rsp_valid rsp_data*}]

# ---- scan ports -----------------------------------------------------------------------
# Scan inputs reach only scan multiplexers, which scan_en holds off here; they
# keep the AXI budget so that no port is left unconstrained. Bit 21 carries the
# hclk chain and is timed on hclk with the AHB budget.
set core_scan_in  [get_ports {scan_in[0]  scan_in[1]  scan_in[2]  scan_in[3]  scan_in[4]  scan_in[5]  scan_in[6]
                               scan_in[7]  scan_in[8]  scan_in[9]  scan_in[10] scan_in[11] scan_in[12] scan_in[13]
                               scan_in[14] scan_in[15] scan_in[16] scan_in[17] scan_in[18] scan_in[19] scan_in[20]
                               scan_en test_mode}]
set core_scan_out [get_ports {scan_out[0]  scan_out[1]  scan_out[2]  scan_out[3]  scan_out[4]  scan_out[5]
                               scan_out[6]  scan_out[7]  scan_out[8]  scan_out[9]  scan_out[10] scan_out[11]
                               scan_out[12] scan_out[13] scan_out[14] scan_out[15] scan_out[16] scan_out[17]
                               scan_out[18] scan_out[19] scan_out[20]}]
set_input_delay  {*}$core_edge -max 590 $core_scan_in
set_input_delay  {*}$core_edge -min 0   $core_scan_in
set_output_delay {*}$core_edge -max 590 $core_scan_out
set_output_delay {*}$core_edge -min 0   $core_scan_out

# scan_en low deselects every scan input, but the timer keeps the scan flops' SI
# setup arcs under case analysis. scripts/check_scan_paths shows that each scan_in
# reaches only SI pins, here and inside the slices, and the bench asserts scan_en
# low in functional operation, so the setup check is cut. Hold stays timed.
if {![info exists ::env(L2P_FLOW)]} {
  set_false_path -setup -from [get_ports {scan_in*}]
}

# ---- AHB-Lite slave and the hclk scan chain, hclk ----------------------------------------
set fabric_edge [at_mean_arrival hclk]
set ahb_inputs  [get_ports {ahb_sel ahb_addr* ahb_trans* ahb_write ahb_size* ahb_wdata* ahb_ready hresetn}]
set ahb_outputs [get_ports {ahb_readyout ahb_rdata* ahb_resp}]
set_input_delay  {*}$fabric_edge -max 1200 $ahb_inputs
set_input_delay  {*}$fabric_edge -min 0    $ahb_inputs
set_output_delay {*}$fabric_edge -max 1200 $ahb_outputs
set_output_delay {*}$fabric_edge -min 0    $ahb_outputs
set_input_delay  {*}$fabric_edge -max 1200 [get_ports {scan_in[21]}]
set_input_delay  {*}$fabric_edge -min 0    [get_ports {scan_in[21]}]
set_output_delay {*}$fabric_edge -max 1200 [get_ports {scan_out[21]}]
set_output_delay {*}$fabric_edge -min 0    [get_ports {scan_out[21]}]

# ---- core reset ------------------------------------------------------------------------
# rst_n asserts asynchronously in the reset synchronizer and is released there
# on clk. It is bounded at one core period from the pin, with no hold check.
# hresetn is an AHB-Lite input above, and the core's view of it crosses to clk
# from an hclk register.
set_input_delay -clock clk 0 [get_ports rst_n]
set_max_delay 1176 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# ---- clk and hclk crossings -----------------------------------------------------------
# The clocks are asynchronous. Each crossing (fabric reset, configuration
# transfer and status return) ends on a synchronizer or on data that a
# synchronized handshake qualifies, so it is bounded at one core period and has
# no hold check.
set_max_delay 1176 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_max_delay 1176 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
