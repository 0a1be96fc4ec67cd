# Slower scan flops where setup allows

# A scan flop whose input and output paths both keep FLOP_RVT_SLACK ps of setup slack at the slow corner
# becomes RVT. Its clock-to-output is about 6 ps longer at the fast corner, which pays for much of the hold
# that a flop-to-flop path between two clock gates lacks, and it leaks less.
set ::clock_tree_built 1
source $::env(FUNCTIONAL_SDC)
estimate_parasitics -placement
set limit $::env(FLOP_RVT_SLACK)
set candidates {}
set kept 0
foreach pin [get_pins -hierarchical */QN] {
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {![regexp {^(SDFHx\d)_ASAP7_75t_L$} $master -> base]} continue
    set output [get_property $pin slack_max]
    set input [get_property [get_pins -of_objects $cell -filter "name == D"] slack_max]
    if {$output eq "INF" || $input eq "INF" || $output < $limit || $input < $limit} {
        incr kept
        continue
    }
    lappend candidates [list $cell ${base}_ASAP7_75t_R]
}

# Swap them all once the slacks are read, since each swap sets the timing to be updated again
foreach candidate $candidates {
    replace_cell {*}$candidate
}
puts "flop_vt: [llength $candidates] scan flops made RVT, $kept kept"
