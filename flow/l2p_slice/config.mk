# ============================================================================
# config.mk : map-cache slice flow settings
# ============================================================================
# PROJECT is the repository root; the project Makefile passes it.
export PROJECT

# ---- design -----------------------------------------------------------------
export PLATFORM        = asap7
export DESIGN_NAME     = l2p_slice
export DESIGN_NICKNAME = l2p_slice
export LEVEL_DIR       = $(PROJECT)/flow/l2p_slice

export SLICE_RTL      ?= $(PROJECT)/rtl/l2p_pkg.sv \
                         $(sort $(wildcard $(PROJECT)/rtl/lib/*.sv)) \
                         $(sort $(wildcard $(PROJECT)/rtl/slice/*.sv)) \
                         $(PROJECT)/rtl/l2p_slice.sv
export VERILOG_FILES   = $(SLICE_RTL)
export SDC_FILE        = $(PROJECT)/constraints/l2p_slice.func.sdc
# The flow leaves scan_en and test_mode free in the SDC, so repair sees shift paths too.
export L2P_FLOW        = 1

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_64x28.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x28.lib

# ---- synthesis ----------------------------------------------------------------
# DONT_USE_CELLS comes from the project Makefile, since the platform overwrites it.
export CORNER              = WC
export ASAP7_USE_VT        = RVT LVT
export SYNTH_HDL_FRONTEND  = slang
export SYNTH_HIERARCHICAL  = 0
export ADDER_MAP_FILE      =
export SYNTH_ARGS          = -noabc

# ---- floorplan ------------------------------------------------------------------
# Outline 129.60 x 168.48 um (1:1.3) for 53% of the core with the scan netlist,
# its expected tree, repair and hold buffers, and the SRAMs at LEF size; the
# core is inset by four rows.
export DIE_AREA            = 0 0 129.60 168.48
export CORE_AREA           = 1.08 1.08 128.52 167.40
export FOOTPRINT_TCL       = $(LEVEL_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(LEVEL_DIR)/macros.tcl
export PDN_TCL             = $(LEVEL_DIR)/pdn.tcl
export MACRO_ROWS_HALO_X   = 1.08
export MACRO_ROWS_HALO_Y   = 1.08
export MIN_ROUTING_LAYER   = M2
export MAX_ROUTING_LAYER   = M6
export REMOVE_ABC_BUFFERS  = 0

# ---- scan, in floorplan and placement ----------------------------------------------
# Flops become their scan twins after the floorplan and are stitched by location
# after global placement into four clk chains of at most 2000 flops. Cells that
# placement and repair add are joined to the supplies after each step.
export POST_FLOORPLAN_TCL    = $(PROJECT)/flow/lib/scan_swap.tcl
export POST_GLOBAL_PLACE_TCL = $(PROJECT)/flow/lib/global_place.tcl
export POST_RESIZE_TCL       = $(PROJECT)/flow/lib/connect.tcl
export POST_DETAIL_PLACE_TCL = $(PROJECT)/flow/lib/connect.tcl
export SCAN_CHAINS           = 0:clk 1:clk 2:clk 3:clk
export SCAN_MAX_LENGTH       = 2000

# ---- placement --------------------------------------------------------------------
# At 0.62 the logic packed into the west half against the pins; 0.42 spreads
# it over most of the core and into channel A.
export PLACE_DENSITY          = 0.42
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
