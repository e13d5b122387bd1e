# ============================================================================
# handoff.mk : hand-off views of both levels, each read back
# ============================================================================
# Included by the project Makefile after backend.mk and backend_top.mk.

HANDOFF         ?= $(BUILD)/handoff
HANDOFF_WORK     = $(HANDOFF)/work
HANDOFF_THREADS ?= 2
HANDOFF_TECH_LEF = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
handoff_run      = openroad -exit -no_init -no_splash -threads $(HANDOFF_THREADS)

SLICE_FINAL_ODB  = $(FINAL_DIR)/6_final.odb
# The top's final database is its last variant, as for its views
TOP_FINAL_ODB    = $(or $(TOP_FINAL_DIR),$(TOP_ROUTED))/6_final.odb
SLICE_HANDOFF    = $(HANDOFF)/l2p_slice
TOP_HANDOFF      = $(HANDOFF)/l2p_top

# ---- views of the routed levels ---------------------------------------------------
# The layout, abstract, timing models, netlist and parasitics are those that
# the views targets write for the top's use, copied as they are.
VIEW_FILES       = .gds .lef _SS.lib _TT.lib _FF.lib .v .spef

$(addprefix $(SLICE_HANDOFF)/l2p_slice,$(VIEW_FILES)): $(SLICE_HANDOFF)/%: $(VIEWS)/l2p_slice.lef
	@mkdir -p $(@D)
	cp -p $(VIEWS)/$* $@

$(addprefix $(TOP_HANDOFF)/l2p_top,$(VIEW_FILES)): $(TOP_HANDOFF)/%: $(TOP_VIEWS)/l2p_top.lef
	@mkdir -p $(@D)
	cp -p $(TOP_VIEWS)/$* $@

# ---- constraints as the timer holds them ---------------------------------------------
# The project's SDC is read through the sign-off library against the routed
# database and its parasitics, with all three corners loaded, so that each
# reference register is the one nearest the mean arrival at every corner.
# write_sdc then gives plain constraints with the budgets resolved.
# $(1) level, $(2) database, $(3) parasitics, $(4) project SDC, $(5) output,
# $(6) libraries of corner SS (TT and FF by name), $(7) more settings
define write_handoff_sdc
	@mkdir -p $(dir $(5)) $(HANDOFF_WORK)/$(1)
	$(7) STEP=sdc CORNERS="SS TT FF" ODB=$(2) SPEF=$(3) SDC=$(4) OUT=$(5) \
	  LIBS_SS="$(call $(6),SS)" LIBS_TT="$(call $(6),TT)" LIBS_FF="$(call $(6),FF)" \
	  $(handoff_run) scripts/handoff_check.tcl > $(HANDOFF_WORK)/$(1)/$(notdir $(5)).log 2>&1 \
	  || { tail -5 $(HANDOFF_WORK)/$(1)/$(notdir $(5)).log; exit 1; }
	@grep "^handoff slack" $(HANDOFF_WORK)/$(1)/$(notdir $(5)).log
endef

# ---- the kit's clock gate, as OpenSTA needs it ----------------------------------------
# Every session here reads the kit's SEQ Liberty through a run-time copy whose
# ICG cells keep their CLK to GCLK fall arc without its condition on ENA and
# SE (flow/lib/icg_liberty.sh): with the condition, OpenSTA leaves every
# register behind a clock gate untimed in shift mode, where scan_en holds SE
# at 1, and the shift SDC then read 7 to 19 ps more hold slack than sign-off.
HANDOFF_LIBERTY = $(HANDOFF_WORK)/liberty
handoff_icg     = $(patsubst $(PLATFORM_LIBS)/asap7sc7p5t_SEQ_%,$(HANDOFF_LIBERTY)/asap7sc7p5t_SEQ_%,$(1))
handoff_kit_slice_libs = $(call handoff_icg,$(call slice_libs,$(1)))
handoff_kit_top_libs   = $(call handoff_icg,$(call top_libs,$(1)))
HANDOFF_ICG_LIBS = $(sort $(foreach corner,SS TT FF,$(filter $(HANDOFF_LIBERTY)/%,$(call handoff_kit_top_libs,$(corner)))))

$(HANDOFF_LIBERTY)/%.lib: $(PLATFORM_LIBS)/%.lib flow/lib/icg_liberty.sh
	flow/lib/icg_liberty.sh $< $@

handoff_slice_libs = $(call handoff_kit_slice_libs,$(1))
handoff_top_libs   = $(call handoff_kit_top_libs,$(1)) $(VIEWS)/l2p_slice_$(1).lib

$(SLICE_HANDOFF)/l2p_slice.%.sdc: constraints/l2p_slice.%.sdc $(SLICE_BUDGETS) $(SLICE_FINAL_ODB) \
                                  $(VIEWS)/l2p_slice.lef scripts/handoff_check.tcl $(HANDOFF_ICG_LIBS)
	$(call write_handoff_sdc,l2p_slice,$(SLICE_FINAL_ODB),$(VIEWS)/l2p_slice.spef,$<,$@,handoff_slice_libs)

