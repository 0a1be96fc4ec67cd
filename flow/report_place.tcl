# Placement reports and views

set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
write_def $results/3_place.def
write_verilog -remove_cells {TAPCELL_ASAP7_75t_L TAPCELL_ASAP7_75t_R TAPCELL_ASAP7_75t_SL} $results/3_place.v

# Report the worst setup paths at the slow corner, overall and by macro group
estimate_parasitics -placement
report_checks -path_delay max -scenes slow -group_path_count 40 -format end > $reports/3_place_setup_end.rpt
report_checks -path_delay max -scenes slow -group_path_count 10 -fields {slew capacitance fanout} -digits 1 > $reports/3_place_setup.rpt
foreach {group pattern} {vip *u_vip_way* pool *u_pool_v* dip *u_dip_bank*} {
    set macros [get_cells -filter "ref_name =~ fakeram*" $pattern]
    report_checks -path_delay max -scenes slow -from $macros -group_path_count 3 -digits 1 > $reports/3_place_setup_$group.rpt
}
report_checks -path_delay min -scenes fast -group_path_count 20 -format end > $reports/3_place_hold_end.rpt
set wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
puts "report_place: setup WNS [format %.1f $wns] ps, TNS [format %.1f $tns] ps at placement"
