# Kit update ECO on the frozen database

# The ECO runs as a flow variant of its own, starting from the frozen final database. Its results are
# copied into build/eco under the design's name.
ECO_VARIANT ?= eco
ECO_DIR := build/$(ECO_VARIANT)
ECO_RESULTS := $(ORFS_WORK)/results/asap7/$(TOP)/$(ECO_VARIANT)
ECO_REPORTS := $(ORFS_WORK)/reports/asap7/$(TOP)/$(ECO_VARIANT)
ECO_RECORD := $(ECO_DIR)/record
ECO_FINAL := $(ECO_DIR)/$(TOP).gds

# Setup is repaired 10 ps inside the limit, for what rerouting the touched nets costs.
# Hold keeps the frozen flow's ECO margin.
KIT_ECO_SETUP_MARGIN := 10

# Inverter pairs that hold a banned cell are removed rather than swapped, which leaves fewer cells to move.
# Set it to 0 to measure what that saves.
KIT_ECO_PAIRS ?= 1

# A banned inverter whose only load is a buffer is folded into it (the buffer becomes an inverter), which
# removes it instead of swapping it. Set it to 0 to measure what that saves.
KIT_ECO_FOLD ?= 1

# Libraries of one corner: the installed views for the frozen database, the derived ones for the ECO
corner_libs = $(foreach vt,LVT RVT SLVT,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
    $(foreach kind,INVBUF_$(vt)_$(1)_nldm_220122 AO_$(vt)_$(1)_nldm_211120 OA_$(vt)_$(1)_nldm_211120 SIMPLE_$(vt)_$(1)_nldm_211120,\
    $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(kind).lib.gz)) $(MACRO_LIBS)
