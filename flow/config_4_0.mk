# Layout settings for release 4.0: the derivative switch's rectangle

include $(dir $(lastword $(MAKEFILE_LIST)))config_3_0.mk

# Outline: a rectangle of the L's area, the pipeline pitch wide
export OUTLINE = rectangle
export DIE_WIDTH = 245
export DIE_HEIGHT = 183.75
export DIE_AREA = 0 0 $(DIE_WIDTH) $(DIE_HEIGHT)
export CORE_AREA = $(CORE_MARGIN) $(CORE_MARGIN) $(shell echo "$(DIE_WIDTH) - $(CORE_MARGIN)" | bc) $(shell echo "$(DIE_HEIGHT) - $(CORE_MARGIN)" | bc)

# Macro places (doc/layout.rst, "Release 4.0 floorplan")
export MACRO_PLAN = $(PROJECT_DIR)/flow/macro_plan_4_0.tcl

# Pins: new places, ordered by the pin placer after the first global placement. APB, scan and pclk take
# the east edge above the DIP row.
export PRE_IO_PLACEMENT_TCL =
export PIN_EAST_FROM = 118
export PIN_EAST_TO = 181
