# ============================================================================
# backend_top.mk : top clock tree, routing, finishing and views
# ============================================================================
# Included by the project Makefile, whose orfs, results and corner_libs it uses.

# ---- folders ----------------------------------------------------------------------
TOP_RESULTS   := $(BUILD)/l2p_top/results/asap7/l2p_top
TOP_ROUTE_DIR := $(TOP_RESULTS)/route
TOP_ECO_DIR   := $(TOP_RESULTS)/eco
TOP_ECO2_DIR  := $(TOP_RESULTS)/eco2
TOP_SWAP_DIR  := $(TOP_RESULTS)/swap
TOP_FINAL_DIR := $(TOP_SWAP_DIR)
TOP_VIEWS     := $(BUILD)/l2p_top/views
TOP_LOG       := $(BUILD)/backend_top
TOP_FLOW_TCL  := $(PROJECT)/flow/l2p_top

# Slice views that the top is timed and merged with.
SLICE_VIEWS   ?= $(BUILD)/l2p_slice/views

# The kit's FF SIMPLE_RVT library is a link to a newer file that the wildcard
# finds too, so the newer name is dropped to read each library once.
kit_libs = $(filter-out %_250407.lib.gz,$(call corner_libs,$(1)))
top_libs = $(call kit_libs,$(1)) $(PLATFORM_LIBS)/fakeram_256x64.lib

# ---- stage settings ---------------------------------------------------------------
# Both corners are loaded, with the slice views of each, so repair meets setup
# at SS and hold at FF. The tree step repairs nothing itself: clock.tcl
# rereads the constraints once the tree exists and repairs then. The nets that
# feed all four slices run about 250 um and missed the 320 ps slew limit by up
# to 43 ps at global route. With 15% kept off the limit, ten of them still
# ended up to 52 ps over it once routed (fill_data: 65 fF of wire where the
# estimate had less), so repair keeps 30% off the slew limit and 15% off the
# load limit. Hold keeps 12 ps, since one FF endpoint ended at -0.4 ps with 8
# and the second route at +0.4 ps. Setup keeps
# 35 ps at the tree and global route: the first route's extraction read the
# worst paths up to 65 ps worse than its global route had (coupling on the
# write-through data into u_wt_stage), and 10 ps left -20.8 ps. route.tcl
# also gives M8 and M9 the resistance that the final report's drop analysis
# needs. Fill takes plain filler cells only, since decap cells placed after
# routing can break spacing to the wires. The detailed router's arguments are
# the flow's own, with a marker report after every pass instead of every
# fifth, so that where the first passes' violations lie can be read.
TOP_BACKEND_SETTINGS = \
  CORNERS='slow fast' \
  SLOW_LIB_FILES='$(call top_libs,SS) $(SLICE_VIEWS)/l2p_slice_SS.lib' \
  FAST_LIB_FILES='$(call top_libs,FF) $(SLICE_VIEWS)/l2p_slice_FF.lib' \
  ADDITIONAL_LIBS='$(PLATFORM_LIBS)/fakeram_256x64.lib $(SLICE_VIEWS)/l2p_slice_SS.lib' \
  ADDITIONAL_GDS=$(SLICE_VIEWS)/l2p_slice.gds \
  SETUP_SLACK_MARGIN=35 \
  HOLD_SLACK_MARGIN=12 \
  SLEW_MARGIN=30 \
  CAP_MARGIN=15 \
  L2P_SDC=$(PROJECT)/constraints/l2p_top.func.sdc \
  CTS_BUF_LIST=BUFx12_ASAP7_75t_R \
  SKIP_CTS_REPAIR_TIMING=1 \
  PRE_CTS_TCL=$(TOP_FLOW_TCL)/clock.tcl \
  POST_CTS_TCL=$(TOP_FLOW_TCL)/clock.tcl \
  PRE_GLOBAL_ROUTE_TCL=$(TOP_FLOW_TCL)/grt.tcl \
  POST_GLOBAL_ROUTE_TCL=$(PROJECT)/flow/lib/connect.tcl \
  PRE_FINAL_REPORT_TCL=$(TOP_FLOW_TCL)/route.tcl \
  SLICE_MEANS='$(TOP_MEANS)' \
  DETAILED_ROUTE_ARGS='-droute_end_iter 64 -verbose 1 -drc_report_iter_step 1' \
  FILL_CELLS='FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L'

