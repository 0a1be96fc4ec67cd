# Hand-off views

# Each database that went to integration has a view set: the frozen layout, the ECO database made from it under
# the updated kit, the release 1.1 database made from that one by the functional ECO, the release 2.0 layout, the
# release 2.1 database made from it by the functional ECO, the release 3.0 layout, the 1.2 GHz grade, the release
# 3.1 database made from it by the metal-only ECO, the release 4.0 layout of the 3.1 function in the derivative
# switch's rectangle, and the layouts of the mended function, 3.2 in the L and 4.1 in the rectangle.
# Each set holds GDS, abstract, netlist, and for each corner a timing model and parasitics, and the SDC of each mode.
# The views are taken from each database as it stands. They never rebuild it, because a changed flow input would
# otherwise turn a view request into a new layout.
VIEWS_ROOT := build/views
VIEW_CORNERS := ss tt ff
VIEW_THREADS ?= 4
KIT_DIR ?= build/kit

# Databases, as a path without its suffix (.odb, .def, .gds, .v)
VIEW_DB_frozen = $(RESULTS)/6_final
VIEW_DB_eco = build/eco/$(TOP)
VIEW_OUT_frozen = $(VIEWS_ROOT)/frozen
VIEW_OUT_eco = $(VIEWS_ROOT)/eco
VIEW_DB_eco_1_1 = build/eco_1_1/$(TOP)
VIEW_OUT_eco_1_1 = $(VIEWS_ROOT)/eco_1_1
VIEW_DB_rel_2_0 = $(REL20_RESULTS)/6_final
VIEW_OUT_rel_2_0 = $(VIEWS_ROOT)/rel_2_0
VIEW_DB_rel_2_1 = build/eco_2_1_all/$(TOP)
VIEW_OUT_rel_2_1 = $(VIEWS_ROOT)/rel_2_1
VIEW_DB_rel_3_0 = $(REL30_RESULTS)/6_final
VIEW_OUT_rel_3_0 = $(VIEWS_ROOT)/rel_3_0
VIEW_DB_rel_3_1 = build/eco_3_1/$(TOP)
VIEW_OUT_rel_3_1 = $(VIEWS_ROOT)/rel_3_1
VIEW_DB_rel_4_0 = $(REL40_RESULTS)/6_final
VIEW_OUT_rel_4_0 = $(VIEWS_ROOT)/rel_4_0
VIEW_DB_rel_3_2 = $(REL32_RESULTS)/6_final
VIEW_OUT_rel_3_2 = $(VIEWS_ROOT)/rel_3_2
VIEW_DB_rel_4_1 = $(REL41_RESULTS)/6_final
VIEW_OUT_rel_4_1 = $(VIEWS_ROOT)/rel_4_1

# Layout settings of each database, for its outline: those of the frozen layout but for releases 4.0 and 4.1
VIEW_CONFIG_rel_4_0 = $(REL40_CONFIG)
VIEW_CONFIG_rel_4_1 = $(REL41_CONFIG)
view_config = $(or $(VIEW_CONFIG_$(1)),$(FLOW_CONFIG))

# Functional constraints of each database: the 1.1 GHz ones but for releases 3.0 to 4.1
view_func_sdc = $(if $(filter rel_3_0 rel_3_1 rel_4_0 rel_3_2 rel_4_1,$(1)),$(REL30_SDC),$(FUNC_SDC))

# Cell libraries of one corner, in every Vt; the SRAMs have a typical view only
VIEW_LIB_CORNER_ss := SS
VIEW_LIB_CORNER_tt := TT
VIEW_LIB_CORNER_ff := FF
view_cell_libs = $(foreach vt,LVT RVT SLVT,asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
    $(foreach kind,INVBUF_$(vt)_$(1)_nldm_220122 AO_$(vt)_$(1)_nldm_211120 OA_$(vt)_$(1)_nldm_211120 SIMPLE_$(vt)_$(1)_nldm_211120,\
    asap7sc7p5t_$(kind).lib.gz))
