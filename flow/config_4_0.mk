# Layout settings for release 4.0: the derivative switch's rectangle

include $(dir $(lastword $(MAKEFILE_LIST)))config_3_0.mk

# Outline: a rectangle of the L's area, the pipeline pitch wide
export OUTLINE = rectangle
export DIE_WIDTH = 245
export DIE_HEIGHT = 183.75
export DIE_AREA = 0 0 $(DIE_WIDTH) $(DIE_HEIGHT)
export CORE_AREA = $(CORE_MARGIN) $(CORE_MARGIN) $(shell echo "$(DIE_WIDTH) - $(CORE_MARGIN)" | bc) $(shell echo "$(DIE_HEIGHT) - $(CORE_MARGIN)" | bc)

# Macro places (doc/layout.rst, "Release 4.0 floorplan"). Of the four arrangements tried at global route (run
# r37), only the pools facing east, back to back with the VIP group, and the DIP row at the north edge kept the
# gcell edges over capacity under 3.0's 15 (8): with the pools facing west, the member-select and table-write
# wires crossed the pools on M6 alone, and with the DIP row low the head crossed under it.
export MACRO_PLAN = $(PROJECT_DIR)/flow/macro_plan_4_0.tcl
export POOL_FACE = east
export DIP_ROW = north

# Pins: new places, ordered by the pin placer after the first global placement. APB, scan and pclk take
# the upper east edge, beside DIP bank 3, where the north-east logic that they feed stands.
export PRE_IO_PLACEMENT_TCL =
export PIN_EAST_FROM = 118
export PIN_EAST_TO = 181

# Repair
# Hold is left to the routed ECO, which pads on extracted parasitics to 9 ps, and the repair after the tree
# takes only the paths more than 10 ps short. In the rectangle the ingress and the pass-through stages behind it
# took 2,306 hold cells with 3.0's margin of 2 ps after the tree, because the estimate there pads paths that
# extraction finds met; at -10 ps the database holds 1,498, at the same hold slack after the ECO (run r37).
export HOLD_SLACK_MARGIN = -10
