# Ingress clock gates on early branches of their own

# The registers that capture the ingress ports take their clock early. Inputs change at the mean clock
# arrival, and with the derates on the whole tree a register at the mean misses hold there by about 20 ps at
# the fast corner. Each entry of EARLY_CLOCK_GATES is a pattern of gate copies and the advance in ps at the
# slow corner. A matching copy leaves its leaf net for a chain of buffers from the output of the tree's root
# buffer, which grows one buffer at a time until the copy's clock comes nearest that much earlier. The first
# buffer stands beside the root and drives the long wire, so that the root's net keeps its load.
set block [ord::get_db_block]
set db [ord::get_db]
set master [$db findMaster $::env(EARLY_CLOCK_BUFFER)]

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
}

proc arrival {inst} {
    return [get_property [get_pins [$inst getName]/Y] arrival_max_rise]
}

# Find the root buffer's output net
set root ""
foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} { set root $inst }
}
if {$root eq ""} { error "gate_early: no root buffer on clk" }
set root_net [[$root findITerm Y] getNet]

# With EARLY_CLOCK_FEED = port, spread chains start on the clock port's net ahead of the root buffer, which
# gains that buffer's delay
set early_feed $root_net
if {[info exists ::env(EARLY_CLOCK_FEED)] && $::env(EARLY_CLOCK_FEED) eq "port"} {
    set early_feed [[$block findBTerm clk] getNet]
}

# With EARLY_CLOCK_SPREAD, a chain of n buffers stands evenly on the line from the root to the gate, the first
# beside the root, so that no buffer drives the whole distance. Every n from 1 to EARLY_CLOCK_MAX is tried, and
# the chain whose end comes nearest the target is kept.
proc early_chain_place {chain root_x root_y gate_x gate_y} {
    set count [llength $chain]
    set index 0
    foreach buffer $chain {
        set x [expr {int($root_x + ($gate_x - $root_x) * double($index) / $count)}]
        set y [expr {int($root_y + ($gate_y - $root_y) * double($index) / $count)}]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        incr index
    }
}
proc early_chain_spread {block master root_net root_x root_y gate_x gate_y pin target moved} {
    set limit [expr {[info exists ::env(EARLY_CLOCK_MAX)] ? $::env(EARLY_CLOCK_MAX) : 8}]
    set chain {}
    set feed $root_net
    set errors {}
    for {set step 0} {$step < $limit} {incr step} {
        set buffer [odb::dbInst_create $block $master early_clock_${moved}_$step]
        set output [odb::dbNet_create $block early_clock_${moved}_${step}_net]
        $output setSigType CLOCK
        [$buffer findITerm A] connect $feed
        [$buffer findITerm Y] connect $output
        $pin disconnect
        $pin connect $output
        lappend chain $buffer
        early_chain_place $chain $root_x $root_y $gate_x $gate_y
        estimate_parasitics -placement
        lappend errors [expr {[arrival $buffer] - $target}]
        set feed $output
    }
    # Keep the length whose end comes nearest the target
    set best 0
    for {set index 1} {$index < [llength $errors]} {incr index} {
        if {abs([lindex $errors $index]) < abs([lindex $errors $best])} { set best $index }
    }
    # Take the buffers after the best one off, and place the rest again
    while {[llength $chain] > $best + 1} {
        set buffer [lindex $chain end]
        set output [[$buffer findITerm Y] getNet]
        set input [[$buffer findITerm A] getNet]
        $pin disconnect
        $pin connect $input
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $output
        set chain [lrange $chain 0 end-1]
    }
    early_chain_place $chain $root_x $root_y $gate_x $gate_y
    set ::early_chain $chain
}

set moved 0
set added 0
set leaves [dict create]
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set name [string map {\\ ""} [$inst getName]]
    set advance 0
    foreach entry $::env(EARLY_CLOCK_GATES) {
        lassign [split $entry :] pattern ps
        if {[string match $pattern $name]} { set advance $ps }
    }
    if {!$advance} continue

    # Measure the gate's clock on its leaf
    set pin [$inst findITerm CLK]
    set leaf [net_driver [$pin getNet]]
    if {$leaf eq "" || ![string match BUF* [[$leaf getMaster] getName]]} { error "gate_early: $name is not driven by a clock buffer" }
    set start [arrival $leaf]
    set target [expr {$start - $advance}]
    dict set leaves [$leaf getName] 1

    # Grow the chain from the root until its end comes nearest the target
    lassign [$root getLocation] root_x root_y
    lassign [$inst getLocation] gate_x gate_y
    if {[info exists ::env(EARLY_CLOCK_SPREAD)] && $::env(EARLY_CLOCK_SPREAD)} {
        early_chain_spread $block $master $early_feed $root_x $root_y $gate_x $gate_y $pin $target $moved
        set chain $::early_chain
        estimate_parasitics -placement
        puts [format "gate_early: %s on %d buffers spread from %s, %.1f ps earlier at slow (asked %s)" \
            $name [llength $chain] [$early_feed getName] [expr {$start - [arrival [lindex $chain end]]}] $advance]
        incr added [llength $chain]
        incr moved
        continue
    }
    set feed $root_net
    set chain {}
    set best_error ""
    for {set step 0} {$step < 12} {incr step} {
        set buffer [odb::dbInst_create $block $master early_clock_${moved}_$step]
        set output [odb::dbNet_create $block early_clock_${moved}_${step}_net]
        $output setSigType CLOCK
        [$buffer findITerm A] connect $feed
        [$buffer findITerm Y] connect $output
        if {$step == 0} {
            $buffer setLocation $root_x $root_y
        } else {
            $buffer setLocation $gate_x $gate_y
        }
        $buffer setPlacementStatus PLACED
        $pin disconnect
        $pin connect $output
        lappend chain $buffer
        estimate_parasitics -placement
        set error [expr {[arrival $buffer] - $target}]
        if {$best_error ne "" && abs($error) >= abs($best_error)} {
            # One buffer too many: take the last one off again
            $pin disconnect
            $pin connect $feed
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $output
            set chain [lrange $chain 0 end-1]
            break
        }
        set best_error $error
        set feed $output
        if {$error >= 0} break
    }
    estimate_parasitics -placement
    set end [lindex $chain end]
    puts [format "gate_early: %s on %d buffers from %s, %.1f ps earlier at slow (asked %s)" \
        $name [llength $chain] [$root getName] [expr {$start - [arrival $end]}] $advance]
    incr added [llength $chain]
    incr moved
}
if {!$moved} { error "gate_early: no clock gate matches $::env(EARLY_CLOCK_GATES)" }

# Remove the leaf buffers that drive nothing now
set removed 0
foreach name [dict keys $leaves] {
    set leaf [$block findInst $name]
    set output [[$leaf findITerm Y] getNet]
    if {[llength [$output getITerms]] > 1 || [llength [$output getBTerms]]} continue
    odb::dbInst_destroy $leaf
    odb::dbNet_destroy $output
    incr removed
}
estimate_parasitics -placement
puts "gate_early: $moved clock gate copies moved onto $added buffers, $removed leaf buffers removed"