VIEW_LIBS_frozen = $(addprefix $(PLATFORM_DIR)/lib/NLDM/,$(call view_cell_libs,$(1))) $(MACRO_LIBS)
VIEW_LIBS_eco = $(addprefix $(KIT_DIR)/lib/,$(patsubst %.gz,%,$(call view_cell_libs,$(1)))) $(MACRO_LIBS)
VIEW_LIBS_eco_1_1 = $(VIEW_LIBS_eco)
VIEW_LIBS_rel_2_0 = $(VIEW_LIBS_eco)
VIEW_LIBS_rel_2_1 = $(VIEW_LIBS_eco)
VIEW_LIBS_rel_3_0 = $(VIEW_LIBS_eco)
VIEW_LIBS_rel_3_1 = $(VIEW_LIBS_eco)
VIEW_LIBS_rel_4_0 = $(VIEW_LIBS_eco)
VIEW_LIBS_rel_3_2 = $(VIEW_LIBS_eco)
VIEW_LIBS_rel_4_1 = $(VIEW_LIBS_eco)

# Technology and cell LEFs and extraction rules, as sign-off takes them for each database
VIEW_CELL_LEFS := $(foreach vt,L R SL,asap7sc7p5t_28_$(vt)_1x_220121a.lef)
VIEW_MACRO_LEFS := $(patsubst %,$(PLATFORM_DIR)/lef/%.lef,$(basename $(notdir $(MACRO_LIBS))))
VIEW_TECH_LEF_frozen = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
VIEW_TECH_LEF_eco = $(KIT_DIR)/lef/asap7_tech_1x_201209.lef
VIEW_TECH_LEF_eco_1_1 = $(VIEW_TECH_LEF_eco)
VIEW_TECH_LEF_rel_2_0 = $(VIEW_TECH_LEF_eco)
VIEW_TECH_LEF_rel_2_1 = $(VIEW_TECH_LEF_eco)
VIEW_TECH_LEF_rel_3_0 = $(VIEW_TECH_LEF_eco)
VIEW_TECH_LEF_rel_3_1 = $(VIEW_TECH_LEF_eco)
VIEW_TECH_LEF_rel_4_0 = $(VIEW_TECH_LEF_eco)
VIEW_TECH_LEF_rel_3_2 = $(VIEW_TECH_LEF_eco)
VIEW_TECH_LEF_rel_4_1 = $(VIEW_TECH_LEF_eco)
VIEW_LEFS_frozen = $(addprefix $(PLATFORM_DIR)/lef/,$(VIEW_CELL_LEFS))
VIEW_LEFS_eco = $(addprefix $(KIT_DIR)/lef/,$(VIEW_CELL_LEFS))
VIEW_LEFS_eco_1_1 = $(VIEW_LEFS_eco)
VIEW_LEFS_rel_2_0 = $(VIEW_LEFS_eco)
VIEW_LEFS_rel_2_1 = $(VIEW_LEFS_eco)
VIEW_LEFS_rel_3_0 = $(VIEW_LEFS_eco)
VIEW_LEFS_rel_3_1 = $(VIEW_LEFS_eco)
VIEW_LEFS_rel_4_0 = $(VIEW_LEFS_eco)
VIEW_LEFS_rel_3_2 = $(VIEW_LEFS_eco)
VIEW_LEFS_rel_4_1 = $(VIEW_LEFS_eco)
VIEW_RULES_frozen = $(PLATFORM_DIR)/rcx_patterns.rules
VIEW_RULES_eco = $(KIT_DIR)/rcx_patterns.rules
VIEW_RULES_eco_1_1 = $(VIEW_RULES_eco)
VIEW_RULES_rel_2_0 = $(VIEW_RULES_eco)
VIEW_RULES_rel_2_1 = $(VIEW_RULES_eco)
VIEW_RULES_rel_3_0 = $(VIEW_RULES_eco)
VIEW_RULES_rel_3_1 = $(VIEW_RULES_eco)
VIEW_RULES_rel_4_0 = $(VIEW_RULES_eco)
VIEW_RULES_rel_3_2 = $(VIEW_RULES_eco)
VIEW_RULES_rel_4_1 = $(VIEW_RULES_eco)

