# ============================================================================
# config.mk : map walker top level flow settings
# ============================================================================
# PROJECT is the repository root; the project Makefile passes it.
export PROJECT

# ---- design -----------------------------------------------------------------
export PLATFORM        = asap7
export DESIGN_NAME     = l2p_top
export DESIGN_NICKNAME = l2p_top
export LEVEL_DIR       = $(PROJECT)/flow/l2p_top
# Synthesis takes the placed slice's abstract, for its ports only; the
# project Makefile points floorplan and every later stage at the final views.
export SLICE_VIEWS    ?= $(PROJECT)/build/l2p_slice/views

export TOP_RTL        ?= $(PROJECT)/rtl/l2p_pkg.sv \
                         $(sort $(wildcard $(PROJECT)/rtl/lib/*.sv)) \
                         $(sort $(wildcard $(PROJECT)/rtl/top/*.sv)) \
                         $(PROJECT)/rtl/l2p_top.sv
export VERILOG_FILES   = $(TOP_RTL)
export SDC_FILE        = $(PROJECT)/constraints/l2p_top.func.sdc

# The slice is a hardened block: every stage sees only its views from the
# slice's own flow, so its RTL is not read here.
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(SLICE_VIEWS)/l2p_slice.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(SLICE_VIEWS)/l2p_slice_SS.lib

# The flow leaves scan_en and test_mode free in the SDC, so repair sees shift paths too.
export L2P_FLOW        = 1

# ---- synthesis ----------------------------------------------------------------
# DONT_USE_CELLS comes from the project Makefile, since the platform overwrites it.
export CORNER              = WC
export ASAP7_USE_VT        = RVT LVT
export SYNTH_HDL_FRONTEND  = slang
export SYNTH_HIERARCHICAL  = 0
export ADDER_MAP_FILE      =
export SYNTH_ARGS          = -noabc

# ---- floorplan ------------------------------------------------------------------
# Core: two slice columns of 129.60 um around a 60.2 um spine, and two slice
# rows of 168.48 um with an 8 um channel under a 15 um north header; die inset
# 1.08 um. The first routed top packed the 44 um spine of the plan's first
# floorplan so tightly that detailed routing did not converge.
export DIE_AREA            = 0 0 321.56 362.12
export CORE_AREA           = 1.08 1.08 320.48 361.04
export FOOTPRINT_TCL       = $(LEVEL_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(LEVEL_DIR)/macros.tcl
export PDN_TCL             = $(LEVEL_DIR)/pdn.tcl
export MACRO_ROWS_HALO_X   = 1.08
export MACRO_ROWS_HALO_Y   = 1.08
export MIN_ROUTING_LAYER   = M2
export MAX_ROUTING_LAYER   = M7
export REMOVE_ABC_BUFFERS  = 0

# ---- scan, in floorplan and placement ----------------------------------------------
# Five clk chains and one hclk chain of the top's own flops, each under 2000;
# the slices' chains run from scan_in[4k+j] to scan_out[4k+j] through their own
# pins. Cells that placement and repair add are joined to the supplies after
# each step.
export POST_FLOORPLAN_TCL    = $(PROJECT)/flow/lib/scan_swap.tcl
export POST_GLOBAL_PLACE_TCL = $(PROJECT)/flow/lib/global_place.tcl
export POST_RESIZE_TCL       = $(PROJECT)/flow/lib/connect.tcl
export POST_DETAIL_PLACE_TCL = $(PROJECT)/flow/lib/connect.tcl
export SCAN_CHAINS           = 16:clk 17:clk 18:clk 19:clk 20:clk 21:hclk
export SCAN_BLOCK_CHAINS     = u_slice_nw:0 u_slice_ne:4 u_slice_sw:8 u_slice_se:12
export SCAN_MAX_LENGTH       = 2000

# ---- placement --------------------------------------------------------------------
export PLACE_DENSITY          = 0.55
export GPL_TIMING_DRIVEN      = 1
# Timing-driven placement sees the slices' registers level with the top's
# and holds the slices' input budgets (place_budget.tcl).
export PRE_GLOBAL_PLACE_TCL   = $(LEVEL_DIR)/place_budget.tcl
export GPL_ROUTABILITY_DRIVEN = 1
