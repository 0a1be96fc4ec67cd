# Kit update views

# Derived Liberty, cell LEFs, technology LEF, layer RC and extraction rules, never committed
KIT_DIR := build/kit
KIT_BAD_DIR := build/kit_bad
KIT_STAMP := $(KIT_DIR)/inputs.sha
KIT_LIBS = $(foreach family,INVBUF AO OA SIMPLE SEQ,$(foreach vt,LVT RVT SLVT,\
    $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(family)_$(vt)_*_nldm_*.lib*)))
KIT_INPUTS = scripts/kit_update.py $(PLATFORM_DIR)/config.mk $(PLATFORM_DIR)/setRC.tcl \
    $(PLATFORM_DIR)/rcx_patterns.rules $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
    $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(KIT_LIBS)

.PHONY: kit check-kit check-kit-bad

kit: $(KIT_DIR)/banned.txt

# Keep the stamp beside the kit, since make clean and make signoff empty build/flow. Layouts that run side by side
# each read the stamp, so every reader writes a whole temporary file of its own, and the stamp is replaced in one
# step and only when its content changes.
$(KIT_STAMP): FORCE
	@mkdir -p $(KIT_DIR)
	@new=$@.$$$$.new; sha256sum $(KIT_INPUTS) > $$new && \
	    if cmp -s $$new $@; then rm $$new; else mv $$new $@; echo "stamp: kit inputs changed"; fi

$(KIT_DIR)/banned.txt: $(KIT_STAMP)
	python3 scripts/kit_update.py --platform $(PLATFORM_DIR) --out $(KIT_DIR)

check-kit: $(KIT_DIR)/banned.txt
	python3 scripts/check_kit.py --platform $(PLATFORM_DIR) --kit $(KIT_DIR)

# The installed views copied unchanged must fail the check
check-kit-bad:
	python3 scripts/kit_update.py --platform $(PLATFORM_DIR) --out $(KIT_BAD_DIR) --copy-only
	python3 scripts/check_kit.py --platform $(PLATFORM_DIR) --kit $(KIT_BAD_DIR) --expect-fail
