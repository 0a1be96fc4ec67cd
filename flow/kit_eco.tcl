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
# Fold a banned inverter into the buffer that is its only load: the buffer becomes the inverter of the same
# drive and Vt, in its own place, and takes the banned inverter's input. The logic is unchanged, one stage
# less lies on the path, and the banned cell leaves the row instead of growing by a site. Hold repair later
# restores what the lost stage took from a hold path.
proc fold_inverters {block banned} {
    set db [ord::get_db]
    set folds {}
    foreach inst [$block getInsts] {
        if {[lsearch -exact $banned [[$inst getMaster] getName]] < 0 || [$inst isDoNotTouch]} continue
        set net [[$inst findITerm Y] getNet]
        if {$net eq "NULL" || [llength [$net getBTerms]] || [$net getSigType] ne "SIGNAL"} continue
        set loads [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? [continue] : $iterm} }]
        if {[llength $loads] != 1 || [[[lindex $loads 0] getMTerm] getName] ne "A"} continue
        set buffer [[lindex $loads 0] getInst]
        if {[$buffer isDoNotTouch] || ![regexp {^BUFx([2-6])f?_ASAP7_75t_(L|R|SL)$} [[$buffer getMaster] getName] -> drive vt]} continue
        set source [[$inst findITerm A] getNet]
        if {$source eq "NULL" || [$source getSigType] ne "SIGNAL"} continue
        set master [$db findMaster INVx${drive}_ASAP7_75t_$vt]
        if {$master eq "NULL"} { error "kit_eco: no master INVx${drive}_ASAP7_75t_$vt" }
        lappend folds [list $inst $buffer $source $net $master]
    }
    set nets {}
    foreach fold $folds {
        lassign $fold inst buffer source net master
        lassign [$buffer getLocation] x y
        if {![$buffer swapMaster $master]} { error "kit_eco: [$master getName] does not fit the pins of [$buffer getName]" }
        $buffer setLocation $x $y
        set input [$buffer findITerm A]
        $input disconnect
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        $input connect $source
        lappend nets [$source getName]
    }
    puts "kit_eco: [llength $nets] inverters folded into the buffer they drive"
    return $nets
}

set banned [kit_banned]
set pair_nets {}
if {$::env(KIT_ECO_PAIRS)} { set pair_nets [remove_inverter_pairs $block $banned] }
set fold_nets {}
if {$::env(KIT_ECO_FOLD)} { set fold_nets [fold_inverters $block $banned] }

# Swap each banned cell in place for its nearest allowed master, which has the same pins
set swaps [dict create]
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[lsearch -exact $banned $name] < 0} continue
    set target [kit_replacement $name]
    set master [$db findMaster $target]
    if {$master eq "NULL"} { error "kit_eco: no master $target for $name" }
    lassign [$inst getLocation] x y
    if {![$inst swapMaster $master]} { error "kit_eco: $target does not fit the pins of [$inst getName]" }
    # A mirrored cell keeps its right edge when its master changes: put its left edge back.
    $inst setLocation $x $y
    dict incr swaps "$name -> $target"
}
dict for {swap count} $swaps { puts [format "kit_eco: %-50s %6d" $swap $count] }

# Time both corners on the frozen wires, extracted with the updated capacitance
foreach corner {slow fast} { read_spef -corner $corner $results/6_0_frozen.spef }
puts [format "kit_eco: after the swaps, setup WNS %.1f ps at slow, hold WNS %.1f ps at fast, %d pins over the transition limits" \
    [worst_slack -max -scene slow] [worst_slack -min -scene fast] [sta::max_slew_violation_count]]

