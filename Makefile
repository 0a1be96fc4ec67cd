# l4lb_rewrite build

TOP := l4lb_rewrite
BUILD := build/flow
SYNTH_DIR := $(BUILD)/synth
STAMPS := $(BUILD)/stamps
EQUIV_DIR := $(BUILD)/equiv
ORFS_WORK := $(abspath $(BUILD)/orfs)
RESULTS := $(ORFS_WORK)/results/asap7/$(TOP)/base
LOGS := $(ORFS_WORK)/logs/asap7/$(TOP)/base
REPORTS := $(ORFS_WORK)/reports/asap7/$(TOP)/base
# Six threads, as r15 was built with, so that a rebuild repeats the frozen database exactly
NUM_CORES ?= 6
FUNC_SDC := constraints/func.sdc
SYNTH_SDC := $(FUNC_SDC) constraints/synthesis.sdc
SHIFT_SDC := constraints/shift.sdc
FLOW_CONFIG := flow/config.mk
# A setting of the layout, from flow/config.mk or from the configuration that includes it
# A configuration that includes another (config_3_0.mk includes config_2_0.mk) names the whole chain.
FLOW_CONFIG_CHAIN = flow/config.mk $(if $(filter flow/config_3_0.mk flow/config_3_2.mk flow/config_4_0.mk flow/config_4_1.mk,$(FLOW_CONFIG)),flow/config_2_0.mk) \
    $(if $(filter flow/config_3_2.mk flow/config_4_0.mk flow/config_4_1.mk,$(FLOW_CONFIG)),flow/config_3_0.mk) $(if $(filter flow/config_4_1.mk,$(FLOW_CONFIG)),flow/config_4_0.mk) \
    $(filter-out flow/config.mk,$(FLOW_CONFIG))
flow_setting = $(shell sed -n 's/^export $(1) = //p' $(FLOW_CONFIG_CHAIN) | tail -n 1)
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
SIGNOFF_CONFIG := signoff/$(TOP).toml

# RTL sources from the design description
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)

