# Kit update ECO on the frozen database

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PROJECT_DIR)/flow/kit_classes.tcl
load_design 6_0_frozen.odb 6_0_frozen.sdc
set_propagated_clock [all_clocks]

set db [ord::get_db]
set block [ord::get_db_block]
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

# Record every cell's master and place in the frozen database
set start [dict create]
foreach inst [$block getInsts] {
    dict set start [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# Remove pairs of inverters in series that hold a banned cell, where the first drives only the second and
# no port, clock or fixed net is involved. The pair's loads move to the first inverter's input net, which is
# routed again.
proc remove_inverter_pairs {block banned} {
    set pairs {}
    foreach inst [$block getInsts] {
        if {![string match INV* [[$inst getMaster] getName]] || [$inst isDoNotTouch]} continue
        set net [[$inst findITerm Y] getNet]
        if {$net eq "NULL" || [llength [$net getBTerms]] || [$net getSigType] ne "SIGNAL"} continue
        set loads [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? [continue] : $iterm} }]
        if {[llength $loads] != 1 || [[[lindex $loads 0] getMTerm] getName] ne "A"} continue
        set second [[lindex $loads 0] getInst]
        if {![string match INV* [[$second getMaster] getName]] || [$second isDoNotTouch]} continue
        if {[lsearch -exact $banned [[$inst getMaster] getName]] < 0 && [lsearch -exact $banned [[$second getMaster] getName]] < 0} continue
        lappend pairs [list [$inst getName] [$second getName]]
    }
    set used [dict create]
    set nets {}
    foreach pair $pairs {
        if {[dict exists $used [lindex $pair 0]] || [dict exists $used [lindex $pair 1]]} continue
        set first [$block findInst [lindex $pair 0]]
        set second [$block findInst [lindex $pair 1]]
        set source [[$first findITerm A] getNet]
        set middle [[$first findITerm Y] getNet]
        set sink [[$second findITerm Y] getNet]
        if {$source eq "NULL" || $sink eq "NULL" || [$source getSigType] ne "SIGNAL" || [$sink getSigType] ne "SIGNAL"} continue
        if {[llength [$sink getBTerms]]} continue
        dict set used [lindex $pair 0] 1
        dict set used [lindex $pair 1] 1
        foreach iterm [$sink getITerms] {
            if {[$iterm isOutputSignal]} continue
            $iterm disconnect
            $iterm connect $source
        }
        odb::dbInst_destroy $first
        odb::dbInst_destroy $second
        odb::dbNet_destroy $middle
        odb::dbNet_destroy $sink
        lappend nets [$source getName]
    }
    puts "kit_eco: [llength $nets] inverter pairs removed"
    return $nets
}
set banned [kit_banned]
set pair_nets [remove_inverter_pairs $block $banned]

# Swap each banned cell in place for its nearest allowed master, which has the same pins
set swaps [dict create]
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[lsearch -exact $banned $name] < 0} continue
    set target [kit_replacement $name]
    set master [$db findMaster $target]
    if {$master eq "NULL"} { error "kit_eco: no master $target for $name" }
    if {![$inst swapMaster $master]} { error "kit_eco: $target does not fit the pins of [$inst getName]" }
    dict incr swaps "$name -> $target"
}
dict for {swap count} $swaps { puts [format "kit_eco: %-50s %6d" $swap $count] }

# Time both corners on the frozen wires, extracted with the updated capacitance
foreach corner {slow fast} { read_spef -corner $corner $results/6_0_frozen.spef }
puts [format "kit_eco: after the swaps, setup WNS %.1f ps at slow, hold WNS %.1f ps at fast, %d pins over the transition limits" \
    [worst_slack -max -scene slow] [worst_slack -min -scene fast] [sta::max_slew_violation_count]]

# Take out the filler cells, and let global routing follow the edits
remove_fillers
global_route -start_incremental

# Repair transitions and capacitance, then setup at the slow corner, then hold at the fast one.
# No placed cell is moved by the repair; new cells go beside their nets.
repair_design -slew_margin 0 -cap_margin 0 -verbose
repair_timing -setup -setup_margin $::env(KIT_ECO_SETUP_MARGIN) -skip_cell_moves -skip_placing_again -verbose
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin 0 -hold_missed_only -skip_cell_moves \
    -skip_placing_again -verbose
