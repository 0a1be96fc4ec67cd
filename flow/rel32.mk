# Release 3.2: the 3.1 function with the table-write mend, a new layout in the L at 1.2 GHz

# The 3.2 RTL is the 3.1 RTL with eco/table_write.patch applied, in a folder of its own
REL32_PATCHES := $(REL31_PATCHES) eco/table_write.patch
REL32_RTL_DIR := build/rtl_3_2
REL32_RTL_FILES := $(addprefix $(REL32_RTL_DIR)/,$(RTL_FILES_1_0))
RTL_3_2_INPUTS = $(RTL_FILES_1_0) $(REL32_PATCHES)

.PHONY: rtl-3-2
rtl-3-2: $(REL32_RTL_DIR)/patched

$(REL32_RTL_DIR)/patched: $(STAMPS)/rtl_3_2.sha
	rm -rf $(REL32_RTL_DIR) && mkdir -p $(REL32_RTL_DIR)
	cp --parents $(RTL_FILES_1_0) $(REL32_RTL_DIR)
	for patch in $(REL32_PATCHES); do patch -d $(REL32_RTL_DIR) -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	touch $@

# The layout runs the stages of release 3.0 (flow/rel30.mk) on the 3.2 RTL, in a build folder of its own, with the
# pins of the earlier releases and the 3.0 settings but for hold repair (flow/config_3_2.mk)
REL32_BUILD ?= build/flow_3_2
REL32_RESULTS = $(abspath $(REL32_BUILD))/orfs/results/asap7/$(TOP)/base
REL32_CONFIG ?= flow/config_3_2.mk
REL32_TARGET ?= finish
REL32_NUM_CORES := 8
REL32_SIGNOFF_CONFIG := signoff/$(TOP)_3_2.toml

.PHONY: flow-3-2
flow-3-2: $(REL32_RTL_DIR)/patched $(KIT_DIR)/banned.txt
	$(MAKE) --no-print-directory $(REL20_FLOW) NUM_CORES=$(REL32_NUM_CORES) BUILD=$(REL32_BUILD) FLOW_CONFIG=$(REL32_CONFIG) \
	    RTL_FILES='$(REL32_RTL_FILES)' FUNC_SDC=$(REL30_SDC) SYNTH_SDC='$(REL30_SYNTH_SDC)' \
	    FLOORPLAN_MORE='$(KIT_STAMP) flow/config.mk flow/config_2_0.mk flow/config_3_0.mk' PLACE_MORE='$(REL30_PLACE_MORE)' \
	    CTS_MORE='$(REL30_CTS_MORE)' GRT_MORE='$(REL30_GRT_MORE)' $(REL32_TARGET)

# Hold cells of the 3.2 database against the specification's 2,000, with the failing limit one below the count, as
# for 4.0 (flow/rel40.mk)
.PHONY: hold-cells-3-2
hold-cells-3-2:
	$(MAKE) --no-print-directory hold-cells-4-0 REL40_BUILD=$(REL32_BUILD)

# Release 3.2 in CI: its bench with coverage and mutants by the sign-off command, the flow through placement with its
# own checks, equivalence of the synthesized netlist with the RTL and of the placed netlist with the synthesized
# one, the floorplan and scan check, and the early sign-off run on the placed design. The table-write tests at both
# pool sizes and their failure on the 3.1 RTL take four bench builds of about five minutes each, so they run in make
# signoff and not here.
.PHONY: ci-3-2
ci-3-2: $(REL31_RTL_DIR)/patched $(REL32_RTL_DIR)/patched $(KIT_DIR)/banned.txt
	$(MAKE) --no-print-directory tb-3-2
	signoff run $(REL32_SIGNOFF_CONFIG) --only $(SIGNOFF_FUNCTION_CHECKS) -j $(NUM_CORES) --out $(BUILD)/signoff_function_3_2
	$(MAKE) flow-3-2 REL32_TARGET="place equiv-synth equiv-place-synth"
	python3 scripts/check_floorplan.py --def $(REL32_RESULTS)/3_place.def --config $(REL32_CONFIG)
	signoff run $(REL32_SIGNOFF_CONFIG) --early $(REL32_RESULTS)/3_place.def --out $(REL32_BUILD)/signoff_early

# Picture of the 3.2 database for the documents, cells shaded by unit
.PHONY: doc-picture-3-2
doc-picture-3-2:
	$(MAKE) --no-print-directory doc-picture PICTURE_DEF=$(REL32_RESULTS)/6_final.def PICTURE_PNG=doc/layout_3_2.png
