# Layout settings for release 4.1

include $(dir $(lastword $(MAKEFILE_LIST)))config_4_0.mk

# The pins stand where the 4.0 database has them (flow/pins_4_0.tcl), so that the abstract that the derivative
# switch's top sees does not change
export PRE_IO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/pins_4_0.tcl
