# Release 3.0 layout

# Release 3.0 is the 2.1 function at 1.2 GHz, a new layout on the updated kit with the pins of the earlier
# releases. Each trial runs the stages of this Makefile again in a build folder of its own, from synthesis, with the
# updated kit as for release 2.0 (flow/rel20.mk) and the functional constraints of the 833 ps period.
REL30_BUILD ?= build/flow_3_0
REL30_RESULTS = $(abspath $(REL30_BUILD))/orfs/results/asap7/$(TOP)/base
REL30_CONFIG ?= flow/config_3_0.mk
REL30_SDC := constraints/func_3_0.sdc
REL30_SYNTH_SDC := $(REL30_SDC) constraints/synthesis_3_0.sdc
REL30_TARGET ?= finish
REL30_RTL_FILES = $(REL21_RTL_FILES)
REL30_PLACE_MORE = $(REL20_PLACE_MORE)
REL30_CTS_MORE = $(REL20_CTS_MORE)
REL30_GRT_MORE = $(REL20_GRT_MORE)

.PHONY: flow-3-0
flow-3-0: $(REL21_RTL_DIR)/patched $(KIT_DIR)/banned.txt
	$(MAKE) --no-print-directory $(REL20_FLOW) BUILD=$(REL30_BUILD) FLOW_CONFIG=$(REL30_CONFIG) RTL_FILES='$(REL30_RTL_FILES)' \
	    FUNC_SDC=$(REL30_SDC) SYNTH_SDC='$(REL30_SYNTH_SDC)' \
	    FLOORPLAN_MORE='$(KIT_STAMP) flow/config.mk flow/config_2_0.mk' PLACE_MORE='$(REL30_PLACE_MORE)' \
	    CTS_MORE='$(REL30_CTS_MORE)' GRT_MORE='$(REL30_GRT_MORE)' $(REL30_TARGET)

# Setup slack by pipeline stage at the slow corner (flow/report_stages.tcl, scripts/stage_table.py): STAGES_DB
# names the stage's database, and after the tree the clocks are propagated
STAGES_DB ?= 3_place.odb
STAGES_CLOCKS = $(if $(filter 3_%,$(STAGES_DB)),ideal,propagated)
STAGES_SDC = $(if $(filter 3_%,$(STAGES_DB)),3_place.sdc,4_cts.sdc)
STAGES_DIR = $(abspath $(BUILD))/stages
.PHONY: stage-report
stage-report:
	mkdir -p $(STAGES_DIR)
	$(ORFS) run RUN_SCRIPT=$(abspath flow/report_stages.tcl) RUN_LOG_NAME_STEM=stages_$(basename $(STAGES_DB)) \
	    STAGES_DB=$(STAGES_DB) STAGES_SDC=$(STAGES_SDC) STAGES_CLOCKS=$(STAGES_CLOCKS) STAGES_OUT=$(STAGES_DIR)/$(basename $(STAGES_DB)).tsv
	python3 scripts/stage_table.py $(STAGES_DIR)/$(basename $(STAGES_DB)).tsv | tee $(STAGES_DIR)/$(basename $(STAGES_DB)).txt

# The 3.0 netlist against the 2.1 netlist register by register, with the clock gates as registers. The 3.0 RTL
# is the 2.1 RTL, so every register keeps its meaning and none may differ (tools/patch_check.py).
.PHONY: compare-3-0
compare-3-0: $(REL21_RTL_DIR)/patched $(KIT_DIR)/banned.txt
	$(MAKE) --no-print-directory synth-2-1
	$(MAKE) --no-print-directory flow-3-0 REL30_TARGET=synth
	$(call patch_check_run,$(REL21_SYNTH),$(REL30_BUILD)/synth/$(TOP).v,$(BUILD)/compare_3_0)

# Release 3.0 in CI: the 2.1 bench runs on the 3.0 RTL at 833 ps, the flow through placement with its own checks,
# equivalence of the synthesized netlist with the RTL and with the 2.1 netlist (and that comparison's failing
# case), of the placed netlist with the synthesized one, the floorplan and scan check and the early sign-off run
# on the placed design
.PHONY: ci-3-0
ci-3-0: $(REL21_RTL_DIR)/patched $(KIT_DIR)/banned.txt
	signoff run $(REL30_SIGNOFF_CONFIG) --only design,bench -j $(NUM_CORES) --out $(BUILD)/signoff_function_3_0
	$(MAKE) flow-3-0 REL30_TARGET="place equiv-synth equiv-place-synth"
	$(MAKE) compare-3-0-bad
	python3 scripts/check_floorplan.py --def $(REL30_RESULTS)/3_place.def --config $(FLOW_CONFIG)
	signoff run $(REL30_SIGNOFF_CONFIG) --early $(REL30_RESULTS)/3_place.def --out $(REL30_BUILD)/signoff_early

# The same comparison on a 3.0 netlist with one register's data input tied low must find that register
.PHONY: compare-3-0-bad
compare-3-0-bad: compare-3-0
	python3 scripts/plant_fault.py --netlist $(REL30_BUILD)/synth/$(TOP).v --case tests/cases/register_tied.json \
	    --out $(BUILD)/compare_3_0_bad/$(TOP).v
	status=0; $(call patch_check_run,$(REL21_SYNTH),$(BUILD)/compare_3_0_bad/$(TOP).v,$(BUILD)/compare_3_0_bad/check) || status=$$?; \
	    test $$status = 1 || { echo "compare-3-0-bad: the tied register was not found (exit $$status)"; exit 1; }; \
	    echo "compare-3-0-bad: the tied register differs, as it must"
