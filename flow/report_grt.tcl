# Global route reports

set reports $::env(REPORTS_DIR)

# Report paths and slack on global route parasitics
estimate_parasitics -global_routing
report_checks -path_delay max -scenes slow -group_path_count 10 -digits 1 > $reports/5_grt_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -digits 1 > $reports/5_grt_hold.rpt
set ::slack_stage 5_grt
source $::env(PROJECT_DIR)/flow/report_slack.tcl