top_backend_orfs = $(call orfs,l2p_top,FLOW_VARIANT=$(1) $(TOP_BACKEND_SETTINGS) $(2))

# ---- the slices' mean clock insertion -------------------------------------------------
# The slices' port budgets count from the mean clock arrival at the slice's
# registers, read off its views at SS and FF (slice_mean.tcl). Timing-driven
# placement, the tree and global route stages and the ECO rounds all read
# these two files (slice_budget.tcl).
$(TOP_MEANS_DIR)/slice_mean_%.tcl: $(SLICE_VIEWS)/l2p_slice.lef $(TOP_FLOW_TCL)/slice_mean.tcl \
                                  constraints/l2p_slice.func.sdc constraints/l2p_slice.budgets.tcl
	@mkdir -p $(@D) $(TOP_LOG)
	case $* in SS) libs="$(call kit_libs,SS)";; FF) libs="$(call kit_libs,FF)";; *) exit 1;; esac; \
	CORNER=$* LIBS="$$libs" VIEWS=$(SLICE_VIEWS) SDC=constraints/l2p_slice.func.sdc \
	  BUDGETS=constraints/l2p_slice.budgets.tcl OUT=$@ \
	  sta -no_splash -exit $(TOP_FLOW_TCL)/slice_mean.tcl > $(TOP_LOG)/slice_mean_$*.log 2>&1

# Each stage's time goes to the top's backend log.
define top_timed
@mkdir -p $(TOP_LOG)
@start=$$(date +%s); $(2) && \
echo "l2p_top $(1) $$(( $$(date +%s) - start )) s $$(date -u +%H:%M)" >> $(TOP_LOG)/timings.txt
endef

# ---- seed from placement ------------------------------------------------------------
TOP_SEED_FILES := 1_2_yosys.v 1_2_yosys.sdc 1_synth.sdc 3_place.sdc scan_chains.txt scan_parity.txt

$(TOP_ROUTE_DIR)/3_place.odb: $(call results,l2p_top)/3_place.odb
	@mkdir -p $(TOP_ROUTE_DIR)
	cp -p $(addprefix $(call results,l2p_top)/,$(TOP_SEED_FILES)) $(TOP_ROUTE_DIR)/
	cp -p $< $@

# ---- clock tree -------------------------------------------------------------------
$(TOP_ROUTE_DIR)/4_cts.odb: $(TOP_ROUTE_DIR)/3_place.odb $(TOP_FLOW_TCL)/clock.tcl $(TOP_FLOW_TCL)/slice_budget.tcl $(TOP_MEANS) \
                            constraints/l2p_top.func.sdc constraints/l2p_slice.budgets.tcl \
                            $(SLICE_VIEWS)/l2p_slice_SS.lib $(SLICE_VIEWS)/l2p_slice_FF.lib
	$(call top_timed,cts,$(call top_backend_orfs,route,do-4_1_cts do-4_cts))

# ---- global route, then detailed routing and fill ----------------------------------------
# Global routing is a target of its own, so that its overflow and timing are
# judged before the detailed router starts.
$(TOP_ROUTE_DIR)/5_1_grt.odb: $(TOP_ROUTE_DIR)/4_cts.odb $(TOP_FLOW_TCL)/route.tcl $(TOP_FLOW_TCL)/grt.tcl \
                              $(TOP_FLOW_TCL)/slice_budget.tcl $(TOP_MEANS)
	$(call top_timed,grt,$(call top_backend_orfs,route,do-5_1_grt))

$(TOP_ROUTE_DIR)/5_route.odb: $(TOP_ROUTE_DIR)/5_1_grt.odb
	$(call top_timed,route,$(call top_backend_orfs,route,do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc))

# ---- final report and GDS with the slices merged ---------------------------------------
$(TOP_ROUTE_DIR)/6_final.gds: $(TOP_ROUTE_DIR)/5_route.odb $(SLICE_VIEWS)/l2p_slice.gds
	$(call top_timed,final,$(call top_backend_orfs,route,do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds))
	ROUTED=1 $(PYTHON_EXE) flow/lib/image.py $(TOP_ROUTE_DIR)/6_final.def $(TOP_LOG)/l2p_top_route.png \
	  $(KIT_LEFS) $(SLICE_VIEWS)/l2p_slice.lef

