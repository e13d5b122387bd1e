# ============================================================================
# backend.mk : slice clock tree, routing, finishing and views
# ============================================================================
# Included by the project Makefile, whose orfs, results and corner_libs it uses.

# ---- variants -------------------------------------------------------------------
# The routed slice lives in variants of its own, seeded from the placed base.
SLICE_RESULTS := $(BUILD)/l2p_slice/results/asap7/l2p_slice
ROUTE_DIR     := $(SLICE_RESULTS)/route
ECO_DIR       := $(SLICE_RESULTS)/eco
VIEWS         := $(BUILD)/l2p_slice/views
BACKEND_LOG   := $(BUILD)/backend
FINAL_DIR     := $(ECO_DIR)

# ---- stage settings ---------------------------------------------------------------
# Both corners are loaded, so repair meets setup at SS and hold at FF. The tree
# step repairs nothing itself: clock.tcl rereads the constraints once the tree
# exists and repairs then. The first routed slice missed the slew and load
# limits on 30 pins once extracted, so repair keeps 15% off them. Fill takes plain filler cells only, since decap
# cells placed after routing can break spacing to the wires.
SLICE_FLOW_TCL := $(PROJECT)/flow/l2p_slice

# The kit's FF SIMPLE_RVT library is a link to a newer file that the wildcard
# finds too, so the newer name is dropped to read each library once.
slice_libs = $(filter-out %_250407.lib.gz,$(call corner_libs,$(1)))

BACKEND_SETTINGS = \
  CORNERS='slow fast' \
  SLOW_LIB_FILES='$(call slice_libs,SS)' \
  FAST_LIB_FILES='$(call slice_libs,FF)' \
  SETUP_SLACK_MARGIN=10 \
  HOLD_SLACK_MARGIN=8 \
  SLEW_MARGIN=15 \
  CAP_MARGIN=15 \
  L2P_SDC=$(PROJECT)/constraints/l2p_slice.func.sdc \
  CTS_BUF_LIST=BUFx12_ASAP7_75t_R \
  SKIP_CTS_REPAIR_TIMING=1 \
  PRE_CTS_TCL=$(SLICE_FLOW_TCL)/clock.tcl \
  POST_CTS_TCL=$(SLICE_FLOW_TCL)/clock.tcl \
  PRE_GLOBAL_ROUTE_TCL=$(SLICE_FLOW_TCL)/route.tcl \
  POST_GLOBAL_ROUTE_TCL=$(PROJECT)/flow/lib/connect.tcl \
  FILL_CELLS='FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L'

backend_orfs = $(call orfs,l2p_slice,FLOW_VARIANT=$(1) $(BACKEND_SETTINGS) $(2))

# Each stage's time goes to the backend log.
define timed
@mkdir -p $(BACKEND_LOG)
@start=$$(date +%s); $(2) && \
echo "l2p_slice $(1) $$(( $$(date +%s) - start )) s $$(date -u +%H:%M)" >> $(BACKEND_LOG)/timings.txt
endef

# ---- seed from placement ------------------------------------------------------------
SEED_FILES := 1_2_yosys.v 1_2_yosys.sdc 1_synth.sdc 3_place.sdc scan_chains.txt scan_parity.txt

$(ROUTE_DIR)/3_place.odb: $(call results,l2p_slice)/3_place.odb
	@mkdir -p $(ROUTE_DIR)
	cp -p $(addprefix $(call results,l2p_slice)/,$(SEED_FILES)) $(ROUTE_DIR)/
	cp -p $< $@

# ---- clock tree -------------------------------------------------------------------
$(ROUTE_DIR)/4_cts.odb: $(ROUTE_DIR)/3_place.odb $(SLICE_FLOW_TCL)/clock.tcl constraints/l2p_slice.func.sdc $(SLICE_BUDGETS)
	$(call timed,cts,$(call backend_orfs,route,do-4_1_cts do-4_cts))

# ---- global and detailed routing, fill ------------------------------------------------
$(ROUTE_DIR)/5_route.odb: $(ROUTE_DIR)/4_cts.odb $(SLICE_FLOW_TCL)/route.tcl
	$(call timed,route,$(call backend_orfs,route,do-5_1_grt do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc))

# ---- final report and GDS ---------------------------------------------------------------
$(ROUTE_DIR)/6_final.gds: $(ROUTE_DIR)/5_route.odb
	$(call timed,final,$(call backend_orfs,route,do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds))
	ROUTED=1 $(PYTHON_EXE) flow/lib/image.py $(ROUTE_DIR)/6_final.def $(BACKEND_LOG)/l2p_slice_route.png $(KIT_LEFS)

