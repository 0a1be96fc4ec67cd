# Release manifest and GDS layer comparison

# Every database that make signoff builds, one a line, as NAME:DEF:NETLIST:GDS: layouts by their flow's build folder,
# ECO databases by their own folder
MANIFEST := runs/manifest.tsv
manifest_layout = $(1):build/$(2)/orfs/results/asap7/$(TOP)/base/6_final.def:build/$(2)/orfs/results/asap7/$(TOP)/base/6_final.v:build/$(2)/orfs/results/asap7/$(TOP)/base/6_final.gds
manifest_eco = $(1):build/$(2)/$(TOP).def:build/$(2)/$(TOP).v:build/$(2)/$(TOP).gds
MANIFEST_DATABASES := $(call manifest_layout,frozen,flow) $(call manifest_eco,1.0,eco) $(call manifest_eco,1.1,eco_1_1)
MANIFEST_DATABASES += $(call manifest_layout,2.0,flow_2_0) $(call manifest_eco,2.1,eco_2_1_all)
MANIFEST_DATABASES += $(call manifest_layout,3.0,flow_3_0) $(call manifest_eco,3.1,eco_3_1) $(call manifest_layout,4.0,flow_4_0)
MANIFEST_DATABASES += $(call manifest_layout,3.2,flow_3_2) $(call manifest_layout,4.1,flow_4_1)
# The layouts of releases 3.0 to 4.1 that make signoff-3-2 and signoff-4-1 build alone
MANIFEST_LAYOUTS := $(call manifest_layout,3.0,flow_3_0) $(call manifest_layout,4.0,flow_4_0) \
    $(call manifest_layout,3.2,flow_3_2) $(call manifest_layout,4.1,flow_4_1)

manifest_flags = --manifest $(1) $(addprefix --database ,$(2))

.PHONY: manifest manifest-check manifest-check-layouts manifest-check-bad gds-layers gds-layers-bad

# Write runs/manifest.tsv, which is committed
manifest:
	python3 scripts/manifest.py write $(call manifest_flags,$(MANIFEST),$(MANIFEST_DATABASES))

manifest-check:
	python3 scripts/manifest.py check $(call manifest_flags,$(MANIFEST),$(MANIFEST_DATABASES))

manifest-check-layouts:
	python3 scripts/manifest.py check --part $(call manifest_flags,$(MANIFEST),$(MANIFEST_LAYOUTS))

# Planted changes in the GDS layouts
GDS_REFERENCE := build/flow_2_0/orfs/results/asap7/$(TOP)/base/6_final.gds
GDS_MOVE := --cell NAND3x1_ASAP7_75t_R --layer 7/0 --dx 0.004
GDS_ADD := --cell $(TOP) --layer 20/0 --box 200,200,201,200.018

# Changed copies of the 2.0 views against a manifest of the unchanged copies, whole and as part of a larger one.
# The copy with rewritten GDS dates must pass, so that a check that fails on every input cannot pass this target.
MANIFEST_TEST := build/manifest_check
MANIFEST_SOURCE := build/flow_2_0/orfs/results/asap7/$(TOP)/base/6_final
MANIFEST_TEST_DATABASE = test:$(MANIFEST_TEST)/$(TOP).def:$(MANIFEST_TEST)/$(TOP).v:$(MANIFEST_TEST)/$(TOP).gds
MANIFEST_TEST_FLAGS = $(call manifest_flags,$(MANIFEST_TEST)/manifest.tsv,$(MANIFEST_TEST_DATABASE))
# A manifest of two databases, the changed copy and the unchanged source, of which a part check lists the copy alone
MANIFEST_TEST_TWO = $(call manifest_flags,$(MANIFEST_TEST)/two.tsv,$(MANIFEST_TEST_DATABASE) source:$(MANIFEST_SOURCE).def:$(MANIFEST_SOURCE).v:$(MANIFEST_SOURCE).gds)
MANIFEST_TEST_PART = --part $(call manifest_flags,$(MANIFEST_TEST)/two.tsv,$(MANIFEST_TEST_DATABASE))

