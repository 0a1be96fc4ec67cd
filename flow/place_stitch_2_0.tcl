# Clock gate copies, then scan stitching

source $::env(PROJECT_DIR)/flow/gate_clone.tcl
source $::env(PROJECT_DIR)/flow/scan_stitch.tcl
