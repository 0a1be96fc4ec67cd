# Hold slack before hold repair, by endpoint

# The hold cells that repair added after the tree are taken out again, and every endpoint under 12 ps of hold
# slack at the fast corner is listed with the clock gates behind its start and end, as repair saw them.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(HOLD_PATHS_DB) 4_cts.sdc
set ::clock_tree_built 1
source $::env(FUNCTIONAL_SDC)
unset_case_analysis [get_ports scan_en]
unset_path_exceptions -hold -from [get_clocks pclk] -to [get_clocks clk]
unset_path_exceptions -hold -from [get_clocks clk] -to [get_clocks pclk]

# Remove the hold cells
set block [ord::get_db_block]
set names {}
foreach inst [$block getInsts] {
    if {[string match hold* [$inst getName]]} { lappend names [$inst getName] }
}
if {![llength $names]} { error "report_hold_slack: no hold cells in $::env(HOLD_PATHS_DB)" }
remove_buffers {*}$names
estimate_parasitics -placement
puts "report_hold_slack: [llength $names] hold cells removed"

# Follow a clock pin back to its clock gate, or to a port
proc clock_gate_of {pin} {
    set net [get_nets -of_objects $pin]
    for {set depth 0} {$depth < 20} {incr depth} {
        set driver [get_pins -of_objects $net -filter "direction == output"]
        if {![llength $driver]} { return port }
        set cell [get_cells -of_objects $driver]
        if {[string match ICG* [get_property $cell ref_name]]} { return [get_full_name $cell] }
        set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == input"]]
    }
    return unknown
}

# List the endpoints
# At the fast corner unless HOLD_SLACK_SCENE names another
set scene [expr {[info exists ::env(HOLD_SLACK_SCENE)] ? $::env(HOLD_SLACK_SCENE) : "fast"}]
set paths [find_timing_paths -path_delay min -scenes $scene -group_path_count 200000 -endpoint_path_count 1 -slack_max 12]
set out [open $::env(HOLD_SLACK_OUT) w]
foreach path $paths {
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    set start_gate port
    if {![get_property $start is_port]} {
        set clock [get_pins -of_objects [get_cells -of_objects $start] -filter "name == CLK"]
        if {[llength $clock]} { set start_gate [clock_gate_of $clock] }
    }
    set end_gate port
    if {![get_property $end is_port]} {
        set clock [get_pins -of_objects [get_cells -of_objects $end] -filter "name == CLK || name == clk"]
        set end_gate [expr {[llength $clock] ? [clock_gate_of $clock] : "other"}]
    }
    puts $out [format "%.1f\t%s\t%s\t%s\t%s" [get_property $path slack] [get_full_name $start] [get_full_name $end] $start_gate $end_gate]
}
close $out
puts "report_hold_slack: [llength $paths] endpoints under 12 ps"
