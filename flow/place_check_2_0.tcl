# Spare cells, then the constraint checks

source $::env(PROJECT_DIR)/flow/spare_cells.tcl
source $::env(PROJECT_DIR)/flow/check_constraints.tcl