# Layers that the abstract must block over the outline
VIEW_BLOCKED_LAYERS := M1 M2 M3 M4 M5 M6 M7 M8 M9

# One layout session: $(1) database, $(2) task, $(3) corner, $(4) constraints, $(5) output, $(6) log
define view_session
	DESIGN_NAME=$(TOP) VIEW_THREADS=$(VIEW_THREADS) VIEW_DATABASE=$(1) VIEW_TASK=$(2) VIEW_CORNER=$(3) \
	    VIEW_DB=$(abspath $(VIEW_DB_$(1))).odb VIEW_LIBS="$(abspath $(call VIEW_LIBS_$(1),$(VIEW_LIB_CORNER_$(3))))" \
	    VIEW_SPEF=$(abspath $(VIEW_OUT_$(1)))/$(TOP)_$(3).spef VIEW_SDC=$(abspath $(4)) VIEW_OUT=$(abspath $(5)) \
	    $(PNR_EXE) -exit flow/views.tcl > $(6) 2>&1 || { tail -20 $(6); exit 1; }
endef

# Build one view set: $(1) database.
# ASAP7 has one set of extraction rules, so the parasitics are extracted once and every corner gets a copy.
define views_run
	@echo "views: $(1) database $(VIEW_DB_$(1))"
	@for file in $(addprefix $(VIEW_DB_$(1)),.odb .def .gds .v) $(VIEW_TECH_LEF_$(1)) $(VIEW_LEFS_$(1)) $(VIEW_RULES_$(1)) \
	    $(foreach corner,$(VIEW_CORNERS),$(call VIEW_LIBS_$(1),$(VIEW_LIB_CORNER_$(corner)))); do \
	    test -f $$file || { echo "views: $(1) needs $$file"; exit 1; }; \
	done
	rm -rf $(VIEW_OUT_$(1)) && mkdir -p $(VIEW_OUT_$(1))/work
	sed '/set_driving_cell/d' $(call view_func_sdc,$(1)) > $(VIEW_OUT_$(1))/work/func_no_driver.sdc

	@echo "views: $(1) extraction with $(VIEW_RULES_$(1))"
	TECH_LEF=$(VIEW_TECH_LEF_$(1)) SC_LEF="$(firstword $(VIEW_LEFS_$(1)))" \
	    ADDITIONAL_LEFS="$(wordlist 2,9,$(VIEW_LEFS_$(1))) $(VIEW_MACRO_LEFS)" RCX_RULES=$(VIEW_RULES_$(1)) \
	    EXTRACT_DEF=$(VIEW_DB_$(1)).def EXTRACT_SPEF=$(VIEW_OUT_$(1))/work/$(TOP).spef \
	    $(EXTRACT_EXE) -no_init -threads $(VIEW_THREADS) -exit flow/extract.tcl > $(VIEW_OUT_$(1))/work/extract.log 2>&1 \
	    || { tail -20 $(VIEW_OUT_$(1))/work/extract.log; exit 1; }
	for corner in $(VIEW_CORNERS); do cp $(VIEW_OUT_$(1))/work/$(TOP).spef $(VIEW_OUT_$(1))/$(TOP)_$$corner.spef; done

	@echo "views: $(1) timing models, clock arrival and abstract"
	VIEW_ABSTRACT=$(abspath $(VIEW_OUT_$(1)))/work/$(TOP)_raw.lef \
	$(call view_session,$(1),model,ss,$(VIEW_OUT_$(1))/work/func_no_driver.sdc,$(VIEW_OUT_$(1)),$(VIEW_OUT_$(1))/work/model_ss.log)
	$(call view_session,$(1),model,tt,$(VIEW_OUT_$(1))/work/func_no_driver.sdc,$(VIEW_OUT_$(1)),$(VIEW_OUT_$(1))/work/model_tt.log)
	$(call view_session,$(1),model,ff,$(VIEW_OUT_$(1))/work/func_no_driver.sdc,$(VIEW_OUT_$(1)),$(VIEW_OUT_$(1))/work/model_ff.log)
	python3 scripts/abstract_notch.py --lef $(VIEW_OUT_$(1))/work/$(TOP)_raw.lef --config $(call view_config,$(1)) --out $(VIEW_OUT_$(1))/$(TOP).lef

	@echo "views: $(1) constraints by mode"
	$(call view_session,$(1),mode,ss,$(call view_func_sdc,$(1)),$(VIEW_OUT_$(1))/$(TOP)_func.sdc,$(VIEW_OUT_$(1))/work/mode_func.log)
	$(call view_session,$(1),mode,ss,$(SHIFT_SDC),$(VIEW_OUT_$(1))/$(TOP)_shift.sdc,$(VIEW_OUT_$(1))/work/mode_shift.log)

	cp $(VIEW_DB_$(1)).gds $(VIEW_OUT_$(1))/$(TOP).gds
	cp $(VIEW_DB_$(1)).v $(VIEW_OUT_$(1))/$(TOP).v
	@cat $(VIEW_OUT_$(1))/clock_arrival_*.txt
	@ls -l $(VIEW_OUT_$(1))