# ---- ECO on the routed top ---------------------------------------------------------------
# Detailed routing moves slew and setup past what global-route parasitics
# showed, so eco.tcl repairs slew, setup and hold on the extracted database,
# and meets the slices' port budgets where they ask more than the slice's
# model, from the slice's mean clock insertion and input wires that
# slice_mean.tcl reads off its views at SS and FF.
# Slew drivers take LVT first, which needs no routing. When anything is left
# it is repaired, and the changed nets are routed again, with the nets whose
# kept wires would stop the detailed router (flow/lib/split_pins.tcl): eco.tcl
# routes globally, eco_route.tcl in detail in a session of its own. Should
# the router stop with DRT-1231 all the same, the round is routed again with
# every signal net unrouted. Together they write the fill database of their own
# variant, which the flow then finishes as usual and the views read.
# $(1) the routed input folder, $(2) the round's folder, $(3) its variant
define top_eco_round
	@mkdir -p $(2) $(TOP_LOG)
	rm -f $(2)/eco_global.odb $(2)/6_1_fill.odb
	cp -p $(addprefix $(1)/,$(TOP_SEED_FILES) 5_route.sdc) $(2)/
	cp -p $(1)/5_route.sdc $(2)/6_1_fill.sdc
	ODB=$(1)/6_final.odb SPEF=$(2)/eco_before.spef \
	  $(top_run) -log $(TOP_LOG)/$(3)_extract.log flow/lib/extract.tcl > /dev/null
	$(call top_timed,$(3),L2P_FLOW=1 L2P_SDC=constraints/l2p_top.func.sdc DONT_USE='$(DONT_USE)' \
	  SPEF=$(2)/eco_before.spef ODB=$(1)/6_final.odb OUT=$(2) \
	  SLICE_MEANS="$(TOP_MEANS)" \
	  SLOW_LIBS="$(call top_libs,SS) $(SLICE_VIEWS)/l2p_slice_SS.lib" \
	  FAST_LIBS="$(call top_libs,FF) $(SLICE_VIEWS)/l2p_slice_FF.lib" \
	  $(top_run) -log $(TOP_LOG)/$(3).log $(TOP_FLOW_TCL)/eco.tcl > /dev/null)
	$(call top_timed,$(3)_route,{ OUT=$(2) \
	  $(top_run) -log $(TOP_LOG)/$(3)_route.log $(TOP_FLOW_TCL)/eco_route.tcl > /dev/null || \
	  { grep -q 'DRT-1231' $(TOP_LOG)/$(3)_route.log && ECO_REROUTE_ALL=1 OUT=$(2) \
	    $(top_run) -log $(TOP_LOG)/$(3)_route_all.log $(TOP_FLOW_TCL)/eco_route.tcl > /dev/null; }; })
	@test -f $(2)/6_1_fill.odb || { echo "the top ECO wrote no fill database"; exit 1; }
	$(call top_timed,$(3)_final,$(call top_backend_orfs,$(3),do-6_final.sdc do-6_report do-gds))
	ROUTED=1 $(PYTHON_EXE) flow/lib/image.py $(2)/6_final.def $(TOP_LOG)/l2p_top_$(3).png \
	  $(KIT_LEFS) $(SLICE_VIEWS)/l2p_slice.lef
endef

TOP_ECO_INPUTS = $(TOP_FLOW_TCL)/eco.tcl $(TOP_FLOW_TCL)/eco_route.tcl $(TOP_FLOW_TCL)/slice_budget.tcl flow/lib/split_pins.tcl \
                 $(TOP_MEANS) flow/lib/extract.tcl $(SLICE_VIEWS)/l2p_slice.lef \
                 constraints/l2p_slice.budgets.tcl

$(TOP_ECO_DIR)/6_final.gds: $(TOP_ROUTE_DIR)/6_final.gds $(TOP_ECO_INPUTS)
	$(call top_eco_round,$(TOP_ROUTE_DIR),$(TOP_ECO_DIR),eco)

