# Release 1.1: the RTL patch and the functional ECO on the 1.0 ECO database

# The 1.1 RTL is a copy of rtl/ with the patches of eco/ applied. rtl/ stays the 1.0 RTL, from which both
# 1.0 databases are rebuilt.
REL11_PATCHES := eco/icmpv6_checksum.patch
REL11_RTL_DIR := build/rtl_1_1
RTL_FILES_1_0 := $(RTL_FILES)
REL11_RTL_FILES := $(addprefix $(REL11_RTL_DIR)/,$(RTL_FILES_1_0))
REL11_SYNTH_DIR := $(BUILD)/synth_1_1

RTL_1_1_INPUTS = $(RTL_FILES_1_0) $(REL11_PATCHES)
SYNTH_1_1_INPUTS = $(STAMPS)/rtl_1_1.sha $(SYNTH_SDC) tools/synth.tcl

.PHONY: rtl-1-1 synth-1-1 equiv-1-1
rtl-1-1: $(REL11_RTL_DIR)/patched

# Copy the RTL and apply each patch
$(REL11_RTL_DIR)/patched: $(STAMPS)/rtl_1_1.sha
	rm -rf $(REL11_RTL_DIR) && mkdir -p $(REL11_RTL_DIR)
	cp --parents $(RTL_FILES_1_0) $(REL11_RTL_DIR)
	for patch in $(REL11_PATCHES); do patch -d $(REL11_RTL_DIR) -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	touch $@

# Synthesis of the 1.1 RTL with the script and settings of 1.0. The overrides are private, so that the 1.0
# stages that a target here depends on never see them.
synth-1-1: $(REL11_SYNTH_DIR)/$(TOP).v

$(REL11_SYNTH_DIR)/$(TOP).v: private SYNTH_DIR := $(REL11_SYNTH_DIR)
$(REL11_SYNTH_DIR)/$(TOP).v: private RTL_FILES := $(REL11_RTL_FILES)
$(REL11_SYNTH_DIR)/$(TOP).v: $(STAMPS)/synth_1_1.sha
	$(synth_run)

$(STAMPS)/synth_1_1.sha: $(REL11_RTL_DIR)/patched

# The 1.1 netlist against the 1.1 RTL
equiv-1-1: private SYNTH_DIR := $(REL11_SYNTH_DIR)
equiv-1-1: private RTL_FILES := $(REL11_RTL_FILES)
equiv-1-1: $(REL11_SYNTH_DIR)/$(TOP).v
	$(call equiv_run,synth_1_1,$(REL11_SYNTH_DIR)/$(TOP).v)

# The patch: registers whose next state changes, then their new cones, cut where a net of the 1.0 ECO
# database carries the same function, and that database's netlist with the patch, which is held against the
# 1.1 netlist register by register
REL11_PATCH_DIR := $(BUILD)/patch_1_1
REL11_PATCH_LIBS := $(foreach kind,SEQ_LVT_SS_nldm_220123.lib INVBUF_LVT_SS_nldm_220122.lib.gz AO_LVT_SS_nldm_211120.lib.gz \
    OA_LVT_SS_nldm_211120.lib.gz SIMPLE_LVT_SS_nldm_211120.lib.gz,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(kind)) $(MACRO_LIBS)
PATCH_1_1_INPUTS = $(SYNTH_DIR)/$(TOP).v $(REL11_SYNTH_DIR)/$(TOP).v $(ECO_DIR)/$(TOP).v scripts/func_eco_patch.py \
    scripts/verilog_netlist.py tools/changed_registers.py tools/patch_check.py tools/equiv_prepare.py

.PHONY: patch-1-1
patch-1-1: $(REL11_PATCH_DIR)/patch.tcl

$(STAMPS)/patch_1_1.sha: $(SYNTH_DIR)/$(TOP).v $(REL11_SYNTH_DIR)/$(TOP).v $(ECO_FINAL)

# Every database net that the patch takes is proved equal to the new one over its whole support, so the first
# round should pass. Should the patched netlist still differ, the witnesses of that difference join the
# patterns and the patch is made again.
REL11_PATCH_ROUNDS := 6
$(REL11_PATCH_DIR)/patch.tcl: $(STAMPS)/patch_1_1.sha
	rm -rf $(REL11_PATCH_DIR) && mkdir -p $(REL11_PATCH_DIR)
	$(call changed_registers_run,$(SYNTH_DIR)/$(TOP).v,$(REL11_SYNTH_DIR)/$(TOP).v,$(REL11_PATCH_DIR))
	witnesses=""; \
	for round in $$(seq 1 $(REL11_PATCH_ROUNDS)); do \
	    echo "patch: round $$round"; \
	    python3 scripts/func_eco_patch.py --new $(REL11_SYNTH_DIR)/$(TOP).v --database $(ECO_DIR)/$(TOP).v \
	        --changed $(REL11_PATCH_DIR)/changed.txt --witness $$witnesses --liberty $(REL11_PATCH_LIBS) \
	        --tcl $(REL11_PATCH_DIR)/patch.tcl.new --netlist $(REL11_PATCH_DIR)/patched.v \
	        --record $(REL11_PATCH_DIR)/record.txt || exit 1; \
	    $(call patch_check_run,$(REL11_SYNTH_DIR)/$(TOP).v,$(REL11_PATCH_DIR)/patched.v,$(REL11_PATCH_DIR)/check_$$round); \
	    status=$$?; \
	    if [ $$status = 0 ]; then echo "patch_rounds $$round" >> $(REL11_PATCH_DIR)/record.txt; mv $@.new $@; exit 0; fi; \
	    [ $$status = 1 ] || exit 1; \
	    witnesses="$$witnesses $(REL11_PATCH_DIR)/check_$$round/report.json"; \
	done; \
	echo "patch: the patched netlist still differs after $(REL11_PATCH_ROUNDS) rounds"; exit 1