endef

# views and check-views take every database that make signoff builds
VIEW_SETS := frozen eco eco-1-1 2-0 2-1 3-0 3-1 4-0 3-2 4-1
.PHONY: views views-frozen views-eco views-eco-1-1 views-2-0 views-2-1 views-3-0 views-3-1 views-4-0 views-3-2 views-4-1
views: $(addprefix views-,$(VIEW_SETS))

views-frozen:
	$(call views_run,frozen)

views-eco:
	$(call views_run,eco)

views-eco-1-1:
	$(call views_run,eco_1_1)

views-2-0:
	$(call views_run,rel_2_0)

views-2-1:
	$(call views_run,rel_2_1)

views-3-0:
	$(call views_run,rel_3_0)

views-3-1:
	$(call views_run,rel_3_1)

views-4-0:
	$(call views_run,rel_4_0)

views-3-2:
	$(call views_run,rel_3_2)

views-4-1:
	$(call views_run,rel_4_1)

# Check of a view set against its database: flat timing of the ports at each corner, then the comparison
# $(1): database, $(2): output folder
define check_views_run
	@test -f $(VIEW_OUT_$(1))/$(TOP).lef || { echo "check-views: no $(1) views in $(VIEW_OUT_$(1))"; exit 1; }
	rm -rf $(2) && mkdir -p $(2)
	sed '/set_driving_cell/d' $(call view_func_sdc,$(1)) > $(2)/func_no_driver.sdc
	@echo "check-views: $(1) flat timing at $(VIEW_CORNERS)"
	$(call view_session,$(1),flat,ss,$(2)/func_no_driver.sdc,$(2)/flat_ss.rpt,$(2)/flat_ss.log)
	$(call view_session,$(1),flat,tt,$(2)/func_no_driver.sdc,$(2)/flat_tt.rpt,$(2)/flat_tt.log)
	$(call view_session,$(1),flat,ff,$(2)/func_no_driver.sdc,$(2)/flat_ff.rpt,$(2)/flat_ff.log)
	python3 scripts/check_views.py --top $(TOP) --views $(VIEW_OUT_$(1)) --def $(VIEW_DB_$(1)).def --rtl rtl/$(TOP).sv \
	    --config $(call view_config,$(1)) --sdc $(2)/func_no_driver.sdc --layers $(VIEW_BLOCKED_LAYERS) \
	    $(foreach corner,$(VIEW_CORNERS),--corner $(corner)=$(2)/flat_$(corner).rpt)
endef

.PHONY: check-views check-views-frozen check-views-eco check-views-eco-1-1 check-views-2-0 check-views-2-1 check-views-3-0 check-views-3-1 \
    check-views-4-0 check-views-3-2 check-views-4-1 check-views-bad
check-views: $(addprefix check-views-,$(VIEW_SETS))

check-views-frozen:
	$(call check_views_run,frozen,$(VIEW_OUT_frozen)/check)

check-views-eco:
	$(call check_views_run,eco,$(VIEW_OUT_eco)/check)

check-views-eco-1-1:
	$(call check_views_run,eco_1_1,$(VIEW_OUT_eco_1_1)/check)

