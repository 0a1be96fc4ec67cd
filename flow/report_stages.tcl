# Setup slack by stage

# Each endpoint's setup slack at the slow corner, with its data path's cell and wire delay and cells, for the
# table by pipeline stage (scripts/stage_table.py)

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(STAGES_DB) $::env(STAGES_SDC)
# After the tree, the clocks are propagated and the port budgets follow the tree, as in the flow
if {$::env(STAGES_CLOCKS) eq "propagated"} {
    set ::clock_tree_built 1
    source $::env(FUNCTIONAL_SDC)
    set_propagated_clock [all_clocks]
}
estimate_parasitics -placement

set out [open $::env(STAGES_OUT) w]
puts $out "# group\tendpoint\tstartpoint\tslack_ps\tarrival_ps\tcell_ps\twire_ps\tcells"
set ends [find_timing_paths -path_delay max -scenes slow -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
foreach end $ends {
    set start_pin [$end startpoint]
    set cell 0.0
    set wire 0.0
    set masters {}
    set started 0
    set prev_inst ""
    set prev_time 0.0
    foreach point [$end points] {
        set pin [$point pin]
        set time [$point arrival]
        set inst [$pin instance]
        if {!$started} {
            if {$pin eq $start_pin} {
                set started 1
                set prev_inst $inst
                set prev_time $time
            }
            continue
        }
        set step [expr {$time - $prev_time}]
        if {$inst ne "" && $inst eq $prev_inst} {
            set cell [expr {$cell + $step}]
            lappend masters [get_property $inst ref_name]
        } else {
            set wire [expr {$wire + $step}]
        }
        set prev_inst $inst
        set prev_time $time
    }
    puts $out [join [list [$end path_group_name] [get_full_name [$end pin]] [get_full_name $start_pin] \
        [format %.1f [expr {[$end slack] * 1e12}]] [format %.1f [expr {[$end data_arrival_time] * 1e12}]] \
        [format %.1f [expr {$cell * 1e12}]] [format %.1f [expr {$wire * 1e12}]] [join $masters ,]] \t]
}
close $out
puts "report_stages: [llength $ends] endpoints written to $::env(STAGES_OUT)"
