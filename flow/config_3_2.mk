# Layout settings for release 3.2

include $(dir $(lastword $(MAKEFILE_LIST)))config_3_0.mk

# Repair
# With the 3.0 margin of 2 ps after the tree, the first 3.2 layout kept 2,587 hold cells after routing. As in release
# 4.0, the tree step repairs only paths more than 10 ps short and leaves the rest to the routed hold ECO, which works
# on extracted parasitics.
export HOLD_SLACK_MARGIN = -10
