# Slack after the hold ECO

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco.odb 5_route.sdc
set_propagated_clock [all_clocks]
foreach corner {slow fast} { read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco.spef }

report_checks -path_delay min -scenes fast -group_path_count 10 -digits 1 > $::env(REPORTS_DIR)/5_4_eco_hold.rpt
report_checks -path_delay max -scenes slow -group_path_count 10 -digits 1 > $::env(REPORTS_DIR)/5_4_eco_setup.rpt
set ::slack_stage 5_4_eco
source $::env(PROJECT_DIR)/flow/report_slack.tcl

# Stop the flow if the repaired design misses hold at the fast corner or setup at the slow one
set hold [worst_slack -min -scene fast]
set setup [worst_slack -max -scene slow]
if {$hold < 0 || $setup < 0} { error [format "eco_check: hold %.1f ps at fast, setup %.1f ps at slow" $hold $setup] }
puts [format "eco_check: hold WNS %.1f ps at fast, setup WNS %.1f ps at slow" $hold $setup]

# Report the transitions over the SDC limits on the extracted parasitics
report_check_types -max_slew -max_capacitance -violators -format end > $::env(REPORTS_DIR)/5_4_eco_slew.rpt
puts "eco_check: [sta::max_slew_violation_count] pins over the transition limit"
