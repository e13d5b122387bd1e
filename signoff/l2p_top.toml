# Bryony-L2P top level: sign-off configuration

include = "signoff/l2p_top.limits.toml"
design  = "design.json"

# The routed top lives in the flow variant "route", or in its ECO round "eco"
# (make signoff passes the one that the flow finishes with); the slice's
# hand-off views come from its own routed flow
[vars]
variant = "route"
views   = "build/l2p_slice/views"

[files]
synth = "build/l2p_top/results/asap7/l2p_top/$variant/1_2_yosys.v"
odb   = "build/l2p_top/results/asap7/l2p_top/$variant/6_final.odb"
gds   = "build/l2p_top/results/asap7/l2p_top/$variant/6_final.gds"

[[mode]]
name = "func"
sdc  = ["constraints/l2p_top.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/l2p_top.shift.sdc"]

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name  = "fakeram7_64x28"
model = ["rtl/models/fakeram7_64x28.sv"]

# Hardened slice, its views from the slice's own flow
[[macro]]
name = "l2p_slice"
lef  = "$views/l2p_slice.lef"
gds  = "$views/l2p_slice.gds"
lib  = { slow = "$views/l2p_slice_SS.lib", typical = "$views/l2p_slice_TT.lib", fast = "$views/l2p_slice_FF.lib" }

# Fields that the interface specification holds constant (section 5.2, Transfers,
# and the AXI4 master table of section 2.3)
[[allow]]
what   = "constant_output"
names  = ["m_axi_araddr[0]", "m_axi_araddr[1]", "m_axi_araddr[2]", "m_axi_araddr[3]",
          "m_axi_arburst[0]", "m_axi_arburst[1]",
          "m_axi_arlen[2]", "m_axi_arlen[3]", "m_axi_arlen[4]", "m_axi_arlen[5]", "m_axi_arlen[6]", "m_axi_arlen[7]",
          "m_axi_arsize[0]", "m_axi_arsize[1]", "m_axi_arsize[2]"]
reason = "every read is 16-byte aligned with ARSIZE 4 and INCR bursts of 1 or 4 beats, so the low four address bits, ARBURST, ARSIZE and ARLEN above bit 1 are constant (interface specification, sections 2.3 and 5.2)"

[[allow]]
what   = "constant_output"
names  = ["m_axi_awaddr[0]", "m_axi_awaddr[1]", "m_axi_awburst[0]", "m_axi_awburst[1]",
          "m_axi_awid[0]", "m_axi_awid[1]", "m_axi_awid[2]", "m_axi_awid[3]", "m_axi_awid[4]", "m_axi_awid[7]",
          "m_axi_awlen[0]", "m_axi_awlen[1]", "m_axi_awlen[2]", "m_axi_awlen[3]",
          "m_axi_awlen[4]", "m_axi_awlen[5]", "m_axi_awlen[6]", "m_axi_awlen[7]",
          "m_axi_awsize[0]", "m_axi_awsize[1]", "m_axi_awsize[2]", "m_axi_wlast"]
reason = "a write-through is one 4-byte entry in one INCR beat with AWSIZE 2, AWLEN 0 and WLAST 1, and its AWID is {slice, 5'b00000} with slices 0 to 3 (interface specification, sections 2.3, 5.1 and 5.2)"

# Inputs that the interface specification ignores
[[allow]]
what   = "unread_input"
names  = ["ahb_addr[0]", "ahb_addr[1]", "ahb_size[0]", "ahb_size[1]", "ahb_size[2]", "ahb_trans[0]"]
reason = "every AHB-Lite access is a word access: address bits [1:0] and HSIZE are ignored, and HTRANS[1] alone tells a transfer from IDLE and BUSY (interface specification, sections 2.4 and 6.1)"

[[allow]]
what   = "unread_input"
names  = ["m_axi_bid[0]", "m_axi_bid[1]", "m_axi_bid[2]", "m_axi_bid[3]", "m_axi_bid[4]",
          "m_axi_bresp[0]", "m_axi_rresp[0]"]
reason = "a B response is routed by the slice field of its ID, whose index bits are always 0 for a write-through, and only bit 1 of RRESP and BRESP tells an error (interface specification, sections 2.3 and 5.1)"

