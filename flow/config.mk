# Layout settings for l4lb_rewrite

export PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
BUILD_DIR ?= $(PROJECT_DIR)/build/flow

# Design
export DESIGN_NAME = l4lb_rewrite
export DESIGN_NICKNAME = l4lb_rewrite
export PLATFORM = asap7

# Synthesized netlist and functional constraints
export SYNTH_NETLIST_FILES = $(BUILD_DIR)/synth/l4lb_rewrite.v
export VERILOG_FILES = $(SYNTH_NETLIST_FILES)
export SDC_FILE = $(PROJECT_DIR)/constraints/func.sdc
export PROJECT_SDC = $(SDC_FILE)

# Libraries: LVT first for flops and clock buffers, then RVT and SLVT
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
MACRO_NAMES = fakeram_256x128 fakeram_256x64 fakeram7_64x256
MACRO_DIR = $(PLATFORM_DIR)
export ADDITIONAL_LEFS = $(foreach m,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(m).lef)
export ADDITIONAL_LIBS = $(foreach m,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Outline: an L, the bounding box less its north-east quadrant
# The core holds the first synthesis' cells, scan flops, 5,000 hold buffers and the macros at 46% of the L.
export DIE_SIDE = 245
export NOTCH_X = 122.5
export NOTCH_Y = 122.5
export CORE_MARGIN = 1.08
export DIE_AREA = 0 0 $(DIE_SIDE) $(DIE_SIDE)
export CORE_AREA = $(CORE_MARGIN) $(CORE_MARGIN) $(shell echo "$(DIE_SIDE) - $(CORE_MARGIN)" | bc) $(shell echo "$(DIE_SIDE) - $(CORE_MARGIN)" | bc)
export TARGET_UTILIZATION = 46

# Floorplan hooks
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/floorplan.tcl
export IO_CONSTRAINTS = $(PROJECT_DIR)/flow/pins.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/macros.tcl
export POST_MACRO_PLACE_TCL = $(PROJECT_DIR)/flow/macros.tcl
export POST_TAPCELL_TCL = $(PROJECT_DIR)/flow/channels.tcl
export PDN_TCL = $(PROJECT_DIR)/flow/pdn.tcl
export POST_PDN_TCL = $(PROJECT_DIR)/flow/check_supply.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1

# Placement
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_DIR)/flow/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/check_constraints.tcl
export POST_DETAIL_PLACE_TCL = $(PROJECT_DIR)/flow/report_place.tcl
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export IO_PLACER_H = M4
export IO_PLACER_V = M5

# Routing layers: signals on M2 to M7, M8 and M9 for supply only
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7

# Scan
export SCAN_CHAINS = 24
export SCAN_FLOP_MASTER_PREFIX = SDFH
export LOCKUP_LATCH = DLLx1_ASAP7_75t_L
export SCAN_BUFFER = BUFx4_ASAP7_75t_L

# Clock tree
# The trees are built for skew, not for useful skew. The targets hold at the slow corner for the registers of clk.
export CLOCK_SKEW_TARGET = 30
export CLOCK_INSERTION_TARGET = 360
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/cts_prepare.tcl
export POST_CTS_TCL = $(PROJECT_DIR)/flow/cts_finish.tcl
export FUNCTIONAL_SDC = $(SDC_FILE)
export SKIP_CTS_REPAIR_TIMING = 1

# Repair
# Setup keeps 20 ps in hand for the later kit update. Hold keeps 10 ps at both corners for extraction.
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 20
# Slew is repaired 10% inside the SDC limits at placement, because routed wires come out longer than the estimate.
export SLEW_MARGIN = 10
export SKIP_REPORT_METRICS = 1

# Routing
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/grt_prepare.tcl
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/report_grt.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# ECO
# Hold is repaired again on the routed design, at the ends under 4 ps on extracted parasitics.
export ECO_HOLD_MARGIN = 4

# Finishing
# The kit has no metal density rules, so the rows get filler cells and no metal fill is drawn.
export PRE_FINAL_REPORT_TCL = $(PROJECT_DIR)/flow/final_prepare.tcl