kit_corner_libs = $(sort $(wildcard $(abspath $(KIT_DIR))/lib/*_$(1)_nldm_*.lib)) $(MACRO_LIBS)
KIT_TECH_LEF = $(abspath $(KIT_DIR))/lef/asap7_tech_1x_201209.lef
KIT_CELL_LEFS = $(foreach vt,L R SL,$(abspath $(KIT_DIR))/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
KIT_RULES = $(abspath $(KIT_DIR))/rcx_patterns.rules

ORFS_ECO = $(ORFS) FLOW_VARIANT=$(ECO_VARIANT) KIT_DIR=$(abspath $(KIT_DIR)) KIT_ECO_SETUP_MARGIN=$(KIT_ECO_SETUP_MARGIN) \
    KIT_ECO_PAIRS=$(KIT_ECO_PAIRS) KIT_ECO_FOLD=$(KIT_ECO_FOLD) \
    SLOW_LIB_FILES='$(call kit_corner_libs,SS)' FAST_LIB_FILES='$(call kit_corner_libs,FF)' \
    LAYER_PARASITICS_FILE=$(abspath $(KIT_DIR))/setRC.tcl RCX_RULES=$(KIT_RULES)

MACRO_LEFS := $(foreach macro,fakeram_256x128 fakeram_256x64 fakeram7_64x256,$(PLATFORM_DIR)/lef/$(macro).lef)
INSTALLED_TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
INSTALLED_CELL_LEFS := $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# Parasitics of a routed DEF, extracted as sign-off extracts them: $(1) DEF, $(2) SPEF, $(3) technology LEF,
# $(4) cell LEFs
define eco_extract
	TECH_LEF=$(3) SC_LEF=$(firstword $(4)) ADDITIONAL_LEFS="$(wordlist 2,9,$(4)) $(MACRO_LEFS)" RCX_RULES=$(KIT_RULES) \
	EXTRACT_DEF=$(1) EXTRACT_SPEF=$(2) $(EXTRACT_EXE) -threads 4 -exit flow/extract.tcl > $(2).log 2>&1 \
	    || { tail -5 $(2).log; exit 1; }
endef

# Timing record of a database at SS, TT and FF, one session a corner: $(1) database, $(2) parasitics,
# $(3) installed or kit libraries, $(4) record name
define eco_record
	@pids=""; for corner in SS TT FF; do \
	    if [ $(3) = kit ]; then \
	        libs="$(call kit_corner_libs,SS)"; \
	        [ $$corner = TT ] && libs="$(call kit_corner_libs,TT)"; \
	        [ $$corner = FF ] && libs="$(call kit_corner_libs,FF)"; \
	    else \
	        libs="$(call corner_libs,SS)"; \
	        [ $$corner = TT ] && libs="$(call corner_libs,TT)"; \
	        [ $$corner = FF ] && libs="$(call corner_libs,FF)"; \
	    fi; \
	    PROJECT_DIR=$(CURDIR) KIT_DIR=$(abspath $(KIT_DIR)) RECORD_ODB=$(1) RECORD_SPEF=$(2) RECORD_LIBS="$$libs" \
	    RECORD_SDC=$(abspath $(FUNC_SDC)) RECORD_CORNER=$$corner RECORD_OUT=$(abspath $(ECO_RECORD))/$(4)_$$corner \
	        $(PNR_EXE) -threads 4 -exit flow/kit_eco_record.tcl > $(ECO_RECORD)/$(4)_$$corner.log 2>&1 & \
	    pids="$$pids $$!"; \
	done; \
	status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	grep -h "^record:" $(ECO_RECORD)/$(4)_SS.log $(ECO_RECORD)/$(4)_TT.log $(ECO_RECORD)/$(4)_FF.log; \
	[ $$status = 0 ] || { tail -5 $(ECO_RECORD)/$(4)_*.log; exit 1; }
endef

KIT_ECO_INPUTS = $(RESULTS)/6_final.def $(KIT_DIR)/banned.txt $(KIT_DIR)/setRC.tcl $(KIT_DIR)/rcx_patterns.rules \
    flow/kit_eco.mk flow/kit_eco.tcl flow/kit_classes.tcl scripts/min_moves.py flow/kit_eco_record.tcl flow/kit_eco_start.tcl flow/extract.tcl
$(STAMPS)/kit_eco.sha: $(RESULTS)/6_final.gds $(KIT_DIR)/banned.txt

.PHONY: kit-eco kit-eco-before
kit-eco: $(ECO_FINAL)

# Record the frozen database on the updated wire capacitance, then swap, repair, reroute and finish
$(ECO_FINAL): $(STAMPS)/kit_eco.sha
	rm -rf $(ECO_RESULTS) $(ECO_REPORTS) $(ECO_DIR)
	mkdir -p $(ECO_RESULTS) $(ECO_RECORD)
	cp $(RESULTS)/6_final.odb $(ECO_RESULTS)/6_0_frozen.odb
	cp $(RESULTS)/6_final.sdc $(ECO_RESULTS)/6_0_frozen.sdc
	cp $(RESULTS)/6_final.sdc $(ECO_RESULTS)/5_route.sdc
	$(call eco_extract,$(RESULTS)/6_final.def,$(ECO_RESULTS)/6_0_frozen.spef,$(INSTALLED_TECH_LEF),$(INSTALLED_CELL_LEFS))
	$(call eco_record,$(RESULTS)/6_final.odb,$(ECO_RESULTS)/6_0_frozen.spef,installed,before)
	$(ORFS_ECO) run RUN_SCRIPT=$(abspath flow/kit_eco.tcl) RUN_LOG_NAME_STEM=6_0_kit_eco
	$(ORFS_ECO) do-6_final.sdc do-6_report do-gds
	$(call eco_extract,$(ECO_RESULTS)/6_final.def,$(ECO_RESULTS)/6_2_after.spef,$(KIT_TECH_LEF),$(KIT_CELL_LEFS))
	$(call eco_record,$(ECO_RESULTS)/6_final.odb,$(ECO_RESULTS)/6_2_after.spef,kit,after)
	TECH_LEF=$(INSTALLED_TECH_LEF) CELL_LEFS="$(INSTALLED_CELL_LEFS) $(MACRO_LEFS)" FROZEN_DEF=$(RESULTS)/6_final.def \
	    FROZEN_DB=$(abspath $(ECO_DIR))/frozen_start.odb $(EXTRACT_EXE) -exit flow/kit_eco_start.tcl > $(ECO_DIR)/frozen_start.log 2>&1 \
	    || { tail -5 $(ECO_DIR)/frozen_start.log; exit 1; }
	cp $(ECO_REPORTS)/6_0_kit_eco_changes.txt $(ECO_RECORD)/changes.txt
	for ext in odb def v sdc spef; do cp $(ECO_RESULTS)/6_final.$$ext $(ECO_DIR)/$(TOP).$$ext; done
	python3 scripts/eco_table.py --record $(ECO_RECORD)
	python3 scripts/min_moves.py --start $(RESULTS)/6_final.def --final $(ECO_DIR)/$(TOP).def \
	    --lef $(INSTALLED_CELL_LEFS) $(MACRO_LEFS) > $(ECO_RECORD)/min_moves.txt || { cat $(ECO_RECORD)/min_moves.txt; exit 1; }
	cat $(ECO_RECORD)/min_moves.txt
	cp $(ECO_RESULTS)/6_final.gds $(ECO_FINAL)