check-views-2-0:
	$(call check_views_run,rel_2_0,$(VIEW_OUT_rel_2_0)/check)

check-views-2-1:
	$(call check_views_run,rel_2_1,$(VIEW_OUT_rel_2_1)/check)

check-views-3-0:
	$(call check_views_run,rel_3_0,$(VIEW_OUT_rel_3_0)/check)

check-views-3-1:
	$(call check_views_run,rel_3_1,$(VIEW_OUT_rel_3_1)/check)

check-views-4-0:
	$(call check_views_run,rel_4_0,$(VIEW_OUT_rel_4_0)/check)

check-views-3-2:
	$(call check_views_run,rel_3_2,$(VIEW_OUT_rel_3_2)/check)

check-views-4-1:
	$(call check_views_run,rel_4_1,$(VIEW_OUT_rel_4_1)/check)

# Planted faults: each bad set is the good frozen set with one file broken, and the check must fail on each.
# The faults are a pin moved in the abstract, a late clock-to-output arc 100 ps longer, the abstract as the
# tool writes it (blocked over the notch) and a netlist port one bit narrower.
VIEW_BAD := $(VIEWS_ROOT)/bad
VIEW_BAD_FAULTS := moved_pin late_arc notch_blocked narrow_port
check-views-bad:
	@test -f $(VIEW_OUT_frozen)/$(TOP).lef || { echo "check-views-bad: no frozen views in $(VIEW_OUT_frozen)"; exit 1; }
	rm -rf $(VIEW_BAD) && mkdir -p $(VIEW_BAD)
	sed '/set_driving_cell/d' $(FUNC_SDC) > $(VIEW_BAD)/func_no_driver.sdc
	$(call view_session,frozen,flat,ss,$(VIEW_BAD)/func_no_driver.sdc,$(VIEW_BAD)/flat_ss.rpt,$(VIEW_BAD)/flat_ss.log)
	@for fault in $(VIEW_BAD_FAULTS); do \
	    mkdir -p $(VIEW_BAD)/$$fault; \
	    for file in $(TOP).lef $(TOP).v $(TOP)_ss.lib; do ln -s $(abspath $(VIEW_OUT_frozen))/$$file $(VIEW_BAD)/$$fault/$$file; done; \
	done
	rm $(VIEW_BAD)/moved_pin/$(TOP).lef $(VIEW_BAD)/late_arc/$(TOP)_ss.lib $(VIEW_BAD)/notch_blocked/$(TOP).lef $(VIEW_BAD)/narrow_port/$(TOP).v
	awk -f tests/cases/views_moved_pin.awk $(VIEW_OUT_frozen)/$(TOP).lef > $(VIEW_BAD)/moved_pin/$(TOP).lef
	awk -f tests/cases/views_late_arc.awk $(VIEW_OUT_frozen)/$(TOP)_ss.lib > $(VIEW_BAD)/late_arc/$(TOP)_ss.lib
	cp $(VIEW_OUT_frozen)/work/$(TOP)_raw.lef $(VIEW_BAD)/notch_blocked/$(TOP).lef
	sed -f tests/cases/views_narrow_port.sed $(VIEW_OUT_frozen)/$(TOP).v > $(VIEW_BAD)/narrow_port/$(TOP).v
	@for fault in $(VIEW_BAD_FAULTS); do \
	    echo "check-views-bad: $$fault"; \
	    cmp -s $(VIEW_BAD)/$$fault/$(TOP).lef $(VIEW_OUT_frozen)/$(TOP).lef && cmp -s $(VIEW_BAD)/$$fault/$(TOP).v $(VIEW_OUT_frozen)/$(TOP).v \
	        && cmp -s $(VIEW_BAD)/$$fault/$(TOP)_ss.lib $(VIEW_OUT_frozen)/$(TOP)_ss.lib \
	        && { echo "check-views-bad: the $$fault recipe changed nothing"; exit 1; }; \
	    python3 scripts/check_views.py --top $(TOP) --views $(VIEW_BAD)/$$fault --def $(VIEW_DB_frozen).def --rtl rtl/$(TOP).sv \
	        --config $(FLOW_CONFIG) --sdc $(VIEW_BAD)/func_no_driver.sdc --layers $(VIEW_BLOCKED_LAYERS) \
	        --corner ss=$(VIEW_BAD)/flat_ss.rpt --expect-fail > $(VIEW_BAD)/$$fault.log 2>&1 \
	        || { cat $(VIEW_BAD)/$$fault.log; exit 1; }; \
	    grep -E "^FAIL|: model .* flat|^check_views: (pin|port) |bad input" $(VIEW_BAD)/$$fault.log; \
	done