SCAN_OUTPUTS := scan_out
MACRO_LIBS := $(foreach macro,fakeram_256x128 fakeram_256x64 fakeram7_64x256,$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
EQUIV_LIBS := $(foreach vt,LVT RVT SLVT,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
    $(foreach kind,INVBUF_$(vt)_SS_nldm_220122 AO_$(vt)_SS_nldm_211120 OA_$(vt)_SS_nldm_211120 SIMPLE_$(vt)_SS_nldm_211120,\
    $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(kind).lib.gz)) $(MACRO_LIBS)

include tools/tools.mk

# The flow reruns a stage only when a stamp of its inputs' content changes. It never resynthesizes,
# because the netlist comes from the synthesis step here.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* FAx1_ASAP7* SDF* ICG* DFFHQx4*
ORFS := cd $(ORFS_WORK) && $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(abspath $(FLOW_CONFIG)) WORK_HOME=$(ORFS_WORK) NUM_CORES=$(NUM_CORES) \
    DONT_USE_CELLS='$(DONT_USE)' $(ORFS_TOOL_VARS) \
    -o $(RESULTS)/1_2_yosys.v -o $(RESULTS)/1_2_yosys.sdc

# Layouts of other releases add their own inputs to a stage in <STAGE>_MORE
SYNTH_INPUTS = $(RTL_FILES) $(SYNTH_SDC) tools/synth.tcl $(SYNTH_MORE)
FLOORPLAN_INPUTS = $(STAMPS)/synth.sha $(FLOW_CONFIG) $(FLOORPLAN_MORE) flow/floorplan.tcl flow/scan_swap.tcl flow/pins.tcl \
    flow/macros.tcl flow/check_macros.tcl flow/channels.tcl flow/pdn.tcl flow/check_supply.tcl
PLACE_INPUTS = $(STAMPS)/floorplan.sha flow/scan_stitch.tcl flow/check_constraints.tcl flow/report_place.tcl $(PLACE_MORE)
CTS_INPUTS = $(STAMPS)/place.sha flow/cts_prepare.tcl flow/cts_finish.tcl flow/report_slack.tcl $(CTS_MORE)
GRT_INPUTS = $(STAMPS)/cts.sha flow/grt_prepare.tcl flow/report_grt.tcl $(GRT_MORE)
ROUTE_INPUTS = $(STAMPS)/grt.sha $(ROUTE_MORE)
ECO_INPUTS = $(STAMPS)/route.sha flow/eco.tcl flow/extract.tcl flow/eco_check.tcl flow/report_slack.tcl $(ECO_MORE)
FINISH_INPUTS = $(STAMPS)/eco.sha flow/final_prepare.tcl $(FINISH_MORE)

.PHONY: all synth floorplan place cts grt route eco finish views equiv equiv-synth equiv-place equiv-final equiv-place-synth check-floorplan check-bad-floorplan check-flow-faults power-sources picture doc-picture signoff early clean FORCE

all: place

# Stamp of the content of a stage's inputs, rewritten only when that content changes
$(STAMPS)/%.sha: FORCE
	@mkdir -p $(STAMPS)
	@test -n "$(strip $($(shell echo $* | tr a-z A-Z)_INPUTS))"
	@new=$@.$$$$.new; sha256sum $($(shell echo $* | tr a-z A-Z)_INPUTS) > $$new && \
	    if cmp -s $$new $@; then rm $$new; else mv $$new $@; echo "stamp: $* inputs changed"; fi

$(STAMPS)/floorplan.sha: $(RESULTS)/1_synth.odb
$(STAMPS)/place.sha: $(RESULTS)/2_floorplan.odb
$(STAMPS)/cts.sha: $(RESULTS)/3_place.odb
$(STAMPS)/grt.sha: $(RESULTS)/4_cts.odb
$(STAMPS)/route.sha: $(RESULTS)/5_1_grt.odb
$(STAMPS)/eco.sha: $(RESULTS)/5_route.odb
$(STAMPS)/finish.sha: $(RESULTS)/5_4_eco.odb

# Synthesis
synth: $(RESULTS)/1_synth.odb

$(SYNTH_DIR)/$(TOP).v: $(STAMPS)/synth.sha
	@test -n "$(RTL_FILES)" || (echo "synth: no RTL files (design.json or RTL_FILES)"; exit 1)
	$(synth_run)

$(RESULTS)/1_synth.odb: $(SYNTH_DIR)/$(TOP).v
	mkdir -p $(RESULTS) $(ORFS_WORK)
	cp $(SYNTH_DIR)/$(TOP).v $(RESULTS)/1_2_yosys.v
	cp $(FUNC_SDC) $(RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth

# Floorplan, macros, taps and grid
floorplan: $(RESULTS)/2_floorplan.odb

$(RESULTS)/2_floorplan.odb: $(STAMPS)/floorplan.sha
	$(ORFS) do-floorplan

# Placement with scan stitched after the first global placement
place: $(RESULTS)/3_place.odb

$(RESULTS)/3_place.odb: $(STAMPS)/place.sha
	$(ORFS) do-place

# Clock trees, SRAM clocks on the register tree, setup and hold repair at both corners
cts: $(RESULTS)/4_cts.odb

$(RESULTS)/4_cts.odb: $(STAMPS)/cts.sha
	$(ORFS) do-cts

# Global route with repair; the congestion report and the slack on its parasitics
grt: $(RESULTS)/5_1_grt.odb

$(RESULTS)/5_1_grt.odb: $(STAMPS)/grt.sha
	$(ORFS) do-5_1_grt

# Detailed route, antenna repair and filler cells
route: $(RESULTS)/5_route.odb

$(RESULTS)/5_route.odb: $(STAMPS)/route.sha
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# Hold ECO on the routed database, timed on parasitics extracted as sign-off extracts them
EXTRACT_EXE ?= $(shell command -v openroad)
ORFS_EXTRACT = $(ORFS) OPENROAD_EXE=$(EXTRACT_EXE) run RUN_SCRIPT=$(abspath flow/extract.tcl)
eco: $(RESULTS)/5_4_eco.odb

$(RESULTS)/5_4_eco.odb: $(STAMPS)/eco.sha
	export ODB_FILE=$(RESULTS)/5_route.odb DEF_FILE=$(RESULTS)/5_route.def; \
	    $(ORFS) run RUN_SCRIPT=$(FLOW_HOME)/scripts/write_def.tcl RUN_LOG_NAME_STEM=5_4_eco_export
	export EXTRACT_DEF=$(RESULTS)/5_route.def EXTRACT_SPEF=$(RESULTS)/5_4_eco_before.spef; \
	    $(ORFS_EXTRACT) RUN_LOG_NAME_STEM=5_4_eco_extract_before
	$(ORFS) run RUN_SCRIPT=$(abspath flow/eco.tcl) RUN_LOG_NAME_STEM=5_4_eco
	export EXTRACT_DEF=$(RESULTS)/5_4_eco.def EXTRACT_SPEF=$(RESULTS)/5_4_eco.spef; \
	    $(ORFS_EXTRACT) RUN_LOG_NAME_STEM=5_4_eco_extract_after
	$(ORFS) run RUN_SCRIPT=$(abspath flow/eco_check.tcl) RUN_LOG_NAME_STEM=5_4_eco_check

# Final database, DEF, netlist, parasitics and the merged GDS.
# The kit has no metal fill, so the ECO's database is taken as the fill step's result.
finish: $(RESULTS)/6_final.gds

$(RESULTS)/6_final.gds: $(STAMPS)/finish.sha
	cp $(RESULTS)/5_4_eco.odb $(RESULTS)/6_1_fill.odb
	$(ORFS) do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds

include flow/views.mk
include flow/kit.mk
include flow/kit_eco.mk
include flow/func_eco.mk
include flow/rel20.mk
include flow/rel21.mk
include flow/rel30.mk
include flow/rel31.mk
include flow/rel40.mk
include flow/rel32.mk
include flow/rel41.mk
include flow/bench31.mk
include flow/bench32.mk
include flow/spare_eco.mk
include flow/eco_route.mk
include flow/func_eco_2_1.mk
include flow/manifest.mk

# Equivalence of the synthesized, placed and final netlists with the RTL
equiv: equiv-synth equiv-place

equiv-synth: $(SYNTH_DIR)/$(TOP).v
	$(call equiv_run,synth,$(SYNTH_DIR)/$(TOP).v)

equiv-place: $(RESULTS)/3_place.odb
	$(call equiv_run,place,$(RESULTS)/3_place.v)

equiv-final: $(RESULTS)/6_final.gds
	$(call equiv_run,final,$(RESULTS)/6_final.v)

# A placed netlist whose registers hang on copies of their clock gates, against the synthesized netlist.
# equiv-synth ties that netlist to the RTL.
equiv-place-synth: $(RESULTS)/3_place.odb
	$(call netlist_equiv_run,$(SYNTH_DIR)/$(TOP).v,$(RESULTS)/3_place.v,$(EQUIV_DIR)/place_synth)

# Floorplan and scan targets held against the placed design
# FLOORPLAN_CONFIG names another database's settings; FLOW_CONFIG would also change this flow's stages
FLOORPLAN_DEF ?= $(RESULTS)/3_place.def
FLOORPLAN_CONFIG ?= $(FLOW_CONFIG)
check-floorplan: $(RESULTS)/3_place.odb
	python3 scripts/check_floorplan.py --def $(FLOORPLAN_DEF) --config $(FLOORPLAN_CONFIG) $(FLOORPLAN_FLAGS)

check-bad-floorplan:
	python3 scripts/check_floorplan.py --def tests/cases/bad_floorplan.def --config $(FLOW_CONFIG) --expect-fail
	python3 scripts/check_floorplan.py --def tests/cases/bad_floorplan.def --config $(FLOW_CONFIG) --routed --expect-fail

# Planted faults: an unmatched query, an unconstrained endpoint, an illegal macro, an unconnected supply
NOTCH_X := $(call flow_setting,NOTCH_X)
NOTCH_Y := $(call flow_setting,NOTCH_Y)
check-flow-faults: $(RESULTS)/3_place.odb
	$(flow_faults_run)

# Bump feed points on the M9 straps, for the [power] table of the sign-off configuration
power-sources: $(RESULTS)/3_place.odb
	python3 scripts/power_sources.py --def $(RESULTS)/3_place.def --notch $(NOTCH_X) $(NOTCH_Y)

# Picture of the placed layout
picture: $(RESULTS)/3_place.odb
	klayout -zz -r scripts/layout_picture.py -rd def=$(RESULTS)/3_place.def -rd png=$(abspath $(BUILD))/3_place.png

# Picture of the ECO database for the documents, with cells shaded by unit
PICTURE_DEF ?= $(ECO_DIR)/$(TOP).def
PICTURE_PNG ?= doc/layout.png
doc-picture: $(PICTURE_DEF)
	@mkdir -p $(BUILD)
	python3 scripts/unit_picture.py $(PICTURE_DEF) $(abspath $(PICTURE_PNG)) > $(BUILD)/doc_picture.log 2>&1 || (tail -5 $(BUILD)/doc_picture.log; exit 1)
	@tail -1 $(BUILD)/doc_picture.log

# Sign-off of every database that went to integration, from an empty build folder: the frozen database, the kit
# update ECO on it and the release 1.1 ECO on that, the release 2.0 layout and the release 2.1 ECO on it, the release
# 3.0 layout and the release 3.1 metal-only ECO on it, the release 4.0 layout, and the mended 3.2 and 4.1 layouts.
# Each database is held to the manifest, its views are written and checked, and it is signed off and held to the
# project's own checks. The ten sign-off runs are the ten names that runs/signoff.csv records. signoff-2-0 to
# signoff-4-1 run one release's part alone, with the databases that its frozen check starts from.
SIGNOFF_SCRIPTS ?= check-floorplan scan-sim x-check vt-share
ECO_SIGNOFF_CONFIG := signoff/$(TOP)_eco.toml
REL11_SIGNOFF_CONFIG := signoff/$(TOP)_1_1.toml
REL20_SIGNOFF_CONFIG := signoff/$(TOP)_2_0.toml
REL21_SIGNOFF_CONFIG := signoff/$(TOP)_2_1.toml
REL30_SIGNOFF_CONFIG := signoff/$(TOP)_3_0.toml
REL31_SIGNOFF_CONFIG := signoff/$(TOP)_3_1.toml
REL40_SIGNOFF_CONFIG := signoff/$(TOP)_4_0.toml
# SIGNOFF_FLAGS=--record writes the runs' figures to runs/signoff.csv.
SIGNOFF_FLAGS ?=

# The project's own checks on a final database: $(1) database without suffix, $(2) design description,
# $(3) output folder under build/own
own_checks = $(MAKE) -k $(SIGNOFF_SCRIPTS) SCAN_NETLIST=$(1).v VT_DEF=$(1).def FLOORPLAN_DEF=$(1).def \
    FLOORPLAN_FLAGS=--routed X_NETLIST=$(1).v X_DESIGN=$(2) CHECK_DIR=build/own/$(3) $(4)

# A part's views, unless make signoff has written every view set first: $(1) the targets
part_views = $(if $(PART_VIEWS),$(MAKE) $(1) || status=1;)
PART_VIEWS ?= yes

# The releases 1.0 to 3.1: their seven sign-off runs, the project's own checks on each database, and the 3.1 checks
# of the patch
define signoff_1_0_to_3_1
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff || status=1; \
	signoff run $(ECO_SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff_eco || status=1; \
	signoff run $(REL11_SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff_1_1 || status=1; \
	signoff run $(REL20_SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff_2_0 || status=1; \
	signoff run $(REL21_SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff_2_1 || status=1; \
	signoff run $(REL30_SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff_3_0 || status=1; \
	signoff run $(REL31_SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff_3_1 || status=1; \
	$(call own_checks,$(RESULTS)/6_final,design.json,frozen) || status=1; \
	$(call own_checks,$(ECO_DIR)/$(TOP),design.json,eco) || status=1; \
	$(call own_checks,$(REL11_DIR)/$(TOP),eco/design.json,eco_1_1) || status=1; \
	$(call own_checks,$(REL20_RESULTS)/6_final,eco/design.json,rel_2_0) || status=1; \
	$(call own_checks,$(REL21_ALL_DIR)/$(TOP),eco/design_2_1.json,rel_2_1) || status=1; \
	$(call own_checks,$(REL30_RESULTS)/6_final,eco/design_3_0.json,rel_3_0) || status=1; \
	$(call own_checks,$(REL31_DIR)/$(TOP),eco/design_3_1.json,rel_3_1) || status=1; \
	$(MAKE) hold-cells-3-1 gds-layers-3-1 gds-layers-3-1-bad patch-drc-3-1 patch-drc-3-1-bad view-arcs-3-1 || status=1;
endef

# The release 4.0 part: its views, sign-off, own checks (the floorplan check on the rectangle's settings), hold
# cells and the port arcs of its views against 3.1's
REL40_OWN = FLOORPLAN_CONFIG=$(REL40_CONFIG)
define signoff_4_0
	$(call part_views,views-4-0 check-views-4-0) \
	signoff run $(REL40_SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff_4_0 || status=1; \
	$(call own_checks,$(REL40_RESULTS)/6_final,eco/design_3_1.json,rel_4_0,$(REL40_OWN)) || status=1; \
	$(MAKE) hold-cells-4-0 || status=1; \
	python3 scripts/check_floorplan.py --def tests/cases/bad_floorplan_4_0.def --config $(REL40_CONFIG) --expect-fail || status=1; \
	$(MAKE) view-arcs-4-0 || status=1;
endef

# The mended parts: the table-write tests on the 3.2 RTL and their failure on the 3.1 RTL, then for each database its
# views against those of the database that it replaces, sign-off, own checks and hold cells
define signoff_3_2
	$(MAKE) bench-mend bench-mend-unmended || status=1; \
	$(call part_views,views-3-0 views-3-2 check-views-3-2) \
	$(MAKE) view-arcs-3-2 || status=1; \
	signoff run $(REL32_SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff_3_2 || status=1; \
	$(call own_checks,$(REL32_RESULTS)/6_final,eco/design_3_2.json,rel_3_2,FLOORPLAN_CONFIG=$(REL32_CONFIG)) || status=1; \
	$(MAKE) hold-cells-3-2 || status=1;
endef

define signoff_4_1
	$(call part_views,views-4-0 views-4-1 check-views-4-1) \
	$(MAKE) view-arcs-4-1 || status=1; \
	signoff run $(REL41_SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff_4_1 || status=1; \
	$(call own_checks,$(REL41_RESULTS)/6_final,eco/design_3_2.json,rel_4_1,FLOORPLAN_CONFIG=$(REL41_CONFIG)) || status=1; \
	$(MAKE) hold-cells-4-1 || status=1; \
	python3 scripts/check_floorplan.py --def tests/cases/bad_floorplan_4_0.def --config $(REL41_CONFIG) --expect-fail || status=1;
endef

# The layouts of releases 3.0 to 4.1: the 3.0 and 4.0 layouts side by side, then 3.2 and 4.1 side by side (six and
# seven threads, then eight and seven). The own checks take the base flow's placement and netlist as prerequisites,
# and their FLOORPLAN_DEF would start that flow from a DEF, so the base flow is placed first.
define release_layouts
	$(MAKE) --no-print-directory $(KIT_DIR)/banned.txt $(REL31_RTL_DIR)/patched $(REL32_RTL_DIR)/patched
	$(MAKE) flow-4-0 & part=$$!; $(MAKE) flow-3-0 || status=1; wait $$part || status=1; exit $${status:-0}
	$(MAKE) flow-4-1 & part=$$!; $(MAKE) flow-3-2 || status=1; wait $$part || status=1; exit $${status:-0}
	$(MAKE) place tb-3-2
endef

# The whole sign-off: the frozen database and the ECO chain of releases 1.0 to 2.1 one after the other, the layouts
# of 3.0 to 4.1, the 3.1 ECO on 3.0, the manifest, every view set and its check, then the ten sign-off runs with the
# checks of each release
.PHONY: signoff-2-0 signoff-2-1 signoff-3-0 signoff-3-1 signoff-4-0 signoff-3-2 signoff-4-1
signoff:
	rm -rf $(BUILD) $(ECO_DIR) $(REL11_DIR) $(REL11_RTL_DIR) $(REL20_BUILD) $(REL21_RTL_DIR) $(REL21_BUILD) \
	    $(REL21_ALL_PATCH_DIR) $(REL21_ALL_DIR) $(REL30_BUILD) $(REL31_RTL_DIR) $(REL31_BUILD) $(REL31_PATCH_DIR) \
	    $(REL31_DIR) $(REL31_TB_DIR) $(REL40_BUILD) $(REL32_RTL_DIR) $(REL32_BUILD) $(REL32_TB_DIR) $(REL41_BUILD) \
	    build/views build/own
	$(MAKE) finish
	$(MAKE) kit-eco
	$(MAKE) eco-1-1
	$(MAKE) flow-2-0
	$(MAKE) eco-2-1-all
	$(release_layouts)
	$(MAKE) eco-3-1 tb-3-1
	status=0; \
	$(MAKE) manifest-check || status=1; \
	$(MAKE) views check-views || status=1; \
	$(call signoff_1_0_to_3_1) \
	$(MAKE) --no-print-directory signoff-parts PART_VIEWS= || status=1; \
	exit $$status

# The parts of releases 4.0, 3.2 and 4.1 on databases already built, with their views already written
.PHONY: signoff-parts
signoff-parts:
	status=0; \
	$(call signoff_4_0) \
	$(call signoff_3_2) \
	$(call signoff_4_1) \
	exit $$status

signoff-3-2:
	rm -rf $(REL32_RTL_DIR) $(REL32_BUILD) $(REL32_TB_DIR) $(REL41_BUILD)
	$(release_layouts)
	status=0; \
	$(MAKE) manifest-check-layouts || status=1; \
	$(call signoff_3_2) \
	exit $$status

signoff-4-1:
	rm -rf $(REL32_RTL_DIR) $(REL32_BUILD) $(REL32_TB_DIR) $(REL41_BUILD)
	$(release_layouts)
	status=0; \
	$(MAKE) manifest-check-layouts || status=1; \
	$(call signoff_4_1) \
	exit $$status

# Release 4.0 alone: its frozen check starts from the 3.1 database, which is rebuilt first, and its view arcs are
# compared with 3.1's
signoff-4-0:
	rm -rf $(REL31_RTL_DIR) $(REL31_BUILD) $(REL31_PATCH_DIR) $(REL31_DIR) $(REL31_TB_DIR) $(REL40_BUILD)
	$(MAKE) flow-3-0
	$(MAKE) eco-3-1 tb-3-1
	$(MAKE) flow-4-0
	status=0; \
	$(MAKE) views-3-1 || status=1; \
	$(call signoff_4_0) \
	exit $$status

signoff-2-0:
	rm -rf $(REL20_BUILD)
	$(MAKE) eco-1-1
	$(MAKE) flow-2-0
	status=0; \
	$(MAKE) views-2-0 check-views-2-0 || status=1; \
	signoff run $(REL20_SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff_2_0 || status=1; \
	$(call own_checks,$(REL20_RESULTS)/6_final,eco/design.json,rel_2_0) || status=1; \
	exit $$status

signoff-2-1:
	rm -rf $(REL21_ALL_PATCH_DIR) $(REL21_ALL_DIR)
	$(MAKE) eco-2-1-all
	status=0; \
	$(MAKE) views-2-1 check-views-2-1 || status=1; \
	signoff run $(REL21_SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff_2_1 || status=1; \
	$(call own_checks,$(REL21_ALL_DIR)/$(TOP),eco/design_2_1.json,rel_2_1) || status=1; \
	exit $$status

# Release 3.0 alone: its frozen check starts from the 2.1 database, which is rebuilt first
signoff-3-0:
	rm -rf $(REL30_BUILD)
	$(MAKE) eco-2-1-all
	$(MAKE) flow-3-0
	status=0; \
	$(MAKE) views-3-0 check-views-3-0 || status=1; \
	signoff run $(REL30_SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff_3_0 || status=1; \
	$(call own_checks,$(REL30_RESULTS)/6_final,eco/design_3_0.json,rel_3_0) || status=1; \
	exit $$status

# Release 3.1 alone: its frozen check starts from the 3.0 database, which is rebuilt first
signoff-3-1:
	rm -rf $(REL31_RTL_DIR) $(REL31_BUILD) $(REL31_PATCH_DIR) $(REL31_DIR) $(REL31_TB_DIR)
	$(MAKE) flow-3-0
	$(MAKE) eco-3-1 tb-3-1
	status=0; \
	$(MAKE) views-3-1 check-views-3-1 || status=1; \
	signoff run $(REL31_SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff_3_1 || status=1; \
	$(call own_checks,$(REL31_DIR)/$(TOP),eco/design_3_1.json,rel_3_1) || status=1; \
	$(MAKE) hold-cells-3-1 gds-layers-3-1 gds-layers-3-1-bad patch-drc-3-1 patch-drc-3-1-bad || status=1; \
	exit $$status

# Constraints and taps by the sign-off command, before routing
early: $(RESULTS)/3_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(RESULTS)/3_place.def --out $(BUILD)/signoff_early

# Scan shift, unknown outputs after reset, Vt share and size, each with its failing case.
# Give SCAN_NETLIST and VT_DEF the final netlist and DEF once the design is routed.
CHECK_DIR ?= build/own
X_NETLIST ?= $(SYNTH_DIR)/$(TOP).v
SCAN_CHAINS := $(call flow_setting,SCAN_CHAINS)
SCAN_NETLIST ?= $(RESULTS)/3_place.v
VT_DEF ?= $(RESULTS)/3_place.def
SLVT_MAX_PCT := 35

.PHONY: scan-sim scan-sim-bad x-check x-check-bad vt-share vt-share-bad
scan-sim: $(RESULTS)/3_place.odb
	python3 scripts/scan_shift.py --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS) --out $(CHECK_DIR)/scan

scan-sim-bad: $(RESULTS)/3_place.odb
	python3 scripts/plant_fault.py --netlist $(SCAN_NETLIST) --case tests/cases/scan_enable_stuck.json --out $(CHECK_DIR)/scan_bad/$(TOP).v
	python3 scripts/scan_shift.py --netlist $(CHECK_DIR)/scan_bad/$(TOP).v --chains $(SCAN_CHAINS) --out $(CHECK_DIR)/scan_bad --expect-fail

X_DESIGN ?= design.json
x-check: $(SYNTH_DIR)/$(TOP).v
	python3 scripts/x_check.py --design $(X_DESIGN) --out $(CHECK_DIR)/x_rtl
	python3 scripts/x_check.py --netlist $(X_NETLIST) --design $(X_DESIGN) --out $(CHECK_DIR)/x_netlist

x-check-bad: $(SYNTH_DIR)/$(TOP).v
	python3 scripts/plant_fault.py --netlist $(SYNTH_DIR)/$(TOP).v --case tests/cases/unknown_ready.json --out $(CHECK_DIR)/x_bad/$(TOP).v
	python3 scripts/x_check.py --netlist $(CHECK_DIR)/x_bad/$(TOP).v --design $(X_DESIGN) --out $(CHECK_DIR)/x_bad --expect-fail

vt-share: $(RESULTS)/3_place.odb
	python3 scripts/vt_share.py --def $(VT_DEF) --limits signoff/$(TOP).limits.toml --slvt-max-pct $(SLVT_MAX_PCT)

vt-share-bad:
	python3 scripts/vt_share.py --def tests/cases/vt_heavy.def --limits signoff/$(TOP).limits.toml --slvt-max-pct $(SLVT_MAX_PCT) --expect-fail

clean:
	rm -rf $(BUILD)

FORCE:

# Continuous integration: bench by the sign-off command, flow through placement, its checks
SIGNOFF_FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants

.PHONY: ci signoff-function signoff-function-1-1
signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only $(SIGNOFF_FUNCTION_CHECKS) -j $(NUM_CORES) --out $(BUILD)/signoff_function

# The release 1.1 bench on the patched RTL. Its configuration names the updated kit's Liberty, which the design
# check reads for the ports.
signoff-function-1-1: $(REL11_RTL_DIR)/patched $(KIT_DIR)/banned.txt
	signoff run $(REL11_SIGNOFF_CONFIG) --only design,bench -j $(NUM_CORES) --out $(BUILD)/signoff_function_1_1

# Release 2.0 through placement: the flow's own checks, the floorplan and scan check, equivalence of the
# synthesized netlist with the 1.1 RTL and with the 1.1 netlist register by register, of the placed netlist
# with the synthesized one, and the early sign-off run on the placed design
.PHONY: ci-2-0
ci-2-0: $(REL11_RTL_DIR)/patched $(KIT_DIR)/banned.txt
	$(MAKE) flow-2-0 REL20_TARGET="place equiv-synth equiv-place-synth"
	$(MAKE) compare-2-0
	python3 scripts/check_floorplan.py --def $(REL20_RESULTS)/3_place.def --config $(FLOW_CONFIG)
	signoff run $(REL20_SIGNOFF_CONFIG) --early $(REL20_RESULTS)/3_place.def --out $(REL20_BUILD)/signoff_early

# Release 2.1: its bench, the 2.1 netlist against the 2.0 netlist register by register, where exactly the
# registers of eco/outer_traffic_class.registers may differ, and the patched 2.0 netlist against the 2.1 netlist
# with the registers free
.PHONY: ci-2-1
ci-2-1: $(KIT_DIR)/banned.txt
	$(MAKE) --no-print-directory rtl-2-1
	signoff run $(REL21_SIGNOFF_CONFIG) --only design,bench -j $(NUM_CORES) --out $(BUILD)/signoff_function_2_1
	$(MAKE) --no-print-directory changed-2-1
	grep -v "^#" eco/outer_traffic_class.registers | diff - $(REL21_PATCH_DIR)/changed.txt
	$(MAKE) --no-print-directory patch-2-1-all

# CI: the bench and flow of the base RTL with the failing cases of the project's checks, and release 3.2's part
# (flow/rel32.mk). Release 4.1's part runs beside them, at its own seven threads, once the kit and the RTL that both
# take are made; its log is shown at the end. The ECO checks of releases 1.1 to 3.1 run in CI at commit 5d1996b.
CI_MAIN := signoff-function ci-3-2 place check-floorplan check-bad-floorplan check-flow-faults equiv early scan-sim scan-sim-bad x-check x-check-bad vt-share vt-share-bad check-kit check-kit-bad
.PHONY: ci-main
ci-main: $(CI_MAIN)

ci:
	$(MAKE) --no-print-directory $(KIT_DIR)/banned.txt $(REL31_RTL_DIR)/patched $(REL32_RTL_DIR)/patched
	mkdir -p $(BUILD)
	$(MAKE) --no-print-directory ci-4-1 > $(BUILD)/ci_4_1.log 2>&1 & part=$$!; \
	    status=0; start=$$(date +%s); \
	    $(MAKE) --no-print-directory ci-main || status=1; \
	    wait $$part || { echo "ci: ci-4-1 failed"; status=1; }; \
	    echo "ci: release 4.1 part"; tail -n 40 $(BUILD)/ci_4_1.log; \
	    echo "ci: $$(( $$(date +%s) - start )) s after the shared inputs"; exit $$status