puts [format "kit_eco: after repair, setup WNS %.1f ps at slow, hold WNS %.1f ps at fast, %d pins over the transition limits" \
    [worst_slack -max -scene slow] [worst_slack -min -scene fast] [sta::max_slew_violation_count]]

# Give each swapped cell the site beside it where one is free: it keeps its place if the extra width fits
# on its right, and moves left by that width if it fits there. The rest are left to the legalizer.
proc fit_in_rows {block swapped} {
    set edges [dict create]
    foreach row [$block getRows] {
        set box [$row getBBox]
        dict set edges [$box yMin] [list [$box xMin] [$box xMax]]
        set height [$box dy]
    }
    set base [tcl::mathfunc::min {*}[dict keys $edges]]
    set rows [dict create]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isFiller]} continue
        set box [$inst getBBox]
        set first [expr {$base + ([$box yMin] - $base) / $height * $height}]
        for {set y $first} {$y < [$box yMax]} {incr y $height} {
            dict lappend rows $y [list [$box xMin] [$box xMax] [$inst getName]]
        }
    }
    set fitted [dict create]
    set kept 0
    set shifted 0
    set left 0
    dict for {y cells} $rows {
        if {![dict exists $edges $y]} continue
        lassign [dict get $edges $y] row_start row_end
        set cells [lsort -integer -index 0 $cells]
        set count [llength $cells]
        for {set index 0} {$index < $count} {incr index} {
            lassign [lindex $cells $index] x0 x1 name
            if {![dict exists $swapped $name]} continue
            set next [expr {$index + 1 < $count ? [lindex $cells $index+1 0] : $row_end}]
            set previous [expr {$index > 0 ? [lindex $cells $index-1 1] : $row_start}]
            if {$x1 <= $next} {
                incr kept
                dict set fitted $name 1
                continue
            }
            set overlap [expr {$x1 - $next}]
            if {$x0 - $overlap >= $previous} {
                set inst [$block findInst $name]
                lassign [$inst getLocation] x y0
                $inst setLocation [expr {$x - $overlap}] $y0
                lset cells $index [list [expr {$x0 - $overlap}] [expr {$x1 - $overlap}] $name]
                incr shifted
                dict set fitted $name 1
            } else {
                incr left
            }
        }
    }
    puts "kit_eco: $kept swapped cells fit in place, $shifted moved left by the extra width, $left left to the legalizer"
    return $fitted
}
set swapped [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start $name] && [lindex [dict get $start $name] 0] ne [[$inst getMaster] getName]} { dict set swapped $name 1 }
}
set fitted [fit_in_rows $block $swapped]

# Legalize only the new cells and the changed cells that found no free site, with every other cell locked
set changed {}
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start $name] || [lindex [dict get $start $name] 0] ne [[$inst getMaster] getName]} {
        lappend changed $inst
    }
    if {[dict exists $start $name] && ![dict exists $fitted $name] && [lindex [dict get $start $name] 0] ne [[$inst getMaster] getName]} {
        continue
    }
    if {[dict exists $start $name] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }

# Count the cells that are new, resized or moved
set added 0
set resized 0
set moved 0
foreach inst $changed {
    set name [$inst getName]
    if {![dict exists $start $name]} { incr added; continue }
    incr resized
    lassign [dict get $start $name] master x y orient
    if {[list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]} { incr moved }
}
puts "kit_eco: $added cells added, $resized resized, $moved of them moved"

# Reroute every net that meets a changed cell
set nets [dict create]
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        dict set nets [$net getName] $net
    }
}
foreach name $pair_nets {
    set net [$block findNet $name]
    if {$net ne "NULL"} { dict set nets $name $net }
}
dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "kit_eco: [dict size $nets] nets to reroute"
global_route -end_incremental
detailed_route -output_drc $reports/6_0_kit_eco_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1

# Fill the rows again and connect the new cells' supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

set record [open $reports/6_0_kit_eco_changes.txt w]
dict for {swap count} $swaps { puts $record "swapped $swap $count" }
puts $record "removed [expr {2 * [llength $pair_nets]}]"
puts $record "added $added"
puts $record "resized $resized"
puts $record "moved $moved"
puts $record "nets_rerouted [dict size $nets]"
close $record

orfs_write_db $results/6_1_fill.odb
write_sdc -no_timestamp $results/6_1_fill.sdc