# The bench again with checkers bound inside the design (design review R2 and
# R5, test pins at the slice ports). They name internal signals, so they run
# on the RTL only, in coverage and mutants. The last three runs (register
# transfers back to back) are listed here alone, since design.json's bench
# holds at most 12 runs, so they are not run on the netlists.
[[extra_bench]]
top      = "l2p_tb"
files    = ["tb/l2p_host_memory.sv", "tb/l2p_model.sv", "tb/l2p_tb.sv", "tb/l2p_tb_ahb_master.sv",
            "tb/l2p_tb_axi_slave.sv", "tb/l2p_tb_assertions.sv"]
inc      = ["tb"]
plusargs = ["+test=workload", "+test=cold", "+test=walks", "+test=updates", "+test=victim", "+test=inval",
            "+test=rst_core", "+test=rst_fabric", "+test=errors", "+test=sets", "+test=limits",
            "+test=random +seed=2", "+test=read_behind_write", "+test=base_round_trip",
            "+test=status_exclusive"]

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the flow swaps every flop for its scan twin and stitches the top's chains after global placement"

# Ports that the specification gives no budget in functional mode: scan, test
# controls, clocks and the core reset. Scan keeps the AXI budget, and rst_n is
# timed by its set_max_delay alone. hresetn is timed as an AHB-Lite input
# (integration notes, sections 2 and 3).
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.590]
output_ns = [0.0, 0.590]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = "test_mode"
modes     = ["func"]
input_ns  = [0.0, 0.590]
driver    = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name      = "*clk"
modes     = ["func"]
driver    = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name      = "rst_n"
modes     = ["func"]
driver    = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name      = "hresetn"
modes     = ["func"]
input_ns  = [0.0, 1.200]
driver    = "BUFx2_ASAP7_75t_R"

# ---- clk and hclk crossings ------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
reason = "the core reset asserts asynchronously and is released on clk through u_reset_sync, and through u_reset_sync_south for the rsp_valid gate"

[[crossing]]
scheme = "other"
from   = ["scan_in"]
to     = ["u_slice_nw.scan_in", "u_slice_ne.scan_in", "u_slice_sw.scan_in", "u_slice_se.scan_in"]
modes  = ["func"]
reason = "scan data only: in func scan_en holds every scan flop on D, so the slices' chain inputs are deselected, and the func SDC cuts their setup check (hold stays timed)"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ahb_regs.fabric_up*", "u_ahb_regs.copy_request*", "u_ahb_regs.status_ack*", "u_control.copy_ack*", "u_control.status_toggle*"]
reason = "hresetn as registered on hclk, and the handshakes of the configuration transfer and the status return, each through a two-stage l2p_sync"

[[crossing]]
scheme = "qualified"
from   = ["u_ahb_regs.hold_*"]
reason = "the holding register stays still while copy_request is up; the core copies it only after the request passes u_control.u_copy_request_sync"

[[crossing]]
scheme = "qualified"
from   = ["u_control.status_accepting*", "u_control.status_busy*", "u_control.status_need_copy*", "u_control.status_err_*"]
reason = "the status word changes only with status_toggle; the fabric side loads it after u_ahb_regs.u_status_sync has seen the toggle"

