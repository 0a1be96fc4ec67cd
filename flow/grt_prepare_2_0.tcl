# Global route preparation for release 2.0

source $::env(PROJECT_DIR)/flow/grt_prepare.tcl

# Leave hold to the routed ECO, which times it on extracted parasitics
set ::env(HOLD_SLACK_MARGIN) $::env(GRT_HOLD_SLACK_MARGIN)
