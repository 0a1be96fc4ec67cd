# Netlist of a stage's database

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(NETLIST_DB) 4_cts.sdc
write_verilog -remove_cells {TAPCELL_ASAP7_75t_L TAPCELL_ASAP7_75t_R TAPCELL_ASAP7_75t_SL} $::env(NETLIST_OUT)