# One round: repair on the present parasitics, legalize what changed since the snapshot of masters, and
# reroute the nets of the changed cells and the extra nets
proc repair_round {round snapshot extra_nets} {
    set block [ord::get_db_block]
    set reports $::env(REPORTS_DIR)
    global_route -start_incremental

    # Repair transitions and capacitance, then setup at the slow corner, then hold at the fast one.
    # No placed cell is moved by the repair; new cells go beside their nets.
    repair_design -slew_margin 0 -cap_margin 0 -verbose
    repair_timing -setup -setup_margin $::env(KIT_ECO_SETUP_MARGIN) -skip_cell_moves -skip_placing_again -verbose
    repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin 0 -hold_missed_only -skip_cell_moves \
        -skip_placing_again -verbose
    puts [format "kit_eco: round %d after repair, setup WNS %.1f ps at slow, hold WNS %.1f ps at fast, %d pins over the transition limits" \
        $round [worst_slack -max -scene slow] [worst_slack -min -scene fast] [sta::max_slew_violation_count]]

    # Legalize only the new and changed cells, with every other cell locked. A changed cell that still fits
    # where it stands keeps its place.
    set changed {}
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $snapshot $name] || [dict get $snapshot $name] ne [[$inst getMaster] getName]} {
            lappend changed $inst
        } elseif {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }

    # Reroute every net that meets a changed cell
    set nets [dict create]
    foreach inst $changed {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} continue
            dict set nets [$net getName] $net
        }
    }
    foreach name $extra_nets {
        set net [$block findNet $name]
        if {$net ne "NULL"} { dict set nets $name $net }
    }
    dict for {name net} $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    puts "kit_eco: round $round, [llength $changed] cells new or changed, [dict size $nets] nets to reroute"
    global_route -end_incremental
    detailed_route -output_drc $reports/6_0_kit_eco_drc_$round.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
        -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
    return [dict keys $nets]
}

# Extract the routed wires with the updated rules and sign-off's via resistances, and time both corners on them
proc extract_round {round} {
    set results $::env(RESULTS_DIR)
    foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
        [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $results/6_0_round$round.spef
    foreach corner {slow fast} { read_spef -corner $corner $results/6_0_round$round.spef }
    set setup [worst_slack -max -scene slow]
    set hold [worst_slack -min -scene fast]
    set over [sta::max_slew_violation_count]
    puts [format "kit_eco: round %d routed and extracted, setup WNS %.1f ps at slow, hold WNS %.1f ps at fast, %d pins over the transition limits" \
        $round $setup $hold $over]
    return [expr {$over > 0 || $setup < 0 || $hold < 0}]
}

# Round 1 on the frozen wires, starting from the frozen masters
remove_fillers
set snapshot [dict create]
dict for {name entry} $start { dict set snapshot $name [lindex $entry 0] }
set rerouted [repair_round 1 $snapshot [concat $pair_nets $fold_nets]]

# Round 2 on the routed and extracted wires, where round 1 left a miss
if {[extract_round 1]} {
    set snapshot [dict create]
    foreach inst [$block getInsts] { dict set snapshot [$inst getName] [[$inst getMaster] getName] }
    set rerouted [lsort -unique [concat $rerouted [repair_round 2 $snapshot {}]]]
    extract_round 2
}

# Count the cells that are new, resized or moved against the frozen database
set added 0
set resized 0
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] isFiller]} continue
    if {![dict exists $start $name]} {
        incr added
        continue
    }
    lassign [dict get $start $name] master x y orient
    if {$master ne [[$inst getMaster] getName]} { incr resized }
    if {[list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]} { incr moved }
}
puts "kit_eco: $added cells added, $resized resized, $moved moved, [llength $rerouted] nets rerouted"

# Fill the rows again and connect the new cells' supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

set record [open $reports/6_0_kit_eco_changes.txt w]
dict for {swap count} $swaps { puts $record "swapped $swap $count" }
puts $record "removed [expr {2 * [llength $pair_nets]}]"
puts $record "folded [llength $fold_nets]"
puts $record "added $added"
puts $record "resized $resized"
puts $record "moved $moved"
puts $record "nets_rerouted [llength $rerouted]"
close $record

orfs_write_db $results/6_1_fill.odb
write_sdc -no_timestamp $results/6_1_fill.sdc