# The functional ECO runs as a flow variant of its own, starting from the 1.0 ECO database on the updated kit.
# Its results are copied into build/eco_1_1 under the design's name.
REL11_VARIANT := eco_1_1
REL11_DIR := build/$(REL11_VARIANT)
REL11_RESULTS := $(ORFS_WORK)/results/asap7/$(TOP)/$(REL11_VARIANT)
REL11_REPORTS := $(ORFS_WORK)/reports/asap7/$(TOP)/$(REL11_VARIANT)
REL11_FINAL := $(REL11_DIR)/$(TOP).gds

# Setup is repaired 30 ps inside the limit. The new cones' first wires are estimated from placement, and with
# 10 ps their paths came out 25 ps positive after routing, against 40 ps before the ECO.
FUNC_ECO_SETUP_MARGIN := 30

# Hold is repaired 5 ps inside the limit, 1 ps more than in the kit update ECO, so that the rerouted nets'
# neighbours keep at least the ECO database's hold slack at FF (+4.5 ps)
FUNC_ECO_HOLD_MARGIN := 5

# Transitions are repaired 3% inside the limit (above 145.5 ps), so that the new hold buffers' loads keep the
# ECO database's transition margin at SS
FUNC_ECO_SLEW_MARGIN := 3

ORFS_REL11 = $(ORFS) FLOW_VARIANT=$(REL11_VARIANT) KIT_DIR=$(abspath $(KIT_DIR)) FUNC_ECO_SETUP_MARGIN=$(FUNC_ECO_SETUP_MARGIN) \
    FUNC_ECO_HOLD_MARGIN=$(FUNC_ECO_HOLD_MARGIN) FUNC_ECO_SLEW_MARGIN=$(FUNC_ECO_SLEW_MARGIN) \
    FUNC_ECO_PATCH=$(abspath $(REL11_PATCH_DIR))/patch.tcl \
    SLOW_LIB_FILES='$(call kit_corner_libs,SS)' FAST_LIB_FILES='$(call kit_corner_libs,FF)' \
    LAYER_PARASITICS_FILE=$(abspath $(KIT_DIR))/setRC.tcl RCX_RULES=$(KIT_RULES)

ECO_1_1_INPUTS = $(STAMPS)/patch_1_1.sha $(REL11_PATCH_DIR)/patch.tcl flow/func_eco.mk flow/func_eco.tcl flow/kit_classes.tcl \
    flow/kit_eco_record.tcl flow/extract.tcl scripts/func_eco_table.py
ECO_RECORD_1_0 := $(ECO_RECORD)
$(STAMPS)/eco_1_1.sha: $(REL11_PATCH_DIR)/patch.tcl

.PHONY: eco-1-1
eco-1-1: $(REL11_FINAL)

# Patch, sweep, place, repair, reroute and finish, then time the result at each corner
$(REL11_FINAL): private ECO_RECORD := $(REL11_DIR)/record
$(REL11_FINAL): $(STAMPS)/eco_1_1.sha
	rm -rf $(REL11_RESULTS) $(REL11_REPORTS) $(REL11_DIR)
	mkdir -p $(REL11_RESULTS) $(REL11_DIR)/record
	cp $(ECO_DIR)/$(TOP).odb $(REL11_RESULTS)/6_0_start.odb
	cp $(ECO_DIR)/$(TOP).sdc $(REL11_RESULTS)/6_0_start.sdc
	cp $(ECO_DIR)/$(TOP).sdc $(REL11_RESULTS)/5_route.sdc
	$(call eco_extract,$(ECO_DIR)/$(TOP).def,$(REL11_RESULTS)/6_0_start.spef,$(KIT_TECH_LEF),$(KIT_CELL_LEFS))
	$(ORFS_REL11) run RUN_SCRIPT=$(abspath flow/func_eco.tcl) RUN_LOG_NAME_STEM=6_0_func_eco
	$(ORFS_REL11) do-6_final.sdc do-6_report do-gds
	$(call eco_extract,$(REL11_RESULTS)/6_final.def,$(REL11_RESULTS)/6_2_after.spef,$(KIT_TECH_LEF),$(KIT_CELL_LEFS))
	$(call eco_record,$(REL11_RESULTS)/6_final.odb,$(REL11_RESULTS)/6_2_after.spef,kit,after)
	cp $(REL11_REPORTS)/6_0_func_eco_changes.txt $(REL11_DIR)/record/changes.txt
	cp $(REL11_PATCH_DIR)/changed.txt $(REL11_PATCH_DIR)/record.txt $(REL11_DIR)/record/
	for ext in odb def v sdc spef; do cp $(REL11_RESULTS)/6_final.$$ext $(REL11_DIR)/$(TOP).$$ext; done
	python3 scripts/func_eco_table.py --before $(ECO_RECORD_1_0) --after $(REL11_DIR)/record
	cp $(REL11_RESULTS)/6_final.gds $(REL11_FINAL)