# Budgets version 1, for an integrator who still plans with it
$(SLICE_HANDOFF)/l2p_slice.func.budgets1.sdc: constraints/l2p_slice.func.sdc $(SLICE_BUDGETS) $(SLICE_FINAL_ODB) \
                                              $(VIEWS)/l2p_slice.lef scripts/handoff_check.tcl $(HANDOFF_ICG_LIBS)
	$(call write_handoff_sdc,l2p_slice,$(SLICE_FINAL_ODB),$(VIEWS)/l2p_slice.spef,$<,$@,handoff_slice_libs,L2P_BUDGETS=1)

$(TOP_HANDOFF)/l2p_top.%.sdc: constraints/l2p_top.%.sdc $(TOP_FINAL_ODB) $(TOP_VIEWS)/l2p_top.lef \
                              $(VIEWS)/l2p_slice.lef scripts/handoff_check.tcl $(HANDOFF_ICG_LIBS)
	$(call write_handoff_sdc,l2p_top,$(TOP_FINAL_ODB),$(TOP_VIEWS)/l2p_top.spef,$<,$@,handoff_top_libs)

# ---- manifests --------------------------------------------------------------------------
SLICE_HANDOFF_FILES = $(addprefix $(SLICE_HANDOFF)/l2p_slice,$(VIEW_FILES) .func.sdc .shift.sdc .func.budgets1.sdc)
TOP_HANDOFF_FILES   = $(addprefix $(TOP_HANDOFF)/l2p_top,$(VIEW_FILES) .func.sdc .shift.sdc)

# $(1) folder, $(2) files
define write_manifest
	@cd $(1) && { printf 'file\tsize\tsha256\n'; \
	  for file in $(notdir $(2)); do printf '%s\t%s\t%s\n' $$file $$(stat -c %s $$file) $$(sha256sum $$file | cut -d' ' -f1); done; \
	} > manifest.tsv
	@echo "$(1)/manifest.tsv: $(words $(2)) files"
endef

$(SLICE_HANDOFF)/manifest.tsv: $(SLICE_HANDOFF_FILES)
	$(call write_manifest,$(SLICE_HANDOFF),$^)

$(TOP_HANDOFF)/manifest.tsv: $(TOP_HANDOFF_FILES)
	$(call write_manifest,$(TOP_HANDOFF),$^)

# ---- read-back ------------------------------------------------------------------------------
# Each level's views are read back and timed against sign-off's last report;
# the top reads the slice's hand-off timing models and layout.
HANDOFF_CHECK_ENV = TECH_LEF=$(HANDOFF_TECH_LEF) LIBS_SS="$(call $(1),SS)" LIBS_TT="$(call $(1),TT)" LIBS_FF="$(call $(1),FF)"

handoff: $(SLICE_HANDOFF)/manifest.tsv $(TOP_HANDOFF)/manifest.tsv $(HANDOFF_ICG_LIBS)
	@status=0; \
	$(call HANDOFF_CHECK_ENV,handoff_kit_slice_libs) $(PYTHON_EXE) scripts/handoff_check $(SLICE_HANDOFF) \
	  --threads $(HANDOFF_THREADS) --report $(BUILD)/signoff/l2p_slice/report.json \
	  $(foreach source,$(SLICE_FINAL_ODB) constraints/l2p_slice.func.sdc constraints/l2p_slice.shift.sdc,--source $(patsubst $(PROJECT)/%,%,$(source))) \
	  || status=1; \
	$(call HANDOFF_CHECK_ENV,handoff_kit_top_libs) BLOCKS=$(SLICE_HANDOFF) $(PYTHON_EXE) scripts/handoff_check $(TOP_HANDOFF) \
	  --threads $(HANDOFF_THREADS) --report $(BUILD)/signoff/l2p_top/report.json \
	  $(foreach source,$(TOP_FINAL_ODB) constraints/l2p_top.func.sdc constraints/l2p_top.shift.sdc \
	    $(addprefix $(VIEWS)/l2p_slice,.gds .lef _SS.lib _TT.lib _FF.lib),--source $(patsubst $(PROJECT)/%,%,$(source))) \
	  || status=1; \
	exit $$status

# Each damaged view in tests/cases must fail its read-back.
# $(1) level, $(2) libraries, $(3) blocks
define handoff_cases
	@set -o pipefail; for case in $$(grep -l "^# level: $(1)$$" tests/cases/handoff_*.sh); do \
	  $(call HANDOFF_CHECK_ENV,$(2)) BLOCKS="$(3)" $(PYTHON_EXE) scripts/handoff_check $(HANDOFF)/$(1) --case $$case \
	    --threads $(HANDOFF_THREADS) --report $(BUILD)/signoff/$(1)/report.json | grep "^FAIL\|as it must" || exit 1; \
	done
endef

# The Liberty copy must refuse a SEQ Liberty whose clock gates have no such
# condition, here one that it has already corrected.
handoff-cases: $(SLICE_HANDOFF)/manifest.tsv $(TOP_HANDOFF)/manifest.tsv $(HANDOFF_ICG_LIBS)
	@! flow/lib/icg_liberty.sh $(firstword $(HANDOFF_ICG_LIBS)) $(HANDOFF_WORK)/cases/icg_twice.lib \
	  || { echo "icg_liberty.sh took a Liberty without the condition"; exit 1; }
	@echo "icg_liberty.sh refused a Liberty without the condition, as it must"
	$(call handoff_cases,l2p_slice,handoff_kit_slice_libs,)
	$(call handoff_cases,l2p_top,handoff_kit_top_libs,$(SLICE_HANDOFF))

.PHONY: handoff handoff-cases
