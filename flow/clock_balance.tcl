# pclk's tree delayed to clk's latency

# In shift mode the tester drives clk and pclk in phase, and the staged entry (wr_data to w_data) is timed
# from pclk's short tree into clk's long one. Buffers at pclk's root bring the mean latency of its registers
# to that of clk's at the slow corner, so that those paths need little hold padding. Functional mode bounds
# the crossing without clock latency, and pclk's port budgets follow its own mean.
set ::clock_tree_built 1
source $::env(FUNCTIONAL_SDC)
estimate_parasitics -placement

proc mean_register_latency {clock} {
    set sum 0.0
    set count 0
    dict for {pin time} [dict get [::clock_arrival::sinks $clock] slow] {
        if {![string match SDFH* [get_property [get_cells -of_objects $pin] ref_name]]} continue
        set sum [expr {$sum + $time}]
        incr count
    }
    if {!$count} { error "clock_balance: no register of $clock" }
    return [expr {$sum / $count}]
}

set target [mean_register_latency clk]
set root [lindex [get_pins -of_objects [get_nets pclk] -filter "direction == input"] 0]
set added 0
for {set step 0} {$step < 16} {incr step} {
    set latency [mean_register_latency pclk]
    puts [format "clock_balance: pclk %.1f ps, clk %.1f ps at slow" $latency $target]
    if {$latency >= $target - $::env(CLOCK_BALANCE_STEP)} break
    set buffer [insert_buffer -buffer_cell $::env(CLOCK_BALANCE_BUFFER) -load_pins $root -buffer_name pclk_delay \
        -net_name pclk_delay_net]
    set root [get_pins -of_objects $buffer -filter "direction == input"]
    set inst [sta::sta_to_db_inst $buffer]
    [[$inst findITerm Y] getNet] setSigType CLOCK
    [[$inst findITerm A] getNet] setSigType CLOCK
    estimate_parasitics -placement
    incr added
}
if {$added} { detailed_placement }
puts "clock_balance: $added buffers at pclk's root"
