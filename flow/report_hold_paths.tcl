# Hold paths through hold repair cells

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(HOLD_PATHS_DB) 4_cts.sdc
set ::clock_tree_built 1
source $::env(FUNCTIONAL_SDC)
unset_case_analysis [get_ports scan_en]
unset_path_exceptions -hold -from [get_clocks pclk] -to [get_clocks clk]
unset_path_exceptions -hold -from [get_clocks clk] -to [get_clocks pclk]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Sample the endpoints that hold cells drive, through chains of them
set block [ord::get_db_block]
set ends [dict create]
foreach inst [$block getInsts] {
    if {![string match hold* [$inst getName]]} continue
    set out ""
    foreach iterm [$inst getITerms] { if {[$iterm isOutputSignal]} { set out [$iterm getNet] } }
    foreach iterm [$out getITerms] {
        if {[$iterm isOutputSignal]} continue
        if {[string match hold* [[$iterm getInst] getName]]} continue
        dict set ends "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" 1
    }
}
puts "hold_paths: [dict size $ends] endpoints behind hold cells"
foreach pin {in_head[100] in_desc[100]} {
    report_checks -path_delay min -scenes fast -from [get_ports $pin] -format full_clock_expanded -digits 1
}
report_checks -path_delay min -scenes fast -from [get_clocks pclk] -to [get_clocks clk] -format full_clock_expanded -digits 1
set count 0
foreach end [dict keys $ends] {
    if {[incr count] % $::env(HOLD_PATHS_STEP)} continue
    report_checks -path_delay min -scenes fast -through [get_pins $end] -format full_clock_expanded -digits 1 -fields {fanout}
}
