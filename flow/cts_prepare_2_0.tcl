# Clock tree preparation for release 2.0

# Gather each tile's clock gate copies again after placement, then legalize
source $::env(PROJECT_DIR)/flow/gate_gather.tcl
detailed_placement
source $::env(PROJECT_DIR)/flow/cts_prepare.tcl
