# Hand-off views

# Hand-off views: GDS, abstract, a timing model and parasitics for each corner, netlist and constraints by mode
VIEWS := $(BUILD)/views
VIEW_LIBS_slow := $(foreach vt,LVT RVT SLVT,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
    $(foreach kind,INVBUF_$(vt)_SS_nldm_220122 AO_$(vt)_SS_nldm_211120 OA_$(vt)_SS_nldm_211120 SIMPLE_$(vt)_SS_nldm_211120,\
    $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(kind).lib.gz)) $(MACRO_LIBS)
VIEW_LIBS_fast := $(foreach vt,LVT RVT SLVT,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_FF_nldm_220123.lib \
    $(foreach kind,INVBUF_$(vt)_FF_nldm_220122 AO_$(vt)_FF_nldm_211120 OA_$(vt)_FF_nldm_211120 SIMPLE_$(vt)_FF_nldm_211120,\
    $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(kind).lib.gz)) $(MACRO_LIBS)
VIEW_ENV = DESIGN_NAME=$(TOP) VIEWS_DIR=$(abspath $(VIEWS)) FINAL_DB=$(RESULTS)/6_final.odb RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules

.PHONY: views
views: $(RESULTS)/6_final.gds
	rm -rf $(VIEWS) && mkdir -p $(VIEWS)
	sed '/set_driving_cell/d' $(FUNC_SDC) > $(VIEWS)/func_no_driver.sdc
	@for corner in slow fast; do \
	    echo "views: corner $$corner"; \
	    libs="$(VIEW_LIBS_slow)"; [ $$corner = fast ] && libs="$(VIEW_LIBS_fast)"; \
	    $(VIEW_ENV) VIEW_TASK=corner VIEW_CORNER=$$corner VIEW_LIBS="$$libs" VIEW_SDC=$(abspath $(VIEWS))/func_no_driver.sdc \
	        $(PNR_EXE) -exit flow/views.tcl > $(VIEWS)/$$corner.log 2>&1 || { tail -20 $(VIEWS)/$$corner.log; exit 1; }; \
	done
	@for mode in func shift; do \
	    echo "views: mode $$mode"; \
	    $(VIEW_ENV) VIEW_TASK=mode VIEW_MODE=$$mode VIEW_LIBS="$(VIEW_LIBS_slow)" VIEW_SDC=$(abspath constraints)/$$mode.sdc \
	        $(PNR_EXE) -exit flow/views.tcl > $(VIEWS)/$$mode.log 2>&1 || { tail -20 $(VIEWS)/$$mode.log; exit 1; }; \
	done
	cp $(RESULTS)/6_final.gds $(VIEWS)/$(TOP).gds
	cp $(RESULTS)/6_final.v $(VIEWS)/$(TOP).v
	ls -l $(VIEWS)