# ---- supply bumps ---------------------------------------------------------------------
# The chip's flip-chip bumps meet the block's M9 straps on a 40 um grid for each
# rail, offset by 20 um between VDD and VSS (integration notes, section 5).
[power]
sources.VDD = [
  ["M9", 7.48, 20.0], ["M9", 7.48, 60.0], ["M9", 7.48, 100.0], ["M9", 7.48, 140.0],
  ["M9", 7.48, 180.0], ["M9", 7.48, 220.0], ["M9", 7.48, 260.0], ["M9", 7.48, 300.0],
  ["M9", 7.48, 340.0], ["M9", 47.48, 20.0], ["M9", 47.48, 60.0], ["M9", 47.48, 100.0],
  ["M9", 47.48, 140.0], ["M9", 47.48, 180.0], ["M9", 47.48, 220.0], ["M9", 47.48, 260.0],
  ["M9", 47.48, 300.0], ["M9", 47.48, 340.0], ["M9", 87.48, 20.0], ["M9", 87.48, 60.0],
  ["M9", 87.48, 100.0], ["M9", 87.48, 140.0], ["M9", 87.48, 180.0], ["M9", 87.48, 220.0],
  ["M9", 87.48, 260.0], ["M9", 87.48, 300.0], ["M9", 87.48, 340.0], ["M9", 127.48, 20.0],
  ["M9", 127.48, 60.0], ["M9", 127.48, 100.0], ["M9", 127.48, 140.0], ["M9", 127.48, 180.0],
  ["M9", 127.48, 220.0], ["M9", 127.48, 260.0], ["M9", 127.48, 300.0], ["M9", 127.48, 340.0],
  ["M9", 167.48, 20.0], ["M9", 167.48, 60.0], ["M9", 167.48, 100.0], ["M9", 167.48, 140.0],
  ["M9", 167.48, 180.0], ["M9", 167.48, 220.0], ["M9", 167.48, 260.0], ["M9", 167.48, 300.0],
  ["M9", 167.48, 340.0], ["M9", 207.48, 20.0], ["M9", 207.48, 60.0], ["M9", 207.48, 100.0],
  ["M9", 207.48, 140.0], ["M9", 207.48, 180.0], ["M9", 207.48, 220.0], ["M9", 207.48, 260.0],
  ["M9", 207.48, 300.0], ["M9", 207.48, 340.0], ["M9", 247.48, 20.0], ["M9", 247.48, 60.0],
  ["M9", 247.48, 100.0], ["M9", 247.48, 140.0], ["M9", 247.48, 180.0], ["M9", 247.48, 220.0],
  ["M9", 247.48, 260.0], ["M9", 247.48, 300.0], ["M9", 247.48, 340.0], ["M9", 287.48, 20.0],
  ["M9", 287.48, 60.0], ["M9", 287.48, 100.0], ["M9", 287.48, 140.0], ["M9", 287.48, 180.0],
  ["M9", 287.48, 220.0], ["M9", 287.48, 260.0], ["M9", 287.48, 300.0], ["M9", 287.48, 340.0],
]
sources.VSS = [
  ["M9", 25.08, 40.0], ["M9", 25.08, 80.0], ["M9", 25.08, 120.0], ["M9", 25.08, 160.0],
  ["M9", 25.08, 200.0], ["M9", 25.08, 240.0], ["M9", 25.08, 280.0], ["M9", 25.08, 320.0],
  ["M9", 65.08, 40.0], ["M9", 65.08, 80.0], ["M9", 65.08, 120.0], ["M9", 65.08, 160.0],
  ["M9", 65.08, 200.0], ["M9", 65.08, 240.0], ["M9", 65.08, 280.0], ["M9", 65.08, 320.0],
  ["M9", 105.08, 40.0], ["M9", 105.08, 80.0], ["M9", 105.08, 120.0], ["M9", 105.08, 160.0],
  ["M9", 105.08, 200.0], ["M9", 105.08, 240.0], ["M9", 105.08, 280.0], ["M9", 105.08, 320.0],
  ["M9", 145.08, 40.0], ["M9", 145.08, 80.0], ["M9", 145.08, 120.0], ["M9", 145.08, 160.0],
  ["M9", 145.08, 200.0], ["M9", 145.08, 240.0], ["M9", 145.08, 280.0], ["M9", 145.08, 320.0],
  ["M9", 185.08, 40.0], ["M9", 185.08, 80.0], ["M9", 185.08, 120.0], ["M9", 185.08, 160.0],
  ["M9", 185.08, 200.0], ["M9", 185.08, 240.0], ["M9", 185.08, 280.0], ["M9", 185.08, 320.0],
  ["M9", 225.08, 40.0], ["M9", 225.08, 80.0], ["M9", 225.08, 120.0], ["M9", 225.08, 160.0],
  ["M9", 225.08, 200.0], ["M9", 225.08, 240.0], ["M9", 225.08, 280.0], ["M9", 225.08, 320.0],
  ["M9", 265.08, 40.0], ["M9", 265.08, 80.0], ["M9", 265.08, 120.0], ["M9", 265.08, 160.0],
  ["M9", 265.08, 200.0], ["M9", 265.08, 240.0], ["M9", 265.08, 280.0], ["M9", 265.08, 320.0],
  ["M9", 305.08, 40.0], ["M9", 305.08, 80.0], ["M9", 305.08, 120.0], ["M9", 305.08, 160.0],
  ["M9", 305.08, 200.0], ["M9", 305.08, 240.0], ["M9", 305.08, 280.0], ["M9", 305.08, 320.0],
]