manifest-check-bad:
	rm -rf $(MANIFEST_TEST) && mkdir -p $(MANIFEST_TEST)
	for view in def v gds; do cp $(MANIFEST_SOURCE).$$view $(MANIFEST_TEST)/$(TOP).$$view || exit 1; done
	python3 scripts/manifest.py write $(MANIFEST_TEST_FLAGS)
	python3 scripts/manifest.py write $(MANIFEST_TEST_TWO)
	@echo "manifest-check-bad: part of a manifest, unchanged, which must pass, and the same list checked as the whole"
	python3 scripts/manifest.py check $(MANIFEST_TEST_PART)
	python3 scripts/manifest.py check $(call manifest_flags,$(MANIFEST_TEST)/two.tsv,$(MANIFEST_TEST_DATABASE)) --expect-fail
	@echo "manifest-check-bad: GDS with one gate shape moved"
	python3 scripts/gds_stream.py move $(MANIFEST_SOURCE).gds $(MANIFEST_TEST)/$(TOP).gds $(GDS_MOVE)
	python3 scripts/manifest.py check $(MANIFEST_TEST_FLAGS) --expect-fail
	cp $(MANIFEST_SOURCE).gds $(MANIFEST_TEST)/$(TOP).gds
	@echo "manifest-check-bad: DEF with one byte changed"
	python3 -c 'import sys; path = sys.argv[1]; data = bytearray(open(path, "rb").read()); data[4096] ^= 1; open(path, "wb").write(data)' \
	    $(MANIFEST_TEST)/$(TOP).def
	test "$$(cmp -l $(MANIFEST_SOURCE).def $(MANIFEST_TEST)/$(TOP).def | wc -l)" = 1
	python3 scripts/manifest.py check $(MANIFEST_TEST_FLAGS) --expect-fail
	@echo "manifest-check-bad: DEF with one byte changed, in part of a manifest"
	python3 scripts/manifest.py check $(MANIFEST_TEST_PART) --expect-fail
	cp $(MANIFEST_SOURCE).def $(MANIFEST_TEST)/$(TOP).def
	@echo "manifest-check-bad: GDS with its dates rewritten, which must pass"
	python3 scripts/gds_stream.py restamp $(MANIFEST_SOURCE).gds $(MANIFEST_TEST)/$(TOP).gds --date 2001-02-03T04:05:06
	! cmp -s $(MANIFEST_SOURCE).gds $(MANIFEST_TEST)/$(TOP).gds
	python3 scripts/manifest.py check $(MANIFEST_TEST_FLAGS)
	@echo "manifest-check-bad: netlist missing"
	rm $(MANIFEST_TEST)/$(TOP).v
	python3 scripts/manifest.py check $(MANIFEST_TEST_FLAGS) --expect-fail

# GDS layers that differ between the 2.0 layout and a changed one. A metal-only ECO routed on M2 to M4
# must leave the base and cell layers, V4 and every layer above it as they are.
LAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
GDS_LAYER_MAP := $(PLATFORM_DIR)/KLayout/asap7.lyp
GDS_FROZEN_LAYERS := well fin Gate Dummy GCut Active Nselect Pselect LIG LISD V0 P_SUB SDT SLVT LVT SRAMDRC BOUNDARY SRAMVT \
    V4 M5 V5 M6 V6 M7 V7 M8 V8 M9 V9
GDS_CHANGED ?= build/eco_2_1/$(TOP).gds
GDS_CHANGED_NAME ?= $(lastword $(subst /, ,$(dir $(GDS_CHANGED))))
GDS_LAYERS := build/gds_layers
GDS_LAYERS_THREADS ?= 8
gds_layers_run = $(LAYOUT_PYTHON) scripts/gds_layers.py --reference $(1) --changed $(2) --top $(TOP) \
    --layer-map $(GDS_LAYER_MAP) --out $(3) --frozen $(GDS_FROZEN_LAYERS) --threads $(GDS_LAYERS_THREADS)

gds-layers:
	$(call gds_layers_run,$(GDS_REFERENCE),$(GDS_CHANGED),$(GDS_LAYERS)/$(GDS_CHANGED_NAME).tsv)

# One gate shape moved inside one standard cell must fail. A copy with only an M2 shape added must pass
# first, with M2 listed, so that a check that fails on every input cannot pass this target.
gds-layers-bad:
	mkdir -p $(GDS_LAYERS)
	python3 scripts/gds_stream.py add $(GDS_REFERENCE) $(GDS_LAYERS)/m2_added.gds $(GDS_ADD)
	$(call gds_layers_run,$(GDS_REFERENCE),$(GDS_LAYERS)/m2_added.gds,$(GDS_LAYERS)/m2_added.tsv)
	awk -F '\t' '$$1 == "20/0" && $$3 == "differs" {found = 1} END {exit !found}' $(GDS_LAYERS)/m2_added.tsv
	python3 scripts/gds_stream.py move $(GDS_REFERENCE) $(GDS_LAYERS)/gate_moved.gds $(GDS_MOVE)
	$(call gds_layers_run,$(GDS_REFERENCE),$(GDS_LAYERS)/gate_moved.gds,$(GDS_LAYERS)/gate_moved.tsv) --expect-fail
