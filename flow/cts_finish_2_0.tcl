# Clock tree completion for release 2.0

set ::clock_tree_built 1
source $::env(FUNCTIONAL_SDC)
estimate_parasitics -placement
source $::env(PROJECT_DIR)/flow/gate_early.tcl
source $::env(PROJECT_DIR)/flow/clock_balance.tcl
source $::env(PROJECT_DIR)/flow/flop_vt.tcl
source $::env(PROJECT_DIR)/flow/sram_clock_2_0.tcl
source $::env(PROJECT_DIR)/flow/cts_finish.tcl