# The second round starts from the first's routed database with its
# extracted parasitics: the first round's transition repair adds buffers on
# the long nets into the south slices, whose delay its estimates read 60 ps
# short at u_slice_se/req_valid (fourth pass), so the budgets they move are
# met only by a round that times them extracted.
$(TOP_ECO2_DIR)/6_final.gds: $(TOP_ECO_DIR)/6_final.gds $(TOP_ECO_INPUTS)
	$(call top_eco_round,$(TOP_ECO_DIR),$(TOP_ECO2_DIR),eco2)

# The last step swaps the clock leaf buffers of listed port registers to LVT,
# which moves no pin, so nothing is routed again (clock_swap.tcl).
$(TOP_SWAP_DIR)/6_final.gds: $(TOP_ECO2_DIR)/6_final.gds $(TOP_FLOW_TCL)/clock_swap.tcl $(TOP_FLOW_TCL)/clock_swaps.txt
	@mkdir -p $(TOP_SWAP_DIR) $(TOP_LOG)
	rm -f $(TOP_SWAP_DIR)/6_1_fill.odb
	cp -p $(addprefix $(TOP_ECO2_DIR)/,$(TOP_SEED_FILES) 5_route.sdc) $(TOP_SWAP_DIR)/
	cp -p $(TOP_ECO2_DIR)/5_route.sdc $(TOP_SWAP_DIR)/6_1_fill.sdc
	$(call top_timed,swap,ODB=$(TOP_ECO2_DIR)/6_final.odb OUT=$(TOP_SWAP_DIR) SWAPS=$(TOP_FLOW_TCL)/clock_swaps.txt \
	  $(top_run) -log $(TOP_LOG)/swap.log $(TOP_FLOW_TCL)/clock_swap.tcl > /dev/null)
	$(call top_timed,swap_final,$(call top_backend_orfs,swap,do-6_final.sdc do-6_report do-gds))
	ROUTED=1 $(PYTHON_EXE) flow/lib/image.py $(TOP_SWAP_DIR)/6_final.def $(TOP_LOG)/l2p_top_swap.png \
	  $(KIT_LEFS) $(SLICE_VIEWS)/l2p_slice.lef

# ---- hand-off views ---------------------------------------------------------------------
# One session per corner, so each Liberty view carries only its own corner's
# delays; the constraints leave the driving cell out (L2P_ABSTRACT).
$(TOP_VIEWS)/l2p_top.lef: $(TOP_FINAL_DIR)/6_final.gds flow/lib/views.tcl flow/lib/lef_outline.tcl
	@mkdir -p $(TOP_VIEWS)
	for corner in SS TT FF; do \
	  case $$corner in SS) libs="$(call top_libs,SS) $(SLICE_VIEWS)/l2p_slice_SS.lib";; \
	                   TT) libs="$(call top_libs,TT) $(SLICE_VIEWS)/l2p_slice_TT.lib";; \
	                   FF) libs="$(call top_libs,FF) $(SLICE_VIEWS)/l2p_slice_FF.lib";; esac; \
	  L2P_ABSTRACT=1 CORNER=$$corner LIBS="$$libs" ODB=$(TOP_FINAL_DIR)/6_final.odb \
	    SDC=constraints/l2p_top.func.sdc OUT=$(TOP_VIEWS) OBS_LAYERS="$(TOP_OBS_LAYERS)" \
	    $(top_run) -log $(TOP_VIEWS)/views_$$corner.log flow/lib/views.tcl > /dev/null || exit 1; \
	done
	cp $(TOP_FINAL_DIR)/6_final.gds $(TOP_VIEWS)/l2p_top.gds

# ---- targets ----------------------------------------------------------------------------------
.PHONY: cts-top grt-top route-top final-top eco-top views-top

cts-top:   $(TOP_ROUTE_DIR)/4_cts.odb
grt-top:   $(TOP_ROUTE_DIR)/5_1_grt.odb
route-top: $(TOP_ROUTE_DIR)/5_route.odb
final-top: $(TOP_ROUTE_DIR)/6_final.gds
eco-top:   $(TOP_SWAP_DIR)/6_final.gds
views-top: $(TOP_VIEWS)/l2p_top.lef
