# ============================================================================
# Makefile : Bryony-L2P flow, checks and models
# ============================================================================
PROJECT   := $(abspath .)
BUILD     := $(PROJECT)/build
FLOW_HOME ?= /opt/orfs/flow
THREADS   ?= 4
PYTHON_EXE ?= python3
SHELL     := /bin/bash
export PROJECT

# ---- sources ------------------------------------------------------------------
SLICE_RTL ?= $(PROJECT)/rtl/l2p_pkg.sv \
             $(sort $(wildcard $(PROJECT)/rtl/lib/*.sv)) \
             $(sort $(wildcard $(PROJECT)/rtl/slice/*.sv)) \
             $(PROJECT)/rtl/l2p_slice.sv
TOP_RTL   ?= $(PROJECT)/rtl/l2p_pkg.sv \
             $(sort $(wildcard $(PROJECT)/rtl/lib/*.sv)) \
             $(sort $(wildcard $(PROJECT)/rtl/top/*.sv)) \
             $(PROJECT)/rtl/l2p_top.sv
export SLICE_RTL TOP_RTL

# ---- flow ---------------------------------------------------------------------
# The platform overwrites DONT_USE_CELLS, so it is given on the command line.
# DFFHQx4 has no scan twin, so no flop may map to it. The scan flops stay free
# for repair to size.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*

# ---- threads ------------------------------------------------------------------
# Each flow stage runs at a thread count fixed here, not on the command line,
# since the detailed router's result depends on it: `make signoff` with no
# option repeats the recorded figures. Both levels' flows run at 10: the
# top's detailed route at 14 threads took 14.9 and 24.1 min for its first two
# passes, against 16.5 and 25.5 min at 10 (eighth pass, run record), so the
# other cores go to the steps beside the flows (4 threads); the sixth pass
# built the signed-off slice at 10 as well. The
# top's sign-off runs at 14 beside single-threaded checks. THREADS (default
# 4) is left to the project's own checks and the CI steps, whose results do
# not depend on it.
SLICE_THREADS       := 10
TOP_THREADS         := 10
SIDE_THREADS        := 4
TOP_SIGNOFF_THREADS := 14
level_threads = $(if $(filter l2p_slice,$(1)),$(SLICE_THREADS),$(TOP_THREADS))
slice_run     = openroad -exit -no_init -threads $(SLICE_THREADS) -no_splash
top_run       = openroad -exit -no_init -threads $(TOP_THREADS) -no_splash

orfs    = $(MAKE) --no-print-directory -j1 -f $(FLOW_HOME)/Makefile \
            DESIGN_CONFIG=$(PROJECT)/flow/$(1)/config.mk WORK_HOME=$(BUILD)/$(1) \
            NUM_CORES=$(call level_threads,$(1)) DONT_USE_CELLS='$(DONT_USE)' $(2)
results = $(BUILD)/$(1)/results/asap7/$(1)/base
stamps  = $(BUILD)/$(1)/stamps
openroad_run = openroad -exit -no_init -threads $(THREADS) -no_splash

SYNTH_STEPS     := do-yosys-canonicalize do-yosys do-1_synth
FLOORPLAN_STEPS := do-2_1_floorplan do-2_2_floorplan_macro do-2_3_floorplan_tapcell \
                   do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc
GPLACE_STEPS    := do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
PLACE_STEPS     := do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

LIB_FILES  = flow/lib/floorplan.tcl flow/lib/stage_hash.sh

# One stage of one level. Its fingerprint covers the content of its inputs and
# its part of config.mk, so the stage reruns only when one of them changed. A
# stage after synthesis takes the netlist, the SDC and any block views as inputs.
# $(1) level, $(2) stage, $(3) config section, $(4) stage before, $(5) inputs, $(6) steps
define stage
$(call stamps,$(1))/$(2).hash: FORCE $(4)
	@STAGE_SETTINGS="$(DONT_USE)" flow/lib/stage_hash.sh $$@ flow/$(1)/config.mk $(3) $(5)

$(call stamps,$(1))/$(2).done: $(call stamps,$(1))/$(2).hash
	@mkdir -p $(BUILD)/flow
	@start=$$$$(date +%s); \
	$(call orfs,$(1),$(6)) && \
	echo "$(1) $(2) $$$$(( $$$$(date +%s) - start )) s $$$$(date -u +%H:%M)" >> $(BUILD)/flow/timings.txt
	@touch $$@
endef

# ---- slice ----------------------------------------------------------------------
SLICE_SDC := constraints/l2p_slice.func.sdc constraints/l2p_slice.shift.sdc
# The functional SDC reads the port budgets from a file of their own.
SLICE_BUDGETS := constraints/l2p_slice.budgets.tcl

$(eval $(call stage,l2p_slice,synth,synthesis,,$(SLICE_RTL) $(SLICE_SDC) $(SLICE_BUDGETS),$(SYNTH_STEPS)))
$(eval $(call stage,l2p_slice,floorplan,floorplan,$(call stamps,l2p_slice)/synth.done,$(call results,l2p_slice)/1_2_yosys.v \
  $(SLICE_SDC) $(SLICE_BUDGETS) flow/l2p_slice/pins.tcl flow/l2p_slice/macros.tcl flow/l2p_slice/pdn.tcl flow/lib/scan_swap.tcl $(LIB_FILES),$(FLOORPLAN_STEPS)))
$(eval $(call stage,l2p_slice,gplace,placement,$(call stamps,l2p_slice)/floorplan.done,$(call stamps,l2p_slice)/floorplan.hash \
  flow/lib/scan_stitch.tcl flow/lib/global_place.tcl flow/lib/connect.tcl $(LIB_FILES),$(GPLACE_STEPS)))
$(eval $(call stage,l2p_slice,place,placement,$(call stamps,l2p_slice)/gplace.done,$(call stamps,l2p_slice)/gplace.hash \
  flow/lib/connect.tcl $(LIB_FILES),$(PLACE_STEPS)))

# The placed database is made by the placement stage, so the back end that
# starts from it follows the stage's stamp.
$(call results,l2p_slice)/3_place.odb: $(call stamps,l2p_slice)/place.done
	@test -f $@

# ---- slice abstract ---------------------------------------------------------------
# One session per corner, from the SDC without a driving cell.
PLATFORM_LIBS := $(FLOW_HOME)/platforms/asap7/lib/NLDM
# The kit's releases of each group, as the platform names them.
LIB_GROUPS    := AO_%_nldm_211120.lib.gz INVBUF_%_nldm_220122.lib.gz OA_%_nldm_211120.lib.gz \
                 SIMPLE_%_nldm_211120.lib.gz SEQ_%_nldm_220123.lib
corner_libs    = $(foreach group,$(LIB_GROUPS),$(foreach vt,RVT LVT,$(PLATFORM_LIBS)/asap7sc7p5t_$(subst %,$(vt)_$(1),$(group)))) \
                 $(PLATFORM_LIBS)/fakeram_256x128.lib $(PLATFORM_LIBS)/fakeram7_64x28.lib
ABSTRACT      := $(BUILD)/l2p_slice/abstract

# Layers that a level's LEF obstructs over its whole outline: the slice's
# placed abstract and its routed views give the same LEF, so the top is laid
# out with the LEF that it is signed off with.
SLICE_OBS_LAYERS := LVTN LVTP RVTN RVTP M1 M2 M3 M4 M5 M6
TOP_OBS_LAYERS   := $(SLICE_OBS_LAYERS) M7

$(ABSTRACT)/l2p_slice.lef: $(call stamps,l2p_slice)/place.done flow/lib/abstract.tcl flow/lib/lef_outline.tcl
	@mkdir -p $(ABSTRACT)
	for corner in SS TT FF; do \
	  case $$corner in SS) libs="$(call corner_libs,SS)";; TT) libs="$(call corner_libs,TT)";; FF) libs="$(call corner_libs,FF)";; esac; \
	  L2P_ABSTRACT=1 CORNER=$$corner LIBS="$$libs" ODB=$(call results,l2p_slice)/3_place.odb \
	    SDC=constraints/l2p_slice.func.sdc OUT=$(ABSTRACT) OBS_LAYERS="$(SLICE_OBS_LAYERS)" \
	    $(slice_run) -log $(ABSTRACT)/abstract_$$corner.log flow/lib/abstract.tcl || exit 1; \
	done

# ---- top ------------------------------------------------------------------------
TOP_SDC := constraints/l2p_top.func.sdc constraints/l2p_top.shift.sdc

# Synthesis needs only the slice's ports, so it takes the placed abstract and
# can run before the slice is routed. From floorplan on the top reads the
# final views of the routed slice, the same files that sign-off names.
SLICE_FINAL_VIEWS := $(BUILD)/l2p_slice/views

$(eval $(call stage,l2p_top,synth,synthesis,$(ABSTRACT)/l2p_slice.lef,$(TOP_RTL) $(TOP_SDC) \
  $(ABSTRACT)/l2p_slice.lef $(ABSTRACT)/l2p_slice_SS.lib,SLICE_VIEWS=$(ABSTRACT) $(SYNTH_STEPS)))
$(eval $(call stage,l2p_top,floorplan,floorplan,$(call stamps,l2p_top)/synth.done $(SLICE_FINAL_VIEWS)/l2p_slice.lef,$(call results,l2p_top)/1_2_yosys.v \
  $(TOP_SDC) $(SLICE_FINAL_VIEWS)/l2p_slice.lef $(SLICE_FINAL_VIEWS)/l2p_slice_SS.lib flow/l2p_top/pins.tcl flow/l2p_top/macros.tcl flow/l2p_top/pdn.tcl flow/lib/scan_swap.tcl $(LIB_FILES),SLICE_VIEWS=$(SLICE_FINAL_VIEWS) $(FLOORPLAN_STEPS)))
# Timing-driven placement holds the slices' input budgets, which count from
# the slice's mean clock insertion read off its views (flow/backend_top.mk).
TOP_MEANS_DIR := $(BUILD)/l2p_top/slice_means
TOP_MEANS     := $(TOP_MEANS_DIR)/slice_mean_SS.tcl $(TOP_MEANS_DIR)/slice_mean_FF.tcl
$(eval $(call stage,l2p_top,gplace,placement,$(call stamps,l2p_top)/floorplan.done $(TOP_MEANS),$(call stamps,l2p_top)/floorplan.hash \
  flow/lib/scan_stitch.tcl flow/lib/global_place.tcl flow/lib/connect.tcl flow/l2p_top/place_budget.tcl \
  flow/l2p_top/slice_budget.tcl constraints/l2p_slice.budgets.tcl $(TOP_MEANS) $(LIB_FILES),SLICE_VIEWS=$(SLICE_FINAL_VIEWS) SLICE_MEANS='$(TOP_MEANS)' $(GPLACE_STEPS)))
$(eval $(call stage,l2p_top,place,placement,$(call stamps,l2p_top)/gplace.done,$(call stamps,l2p_top)/gplace.hash \
  flow/lib/connect.tcl $(LIB_FILES),SLICE_VIEWS=$(SLICE_FINAL_VIEWS) $(PLACE_STEPS)))

$(call results,l2p_top)/3_place.odb: $(call stamps,l2p_top)/place.done
	@test -f $@

# ---- placed timing and pictures ---------------------------------------------------
# SS with the SDC's derates and uncertainty, worst paths grouped by unit.
KIT_LEFS := $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7_tech_1x_201209.lef \
              asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef \
              fakeram_256x128.lef fakeram7_64x28.lef fakeram_256x64.lef)

$(BUILD)/flow/%_place_timing.rpt: $(BUILD)/%/stamps/place.done constraints/%.func.sdc flow/lib/report.tcl flow/lib/image.py
	@mkdir -p $(BUILD)/flow
	LEVEL=$* ODB=$(call results,$*)/3_place.odb SDC=constraints/$*.func.sdc \
	  LIBS="$(call corner_libs,SS) $(PLATFORM_LIBS)/fakeram_256x64.lib $(wildcard $(ABSTRACT)/l2p_slice_SS.lib)" \
	  DEF=$(BUILD)/flow/$*_place.def OUT=$@ \
	  $(openroad_run) -log $(BUILD)/flow/$*_report.log flow/lib/report.tcl > /dev/null
	$(PYTHON_EXE) flow/lib/image.py $(BUILD)/flow/$*_place.def $(BUILD)/flow/$*_place.png \
	  $(KIT_LEFS) $(wildcard $(ABSTRACT)/l2p_slice.lef)
	@head -3 $@

# Trial global route of each placed level, for congestion; the database is not kept.
congestion: $(call stamps,l2p_slice)/place.done $(call stamps,l2p_top)/place.done
	ODB=$(call results,l2p_slice)/3_place.odb LIBS="$(call corner_libs,SS)" TOP_LAYER=M6 \
	  REPORT=$(BUILD)/flow/l2p_slice_congestion.rpt \
	  $(openroad_run) -log $(BUILD)/flow/l2p_slice_congestion.log flow/lib/congestion.tcl > /dev/null
	ODB=$(call results,l2p_top)/3_place.odb TOP_LAYER=M7 REPORT=$(BUILD)/flow/l2p_top_congestion.rpt \
	  LIBS="$(call corner_libs,SS) $(PLATFORM_LIBS)/fakeram_256x64.lib $(ABSTRACT)/l2p_slice_SS.lib" \
	  $(openroad_run) -log $(BUILD)/flow/l2p_top_congestion.log flow/lib/congestion.tcl > /dev/null
	@grep -h "^Total " $(BUILD)/flow/l2p_slice_congestion.log $(BUILD)/flow/l2p_top_congestion.log | tail -2

# ---- targets --------------------------------------------------------------------
.PHONY: all synth floorplan place synth-slice floorplan-slice place-slice synth-top floorplan-top \
        place-top abstract congestion ci-flow check-floorplan check-placed check-cases early model ci FORCE

all: place

synth:          synth-slice synth-top
floorplan:      floorplan-slice floorplan-top
place:          place-slice place-top

synth-slice:     $(call stamps,l2p_slice)/synth.done
floorplan-slice: $(call stamps,l2p_slice)/floorplan.done
place-slice:     $(call stamps,l2p_slice)/place.done $(BUILD)/flow/l2p_slice_place_timing.rpt
abstract:        $(ABSTRACT)/l2p_slice.lef
synth-top:       $(call stamps,l2p_top)/synth.done
floorplan-top:   $(call stamps,l2p_top)/floorplan.done
place-top:       $(call stamps,l2p_top)/place.done $(BUILD)/flow/l2p_top_place_timing.rpt

# ---- checks -----------------------------------------------------------------------
# The slice through global placement, held to its constraints, macros and supplies.
ci-flow: $(call stamps,l2p_slice)/gplace.done
	@full=1; for sdc in $(SLICE_SDC); do \
	  log=$(BUILD)/flow/check_flow_$$(basename $$sdc .sdc).log; \
	  LEVEL=l2p_slice ODB=$(call results,l2p_slice)/3_3_place_gp.odb SDC=$$sdc FULL=$$full \
	    LIBS="$(call corner_libs,SS)" $(openroad_run) -log $$log scripts/check_flow.tcl > /dev/null \
	    || { grep "CHECK FAIL\|: FAIL" $$log; exit 1; }; \
	  grep "^check_flow" $$log; full=0; \
	done
	@LEVEL=l2p_slice ODB=$(call results,l2p_slice)/2_floorplan.odb GRID=1 \
	  $(openroad_run) -log $(BUILD)/flow/check_flow_grid.log scripts/check_flow.tcl > /dev/null \
	  || { grep "CHECK FAIL\|: FAIL" $(BUILD)/flow/check_flow_grid.log; exit 1; }
	@grep "^check_flow" $(BUILD)/flow/check_flow_grid.log

# The placed slice in CI; the placed slice and top, with their grids, after a
# whole placement.
check-floorplan: $(call stamps,l2p_slice)/place.done
	@LEVEL=l2p_slice ODB=$(call results,l2p_slice)/3_place.odb CONFIG=flow/l2p_slice/config.mk \
	  $(openroad_run) -log $(BUILD)/flow/check_floorplan_l2p_slice.log scripts/check_floorplan.tcl > /dev/null \
	  || { grep "CHECK FAIL\|: FAIL" $(BUILD)/flow/check_floorplan_l2p_slice.log; exit 1; }
	@grep "^check_floorplan" $(BUILD)/flow/check_floorplan_l2p_slice.log

check-placed: $(call stamps,l2p_slice)/place.done $(call stamps,l2p_top)/place.done
	@for level in l2p_slice l2p_top; do \
	  log=$(BUILD)/flow/check_placed_$$level.log; \
	  LEVEL=$$level ODB=$(BUILD)/$$level/results/asap7/$$level/base/3_place.odb CONFIG=flow/$$level/config.mk \
	    $(openroad_run) -log $$log scripts/check_floorplan.tcl > /dev/null \
	    || { grep "CHECK FAIL\|: FAIL" $$log; exit 1; }; \
	  grep "^check_floorplan" $$log; \
	  log=$(BUILD)/flow/check_grid_$$level.log; \
	  LEVEL=$$level ODB=$(BUILD)/$$level/results/asap7/$$level/base/3_place.odb GRID=1 \
	    $(openroad_run) -log $$log scripts/check_flow.tcl > /dev/null \
	    || { grep "CHECK FAIL\|: FAIL" $$log; exit 1; }; \
	  grep "^check_flow" $$log; \
	done

# The top reads the slice's placed abstract here, since its routed views do not
# exist yet.
early: $(call stamps,l2p_slice)/place.done $(call stamps,l2p_top)/synth.done
	signoff run signoff/l2p_slice.toml --early $(call results,l2p_slice)/3_place.odb
	signoff run signoff/l2p_top.toml -D views=$(ABSTRACT) --early $(if $(wildcard $(call stamps,l2p_top)/place.done),$(call results,l2p_top)/3_place.odb,$(call results,l2p_top)/1_2_yosys.v)

model:
	$(MAKE) -C model


# ---- check cases ------------------------------------------------------------------
# Each check must fail on its bad input in tests/cases. The floorplan case starts
# from the legally placed slice, which passes, so each failure is the case's own.
check-cases: $(call stamps,l2p_slice)/place.done
	@mkdir -p $(BUILD)/flow/cases
	@LEVEL=l2p_slice ODB=$(call results,l2p_slice)/3_3_place_gp.odb SDC=tests/cases/l2p_slice.unmatched.sdc FULL=0 \
	  LIBS="$(call corner_libs,SS)" $(openroad_run) -log $(BUILD)/flow/cases/unmatched.log scripts/check_flow.tcl > /dev/null \
	  && { echo "check_flow passed a bad SDC"; exit 1; } \
	  || grep -q "req_vaild matches nothing" $(BUILD)/flow/cases/unmatched.log
	@echo "check_flow fails on tests/cases/l2p_slice.unmatched.sdc, as it must"
	@ODB=$(call results,l2p_slice)/3_place.odb OUT=$(BUILD)/flow/cases/bad_floorplan.odb \
	  $(openroad_run) -log $(BUILD)/flow/cases/bad_floorplan_make.log tests/cases/l2p_slice.bad_floorplan.tcl > /dev/null
	@LEVEL=l2p_slice ODB=$(BUILD)/flow/cases/bad_floorplan.odb CONFIG=flow/l2p_slice/config.mk \
	  $(openroad_run) -log $(BUILD)/flow/cases/bad_floorplan.log scripts/check_floorplan.tcl > /dev/null \
	  && { echo "check_floorplan passed a bad floorplan"; exit 1; } \
	  || { grep -q "expected MY" $(BUILD)/flow/cases/bad_floorplan.log && \
	       grep -q "pin req_valid on the right edge" $(BUILD)/flow/cases/bad_floorplan.log && \
	       grep -q "inside the keep-out" $(BUILD)/flow/cases/bad_floorplan.log; }
	@echo "check_floorplan fails on tests/cases/l2p_slice.bad_floorplan.tcl, as it must"
	@OUT=$(BUILD)/flow/cases/scan_paths scripts/check_scan_paths $(call results,l2p_slice)/3_place.odb > /dev/null \
	  || { echo "check_scan_paths fails on the placed slice"; exit 1; }
	@ODB=$(call results,l2p_slice)/3_place.odb OUT=$(BUILD)/flow/cases/scan_in_to_logic.odb \
	  $(openroad_run) -log $(BUILD)/flow/cases/scan_in_to_logic_make.log tests/cases/scan_in_to_logic.tcl > /dev/null
	@OUT=$(BUILD)/flow/cases/scan_paths scripts/check_scan_paths $(BUILD)/flow/cases/scan_in_to_logic.odb \
	  > $(BUILD)/flow/cases/scan_in_to_logic.log \
	  && { echo "check_scan_paths passed scan inputs wired into logic"; exit 1; } \
	  || { grep -q "^FAIL scan_in\[1\]: .*(NAND2" $(BUILD)/flow/cases/scan_in_to_logic.log && \
	       grep -q "^FAIL scan_in\[2\]: .*/D (SDF" $(BUILD)/flow/cases/scan_in_to_logic.log && \
	       grep -q "^2 passed, 2 failed" $(BUILD)/flow/cases/scan_in_to_logic.log; }
	@echo "check_scan_paths fails on tests/cases/scan_in_to_logic.tcl, as it must"
	@$(PYTHON_EXE) scripts/drc_regions.py tests/cases/drc_regions_unread.rpt > $(BUILD)/flow/cases/drc_regions.log 2>&1 \
	  && { echo "drc_regions.py read a damaged marker report"; exit 1; } \
	  || grep -q "drc_regions_unread.rpt:5: unread line" $(BUILD)/flow/cases/drc_regions.log
	@echo "drc_regions.py fails on tests/cases/drc_regions_unread.rpt, as it must"
	@$(PYTHON_EXE) scripts/signoff_summary tests/cases/signoff_steps_open views-slice signoff-slice signoff-top \
	  --level signoff-slice=l2p_slice --level signoff-top=l2p_top > $(BUILD)/flow/cases/signoff_open.log 2>&1 \
	  && { echo "signoff_summary signed off a level that is open"; exit 1; } \
	  || { grep -q "^not signed off: l2p_top (signoff-top: SIGNOFF OPEN, drc)" $(BUILD)/flow/cases/signoff_open.log && \
	       grep -q "^signed off: l2p_slice" $(BUILD)/flow/cases/signoff_open.log; }
	@$(PYTHON_EXE) scripts/signoff_summary tests/cases/signoff_steps_noverdict signoff-slice signoff-top \
	  --level signoff-slice=l2p_slice --level signoff-top=l2p_top > $(BUILD)/flow/cases/signoff_noverdict.log 2>&1 \
	  && { echo "signoff_summary passed a level step without a verdict line"; exit 1; } \
	  || grep -q "^signoff-top  *fail (0 verdict lines in the log)" $(BUILD)/flow/cases/signoff_noverdict.log
	@echo "signoff_summary fails on tests/cases/signoff_steps_open and signoff_steps_noverdict, as it must"

# ---- own scripts ------------------------------------------------------------------
SLICE_PLACED := $(call results,l2p_slice)/3_place.odb
SLICE_CHAINS := $(call results,l2p_slice)/scan_parity.txt

reset-xcheck:
	$(PYTHON_EXE) scripts/reset_xcheck --work $(BUILD)/checks/reset_xcheck

scan-shift-slice: $(call stamps,l2p_slice)/place.done
	$(PYTHON_EXE) scripts/scan_shift_sim --netlist $(SLICE_PLACED) --chains $(SLICE_CHAINS) \
	  --simulator verilator --work $(BUILD)/checks/scan_shift/l2p_slice

flat-timing:
	scripts/flat_timing

# Each bad input of the flat timing script must make it fail.
flat-cases:
	for case in tests/cases/flat_*.sh; do scripts/flat_timing $$case || exit 1; done

check-targets:
	SLICE_ODB=$(FINAL_DIR)/6_final.odb TOP_ODB=$(TOP_ROUTED)/6_final.odb \
	  SLICE_PLACED=$(SLICE_PLACED) TOP_PLACED=$(call results,l2p_top)/3_place.odb scripts/check_targets

# Each bad input of the target check must make it fail.
targets-cases:
	for case in tests/cases/targets_*.tcl; do \
	  SLICE_ODB=$(FINAL_DIR)/6_final.odb TOP_ODB=$(TOP_ROUTED)/6_final.odb \
	  SLICE_PLACED=$(SLICE_PLACED) TOP_PLACED=$(call results,l2p_top)/3_place.odb scripts/check_targets $$case || exit 1; \
	done

# Cell growth from placement to routing by origin, and what the hold buffers
# stand in front of; a report, not a check.
cell-growth:
	@mkdir -p $(BUILD)/checks
	@for level in l2p_slice l2p_top; do \
	  case $$level in l2p_slice) routed=$(FINAL_DIR)/6_final.odb;; l2p_top) routed=$(TOP_ROUTED)/6_final.odb;; esac; \
	  LEVEL=$$level PLACED=$(BUILD)/$$level/results/asap7/$$level/base/3_place.odb ROUTED=$$routed \
	    $(openroad_run) -log $(BUILD)/checks/cell_growth_$$level.log scripts/cell_growth.tcl > /dev/null || exit 1; \
	  grep -v "^\[\|^OpenROAD\|^Features\|^This program\|^license" $(BUILD)/checks/cell_growth_$$level.log; \
	done

# The top's scan inputs into the slices are judged by the slice's own database.
check-scan-paths:
	@status=0; \
	scripts/check_scan_paths $(FINAL_DIR)/6_final.odb || status=1; \
	scripts/check_scan_paths $(TOP_ROUTED)/6_final.odb $(FINAL_DIR)/6_final.odb || status=1; \
	exit $$status

# The broken chain and the patched resets must each fail their script, the
# missing test_mode bypass in the test_mode run alone.
own-cases: $(call stamps,l2p_slice)/place.done
	@mkdir -p $(BUILD)/checks/cases
	@SCAN_BREAK_IN=$(SLICE_PLACED) SCAN_BREAK_OUT=$(BUILD)/checks/cases/broken.odb \
	  $(openroad_run) -log $(BUILD)/checks/cases/broken_make.log tests/cases/scan_broken_chain.tcl > /dev/null
	@$(PYTHON_EXE) scripts/scan_shift_sim --netlist $(BUILD)/checks/cases/broken.odb --chains $(SLICE_CHAINS) \
	  --simulator verilator --work $(BUILD)/checks/cases/scan_shift > $(BUILD)/checks/cases/broken.log 2>&1 \
	  && { echo "scan_shift_sim passed a broken chain"; exit 1; } \
	  || grep -q "^[0-9]* passed, [1-9][0-9]* failed" $(BUILD)/checks/cases/broken.log
	@echo "scan_shift_sim fails on tests/cases/scan_broken_chain.tcl, as it must"
	@rm -rf $(BUILD)/checks/cases/reset_root && mkdir -p $(BUILD)/checks/cases/reset_root
	@cp -r rtl design.json $(BUILD)/checks/cases/reset_root/
	@patch -s -p1 -d $(BUILD)/checks/cases/reset_root < tests/cases/reset_input_count.patch
	@$(PYTHON_EXE) scripts/reset_xcheck l2p_slice --root $(BUILD)/checks/cases/reset_root \
	  --work $(BUILD)/checks/cases/reset_xcheck > $(BUILD)/checks/cases/reset.log 2>&1 \
	  && { echo "reset_xcheck passed a flop without reset"; exit 1; } \
	  || grep -q "^[0-9]* passed, [1-9][0-9]* failed" $(BUILD)/checks/cases/reset.log
	@echo "reset_xcheck fails on tests/cases/reset_input_count.patch, as it must"
	@rm -rf $(BUILD)/checks/cases/bypass_root && mkdir -p $(BUILD)/checks/cases/bypass_root
	@cp -r rtl design.json $(BUILD)/checks/cases/bypass_root/
	@patch -s -p1 -d $(BUILD)/checks/cases/bypass_root < tests/cases/reset_test_bypass.patch
	@$(PYTHON_EXE) scripts/reset_xcheck l2p_top --root $(BUILD)/checks/cases/bypass_root \
	  --work $(BUILD)/checks/cases/reset_bypass > $(BUILD)/checks/cases/reset_bypass.log 2>&1 \
	  && { echo "reset_xcheck passed a reset synchronizer without its test_mode bypass"; exit 1; } \
	  || { grep -q "^FAIL l2p_top (RTL, test_mode 1) " $(BUILD)/checks/cases/reset_bypass.log && \
	       ! grep -q "^FAIL l2p_top (RTL, test_mode 0) " $(BUILD)/checks/cases/reset_bypass.log; }
	@echo "reset_xcheck fails on tests/cases/reset_test_bypass.patch with test_mode high only, as it must"
	@FLOW_HOME=$(FLOW_HOME) THREADS=$(THREADS) tests/cases/bench_case.sh $(BUILD)/checks/cases/bench \
	  tests/cases/bench_*.patch tests/cases/corners_*.patch tests/cases/bench_*.args > $(BUILD)/checks/cases/bench.log 2>&1 \
	  || { cat $(BUILD)/checks/cases/bench.log; exit 1; }
	@tail -1 $(BUILD)/checks/cases/bench.log

# ---- continuous integration ---------------------------------------------------------
# The bench, its mutants and the lock for both levels run beside the slice flow.
# Each part leaves a result file, and the closing line counts them.
CI_PHYSICAL := ci-flow check-floorplan check-cases early scan-shift-slice own-cases

ci-function-%:
	@mkdir -p $(BUILD)/ci
	@if signoff run signoff/$*.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/ci/$* \
	    > $(BUILD)/ci/function_$*.log 2>&1; \
	  then echo pass > $(BUILD)/ci/function_$*.result; else echo fail > $(BUILD)/ci/function_$*.result; fi
	@cat $(BUILD)/ci/function_$*.log

ci-step-%:
	@mkdir -p $(BUILD)/ci
	@if $(MAKE) --no-print-directory $*; then echo pass > $(BUILD)/ci/$*.result; \
	  else echo fail > $(BUILD)/ci/$*.result; fi

ci-physical:
	@for step in $(CI_PHYSICAL); do $(MAKE) --no-print-directory ci-step-$$step; done

ci:
	@rm -rf $(BUILD)/ci
	@$(MAKE) --no-print-directory -j4 ci-function-l2p_slice ci-function-l2p_top ci-physical ci-step-reset-xcheck
	@cd $(BUILD)/ci && for result in *.result; do echo "$$(cat $$result): $${result%.result}"; done
	@cd $(BUILD)/ci && echo "$$(grep -l pass *.result | wc -l) passed, $$(grep -l fail *.result | wc -l) failed"
	@! grep -q fail $(BUILD)/ci/*.result

# The back-end stages come first: the rules below name their variants.
include flow/backend.mk
include flow/backend_top.mk
include flow/handoff.mk

# Stand-in for sign-off's drc at the top on M4.W.3 (signoff/pending, a tool:
# row): each marker must lie inside a supply pin of one of the slices' SRAMs,
# which have no layout and which the top's run does not draw.
BLACKBOX_PINS = $(BUILD)/checks/blackbox_drc/slice_pins.txt
BLACKBOX_JUDGE = STEP=judge ODB=$(TOP_ROUTED)/6_final.odb PINS=$(BLACKBOX_PINS) RULE=M4.W.3 LAYER=M4

$(BLACKBOX_PINS): $(FINAL_DIR)/6_final.gds scripts/check_blackbox_drc.tcl
	@mkdir -p $(@D)
	STEP=pins ODB=$(FINAL_DIR)/6_final.odb OUT=$@ $(openroad_run) scripts/check_blackbox_drc.tcl > $(@D)/pins.log

blackbox-drc: $(BLACKBOX_PINS)
	$(BLACKBOX_JUDGE) MARKERS=$(BUILD)/signoff/l2p_top/drc/violations.txt $(openroad_run) scripts/check_blackbox_drc.tcl \
	  | grep -v "^\[\|^OpenROAD\|^Features\|^This program\|^license"; test $${PIPESTATUS[0]} -eq 0

# A marker off every SRAM must make it fail.
blackbox-cases: $(BLACKBOX_PINS)
	@if $(BLACKBOX_JUDGE) MARKERS=tests/cases/blackbox_drc_offrail.txt $(openroad_run) scripts/check_blackbox_drc.tcl \
	  > $(BUILD)/checks/blackbox_drc/offrail.log 2>&1; then echo "check_blackbox_drc passed a marker off every SRAM"; exit 1; fi
	@grep -q "^FAIL marker off every SRAM supply pin: M4.W.3 150.000" $(BUILD)/checks/blackbox_drc/offrail.log
	@echo "check_blackbox_drc fails on tests/cases/blackbox_drc_offrail.txt, as it must"


# ---- whole sign-off -------------------------------------------------------------------
# Every level from a clean checkout to GDS and views, the command on each level
# (the slice first, since the top's levels check reads its run), then the
# project's own scripts. Each step leaves a result file, so one failure hides
# none of the rest.
# The routed top that every check reads: the route variant, or the ECO variant
# once TOP_FINAL_DIR names it (flow/backend_top.mk).
TOP_ROUTED    = $(TOP_FINAL_DIR)

# SIGNOFF_FLAGS passes more options to both runs, such as --record.
SIGNOFF_FLAGS ?=

signoff-slice: views-slice
	signoff run signoff/l2p_slice.toml -j $(SIDE_THREADS) -D variant=$(notdir $(FINAL_DIR)) $(SIGNOFF_FLAGS)

# The release bars on the slice, in a folder of their own (a run empties its
# folder); the top's are not run while its drc row is pending.
release-slice: views-slice
	signoff run signoff/l2p_slice.toml --release -j $(SIDE_THREADS) -D variant=$(notdir $(FINAL_DIR)) \
	  --out $(BUILD)/signoff_release/l2p_slice

signoff-top: views-top
	signoff run signoff/l2p_top.toml -j $(TOP_SIGNOFF_THREADS) -D variant=$(notdir $(TOP_FINAL_DIR)) $(SIGNOFF_FLAGS)

scan-shift-routed: scan-shift-routed-slice scan-shift-routed-top

scan-shift-routed-slice: $(FINAL_DIR)/6_final.gds
	$(PYTHON_EXE) scripts/scan_shift_sim --netlist $(FINAL_DIR)/6_final.odb --chains $(FINAL_DIR)/scan_parity.txt \
	  --simulator verilator --work $(BUILD)/checks/scan_shift/l2p_slice_routed

scan-shift-routed-top: $(FINAL_DIR)/6_final.gds $(TOP_FINAL_DIR)/6_final.gds
	$(PYTHON_EXE) scripts/scan_shift_sim --netlist $(TOP_ROUTED)/6_final.odb --netlist $(FINAL_DIR)/6_final.odb \
	  --chains $(TOP_ROUTED)/scan_parity.txt --block l2p_slice=$(FINAL_DIR)/scan_parity.txt \
	  --simulator verilator --work $(BUILD)/checks/scan_shift/l2p_top_routed

# The steps run in lanes beside each other: the slice's flow beside the RTL's
# reset simulation; then the top's flow beside the slice's sign-off and routed
# scan simulation; then the top's sign-off beside the checks of the routed
# databases; then the checks of sign-off's results. A step starts once the
# steps that it waits for (after_) have ended; a step that needs another's
# result (needs_, a subset) is not run when that one failed, and counts as
# failed. A step runs as a make of its own at -j1, so no two steps build the
# same file. Each step's start and end go to times.txt.
SIGNOFF_DIR   := $(BUILD)/signoff_steps
SIGNOFF_STEPS := views-slice reset-xcheck signoff-slice scan-shift-routed-slice release-slice views-top signoff-top \
                 check-targets targets-cases check-scan-paths scan-shift-routed-top \
                 blackbox-drc blackbox-cases flat-timing flat-cases handoff handoff-cases
needs_signoff-slice           := views-slice
needs_scan-shift-routed-slice := views-slice
after_scan-shift-routed-slice := signoff-slice
needs_views-top               := views-slice
needs_signoff-top             := views-top signoff-slice
after_signoff-top             := release-slice
needs_release-slice           := views-slice
after_release-slice           := scan-shift-routed-slice
needs_check-targets           := views-top
needs_targets-cases           := views-top
after_targets-cases           := check-targets
needs_check-scan-paths        := views-top
after_check-scan-paths        := targets-cases
needs_scan-shift-routed-top   := views-top
after_scan-shift-routed-top   := check-scan-paths
needs_blackbox-drc            := signoff-top
needs_blackbox-cases          := views-slice
after_blackbox-cases          := blackbox-drc
needs_flat-timing             := signoff-top
needs_flat-cases              := signoff-top
after_flat-cases              := flat-timing
needs_handoff                 := signoff-top
needs_handoff-cases           := signoff-top
after_handoff-cases           := handoff
# `signoff run` exits 0 on SIGNOFF OPEN, so the summary reads each level's
# verdict line and fails unless every level is signed off.
SIGNOFF_LEVELS := --level signoff-slice=l2p_slice --level release-slice=l2p_slice --level signoff-top=l2p_top
step_result = $(addprefix $(SIGNOFF_DIR)/,$(addsuffix .result,$(1)))
$(foreach step,$(SIGNOFF_STEPS),$(eval $(call step_result,$(step)): $(call step_result,$(needs_$(step)) $(after_$(step)))))
$(foreach step,$(SIGNOFF_STEPS),$(eval $(call step_result,$(step)): NEEDS := $(call step_result,$(needs_$(step)))))

$(SIGNOFF_DIR)/%.result:
	@mkdir -p $(@D)
	@failed="$$(grep -L '^pass' /dev/null $(NEEDS) | grep -v '^/dev/null$$' | xargs -r -n1 basename | sed 's/\.result$$//' | tr '\n' ' ')"; \
	start=$$(date +%s); \
	if [ -n "$$failed" ]; then \
	  echo "fail (not run: $$failed)" > $@; \
	else \
	  echo "$* started $$(date -u +%H:%M)"; \
	  if $(MAKE) --no-print-directory -j1 $* > $(@D)/$*.log 2>&1; then echo pass > $@; else echo fail > $@; fi; \
	fi; \
	echo "$* $$(cat $@) $$(( $$(date +%s) - start )) s, ended $$(date -u +%H:%M)" | tee -a $(@D)/times.txt

signoff:
	@rm -rf $(SIGNOFF_DIR)
	@$(MAKE) --no-print-directory -j4 $(call step_result,$(SIGNOFF_STEPS))
	@$(PYTHON_EXE) scripts/signoff_summary $(SIGNOFF_DIR) $(SIGNOFF_STEPS) $(SIGNOFF_LEVELS)

.PHONY: blackbox-drc blackbox-cases reset-xcheck scan-shift-slice flat-timing flat-cases check-targets targets-cases cell-growth \
        check-scan-paths own-cases ci-physical \
        signoff signoff-slice signoff-top release-slice scan-shift-routed scan-shift-routed-slice scan-shift-routed-top