# ---- ECO on the routed slice --------------------------------------------------------------
# eco.tcl corrects two faults of the routed tree (shared SRAM clock leaves and
# the early input places), repairs what the extracted timing still misses and
# writes the fill database of its own variant, which the flow then finishes as
# usual.
# $(1) variant, $(2) database it starts from
define eco_round
	@mkdir -p $(SLICE_RESULTS)/$(1)
	cp -p $(addprefix $(ROUTE_DIR)/,$(SEED_FILES) 5_route.sdc) $(SLICE_RESULTS)/$(1)/
	cp -p $(ROUTE_DIR)/5_route.sdc $(SLICE_RESULTS)/$(1)/6_1_fill.sdc
	ODB=$(2) SPEF=$(SLICE_RESULTS)/$(1)/eco_before.spef \
	  $(slice_run) -log $(BACKEND_LOG)/$(1)_extract.log flow/lib/extract.tcl > /dev/null
	$(call timed,$(1),L2P_FLOW=1 L2P_SDC=constraints/l2p_slice.func.sdc DONT_USE='$(DONT_USE)' \
	  SPEF=$(SLICE_RESULTS)/$(1)/eco_before.spef \
	  SLOW_LIBS="$(call slice_libs,SS)" FAST_LIBS="$(call slice_libs,FF)" \
	  ODB=$(2) OUT=$(SLICE_RESULTS)/$(1) \
	  $(slice_run) -log $(BACKEND_LOG)/$(1).log $(SLICE_FLOW_TCL)/eco.tcl > /dev/null)
	@test -f $(SLICE_RESULTS)/$(1)/6_1_fill.odb || { echo "eco.tcl wrote no database"; exit 1; }
	$(call timed,$(1)_final,$(call backend_orfs,$(1),do-6_final.sdc do-6_report do-gds))
	ROUTED=1 $(PYTHON_EXE) flow/lib/image.py $(SLICE_RESULTS)/$(1)/6_final.def $(BACKEND_LOG)/l2p_slice_$(1).png $(KIT_LEFS)
endef

$(ECO_DIR)/6_final.gds: $(ROUTE_DIR)/6_final.gds $(SLICE_FLOW_TCL)/eco.tcl flow/lib/extract.tcl
	$(call eco_round,eco,$(ROUTE_DIR)/6_final.odb)

# ---- hand-off views -------------------------------------------------------------------------
# One session per corner, so each Liberty view carries only its own corner's
# delays; the constraints leave the driving cell out (L2P_ABSTRACT).
$(VIEWS)/l2p_slice.lef: $(FINAL_DIR)/6_final.gds flow/lib/views.tcl flow/lib/lef_outline.tcl constraints/l2p_slice.func.sdc $(SLICE_BUDGETS)
	@mkdir -p $(VIEWS)
	for corner in SS TT FF; do \
	  case $$corner in SS) libs="$(call slice_libs,SS)";; TT) libs="$(call slice_libs,TT)";; FF) libs="$(call slice_libs,FF)";; esac; \
	  L2P_ABSTRACT=1 CORNER=$$corner LIBS="$$libs" ODB=$(FINAL_DIR)/6_final.odb \
	    SDC=constraints/l2p_slice.func.sdc OUT=$(VIEWS) OBS_LAYERS="$(SLICE_OBS_LAYERS)" \
	    $(slice_run) -log $(VIEWS)/views_$$corner.log flow/lib/views.tcl > /dev/null || exit 1; \
	done
	cp $(FINAL_DIR)/6_final.gds $(VIEWS)/l2p_slice.gds

# The Liberty views and the GDS come with the LEF.
$(addprefix $(VIEWS)/,l2p_slice_SS.lib l2p_slice_TT.lib l2p_slice_FF.lib l2p_slice.gds): $(VIEWS)/l2p_slice.lef
	@test -f $@

# ---- targets ----------------------------------------------------------------------------------
.PHONY: cts-slice route-slice final-slice eco-slice views-slice

cts-slice:   $(ROUTE_DIR)/4_cts.odb
route-slice: $(ROUTE_DIR)/5_route.odb
final-slice: $(ROUTE_DIR)/6_final.gds
eco-slice:   $(FINAL_DIR)/6_final.gds
views-slice: $(VIEWS)/l2p_slice.lef
