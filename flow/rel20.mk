# Release 2.0: a new layout of the 1.1 function on the updated kit

# Each layout runs the stages of this Makefile again in a build folder of its own, from synthesis on the
# updated kit's Liberty, with its LEFs, wire RC and extraction rules and with the banned cells barred. The
# layout's variables reach every stage from the command line.
REL20_NUM_CORES := 8
REL20_KIT_VARS = TECH_LEF=$(KIT_TECH_LEF) SC_LEF=$(firstword $(KIT_CELL_LEFS)) \
    ADDITIONAL_LEFS='$(wordlist 2,3,$(KIT_CELL_LEFS)) $(MACRO_LEFS)' \
    LIB_FILES='$(call kit_corner_libs,SS)' SLOW_LIB_FILES='$(call kit_corner_libs,SS)' \
    FAST_LIB_FILES='$(call kit_corner_libs,FF)' LAYER_PARASITICS_FILE=$(abspath $(KIT_DIR))/setRC.tcl \
    RCX_RULES=$(KIT_RULES)
REL20_FLOW = NUM_CORES=$(REL20_NUM_CORES) SYNTH_LIB_DIR=$(abspath $(KIT_DIR))/lib SYNTH_BANNED=$(abspath $(KIT_DIR))/banned.txt \
    SYNTH_MORE=$(KIT_STAMP) FLOORPLAN_MORE=$(KIT_STAMP) $(REL20_KIT_VARS) \
    DONT_USE="$(DONT_USE) $(shell cat $(KIT_DIR)/banned.txt 2>/dev/null)"

# The baseline: the 1.1 RTL and the 1.0 clock structure and settings, laid out on the updated kit
BASE20_BUILD := build/base_2_0
BASE20_TARGET ?= route

.PHONY: base-2-0
base-2-0: $(REL11_RTL_DIR)/patched $(KIT_DIR)/banned.txt
	$(MAKE) --no-print-directory $(REL20_FLOW) BUILD=$(BASE20_BUILD) RTL_FILES='$(REL11_RTL_FILES)' $(BASE20_TARGET)

# Release 2.0: the 1.1 RTL with the 2.0 layout settings
REL20_BUILD := build/flow_2_0
REL20_RESULTS = $(abspath $(REL20_BUILD))/orfs/results/asap7/$(TOP)/base
REL20_CONFIG := flow/config_2_0.mk
REL20_TARGET ?= finish
REL20_PLACE_MORE = flow/place_stitch_2_0.tcl flow/gate_clone.tcl flow/gate_gather.tcl flow/place_check_2_0.tcl flow/spare_cells.tcl
REL20_CTS_MORE = flow/cts_prepare_2_0.tcl flow/gate_gather.tcl flow/cts_finish_2_0.tcl flow/flop_vt.tcl flow/clock_balance.tcl flow/gate_early.tcl
REL20_GRT_MORE = flow/grt_prepare_2_0.tcl

.PHONY: flow-2-0
flow-2-0: $(REL11_RTL_DIR)/patched $(KIT_DIR)/banned.txt
	$(MAKE) --no-print-directory $(REL20_FLOW) BUILD=$(REL20_BUILD) FLOW_CONFIG=$(REL20_CONFIG) RTL_FILES='$(REL11_RTL_FILES)' \
	    FLOORPLAN_MORE='$(KIT_STAMP) flow/config.mk' PLACE_MORE='$(REL20_PLACE_MORE)' CTS_MORE='$(REL20_CTS_MORE)' GRT_MORE='$(REL20_GRT_MORE)' $(REL20_TARGET)

# A sample of the hold paths that hold repair padded after the tree, with their clock paths expanded
HOLD_PATHS_STEP ?= 500
.PHONY: hold-paths
hold-paths:
	$(ORFS) run RUN_SCRIPT=$(abspath flow/report_hold_paths.tcl) RUN_LOG_NAME_STEM=4_hold_paths HOLD_PATHS_DB=4_cts.odb \
	    HOLD_PATHS_STEP=$(HOLD_PATHS_STEP)

# Hold cells by destination and master, after the tree and on the routed database (scripts/hold_cells.py)
HOLD_CELL_LIBS = $(call kit_corner_libs,TT)
.PHONY: hold-cells
hold-cells: $(RESULTS)/6_final.gds
	$(ORFS) run RUN_SCRIPT=$(abspath flow/write_netlist.tcl) RUN_LOG_NAME_STEM=4_cts_netlist NETLIST_DB=4_cts.odb \
	    NETLIST_OUT=$(RESULTS)/4_cts.v
	python3 scripts/hold_cells.py --netlist $(RESULTS)/4_cts.v --liberty $(HOLD_CELL_LIBS) --out $(BUILD)/hold_cells/cts.txt
	python3 scripts/hold_cells.py --netlist $(RESULTS)/6_final.v --liberty $(HOLD_CELL_LIBS) \
	    $(if $(HOLD_CELL_POWER),--power $(HOLD_CELL_POWER)) --out $(BUILD)/hold_cells/final.txt

# Hold slack before repair by endpoint, and its table by class (scripts/hold_slack_table.py)
.PHONY: hold-slack
hold-slack:
	$(ORFS) run RUN_SCRIPT=$(abspath flow/report_hold_slack.tcl) RUN_LOG_NAME_STEM=4_hold_slack HOLD_PATHS_DB=4_cts.odb \
	    HOLD_SLACK_OUT=$(abspath $(BUILD))/hold_slack.tsv
	python3 scripts/hold_slack_table.py $(BUILD)/hold_slack.tsv