# Port arcs of the 3.0 views against the 2.1 views at each corner, at the first point of each table
# (scripts/view_arcs.py)
.PHONY: view-arcs-3-0
view-arcs-3-0:
	for corner in $(VIEW_CORNERS); do echo "view-arcs: $$corner"; \
	    python3 scripts/view_arcs.py $(VIEW_OUT_rel_2_1)/$(TOP)_$$corner.lib $(VIEW_OUT_rel_3_0)/$(TOP)_$$corner.lib || exit 1; done

# The 3.1 views against the 3.0 views: the same abstract (the pins come in another order, since the 3.1
# database is read from its DEF), the check failing on an abstract with one pin moved, and the port arcs at
# each corner
.PHONY: view-arcs-3-1
view-arcs-3-1:
	python3 scripts/lef_compare.py $(VIEW_OUT_rel_3_0)/$(TOP).lef $(VIEW_OUT_rel_3_1)/$(TOP).lef
	awk -f tests/cases/views_moved_pin.awk $(VIEW_OUT_rel_3_1)/$(TOP).lef > $(VIEW_OUT_rel_3_1)/work/moved_pin.lef
	python3 scripts/lef_compare.py $(VIEW_OUT_rel_3_0)/$(TOP).lef $(VIEW_OUT_rel_3_1)/work/moved_pin.lef --expect-fail
	for corner in $(VIEW_CORNERS); do echo "view-arcs: $$corner"; \
	    python3 scripts/view_arcs.py $(VIEW_OUT_rel_3_0)/$(TOP)_$$corner.lib $(VIEW_OUT_rel_3_1)/$(TOP)_$$corner.lib || exit 1; done

# Port arcs of the 4.0 views against the 3.1 views at each corner. The abstracts are not compared, because the
# rectangle places every pin anew.
.PHONY: view-arcs-4-0
view-arcs-4-0:
	for corner in $(VIEW_CORNERS); do echo "view-arcs: $$corner"; \
	    python3 scripts/view_arcs.py $(VIEW_OUT_rel_3_1)/$(TOP)_$$corner.lib $(VIEW_OUT_rel_4_0)/$(TOP)_$$corner.lib || exit 1; done

# The mended views against the views of the databases that they replace: the same abstract, the check failing on
# an abstract with one pin moved, and the port arcs at each corner. 3.2 takes the place of 3.1, whose abstract is
# 3.0's, and 4.1 that of 4.0.
# $(1): views replaced, $(2): mended views
define view_replace_run
	python3 scripts/lef_compare.py $(1)/$(TOP).lef $(2)/$(TOP).lef
	awk -f tests/cases/views_moved_pin.awk $(2)/$(TOP).lef > $(2)/work/moved_pin.lef
	python3 scripts/lef_compare.py $(1)/$(TOP).lef $(2)/work/moved_pin.lef --expect-fail
	for corner in $(VIEW_CORNERS); do echo "view-arcs: $$corner"; \
	    python3 scripts/view_arcs.py $(1)/$(TOP)_$$corner.lib $(2)/$(TOP)_$$corner.lib || exit 1; done
endef

.PHONY: view-arcs-3-2 view-arcs-4-1
view-arcs-3-2:
	$(call view_replace_run,$(VIEW_OUT_rel_3_0),$(VIEW_OUT_rel_3_2))

view-arcs-4-1:
	$(call view_replace_run,$(VIEW_OUT_rel_4_0),$(VIEW_OUT_rel_4_1))
