# Release 1.1 functional ECO on the 1.0 ECO database

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PROJECT_DIR)/flow/kit_classes.tcl
load_design 6_0_start.odb 6_0_start.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

set db [ord::get_db]
set block [ord::get_db_block]
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

# Record every cell's master and place in the start database
set start [dict create]
foreach inst [$block getInsts] {
    dict set start [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# Commands of the generated patch. Names from the netlist may hold brackets, which the database keeps escaped.
proc eco_find_inst {name} {
    set block [ord::get_db_block]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { set inst [$block findInst [string map {[ \\[ ] \\]} $name]] }
    if {$inst eq "NULL"} { error "func_eco: no instance $name" }
    return $inst
}

proc eco_pin_net {name pin} {
    set iterm [[eco_find_inst $name] findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "func_eco: no net on $name/$pin" }
    return [$iterm getNet]
}

proc eco_port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} { set bterm [[ord::get_db_block] findBTerm [string map {[ \\[ ] \\]} $name]] }
    if {$bterm eq "NULL"} { error "func_eco: no port $name" }
    return [$bterm getNet]
}

# A master that the updated kit bans is replaced as in the kit update
proc eco_cell {name master} {
    if {[lsearch -exact $::banned $master] >= 0} { set master [kit_replacement $master] }
    set cell [$::db findMaster $master]
    if {$cell eq "NULL"} { error "func_eco: no master $master" }
    set inst [odb::dbInst_create $::block $cell $name]
    if {$inst eq "NULL"} { error "func_eco: could not create $name" }
    lappend ::eco_new $inst
}

proc eco_new_net {name} {
    set net [odb::dbNet_create $::block $name]
    if {$net eq "NULL"} { error "func_eco: could not create net $name" }
    return $net
}

proc eco_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} { error "func_eco: no net $name" }
    return $net
}

proc eco_connect {name pin net} {
    set iterm [[eco_find_inst $name] findITerm $pin]
    if {$iterm eq "NULL"} { error "func_eco: no pin $name/$pin" }
    $iterm connect $net
}

proc eco_reconnect {name pin net} {
    set iterm [[eco_find_inst $name] findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} { lappend ::eco_touched [$old getName] }
    $iterm disconnect
    $iterm connect $net
    lappend ::eco_touched [$net getName]
}

# Apply the patch
set banned [kit_banned]
set eco_new {}
set eco_touched {}
source $::env(FUNC_ECO_PATCH)
puts "func_eco: [llength $eco_new] cells added by the patch"

# Sweep the old cone's gates that drive nothing any more, and note the nets that lose a load
proc drives_nothing {inst} {
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        if {[llength [$net getBTerms]]} { return 0 }
        foreach load [$net getITerms] {
            if {![$load isOutputSignal]} { return 0 }
        }
    }
    return 1
}

set swept 0
set swept_masters [dict create]
set candidates [lmap name $eco_old_cone { eco_find_inst $name }]
set changed 1
while {$changed} {
    set changed 0
    set remaining {}
    foreach inst $candidates {
        if {![drives_nothing $inst]} {
            lappend remaining $inst
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} continue
            if {[$iterm isOutputSignal]} {
                $iterm disconnect
                if {[llength [$net getITerms]] == 0} { odb::dbNet_destroy $net }
            } else {
                lappend eco_touched [$net getName]
            }
        }
        dict incr swept_masters [[$inst getMaster] getName]
        odb::dbInst_destroy $inst
        incr swept
        set changed 1
    }
    set candidates $remaining
}
puts "func_eco: $swept gates of the old cones swept"

# Put each new cell at the mean place of the cells it connects to, a few times over, so that chains of new
# cells settle between their sources and loads
remove_fillers
for {set pass 0} {$pass < 4} {incr pass} {
    foreach inst $eco_new {
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} continue
            foreach other [$net getITerms] {
                set peer [$other getInst]
                if {$peer eq $inst || [$peer getPlacementStatus] eq "NONE"} continue
                if {$pass == 0 && [lsearch -exact $eco_new $peer] >= 0} continue
                lassign [$peer getLocation] x y
                lappend xs $x
                lappend ys $y
            }
        }
        if {![llength $xs]} continue
        $inst setLocation [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
        $inst setPlacementStatus PLACED
    }
}

# Legalize the new cells with every other cell locked
set locked {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $eco_new $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }

# Time both corners on the start wires, extracted with the updated capacitance. The new nets have no wires
# yet, so their delay is estimated from placement.
estimate_parasitics -placement
foreach corner {slow fast} { read_spef -corner $corner $results/6_0_start.spef }
puts [format "func_eco: after the patch, setup WNS %.1f ps at slow, hold WNS %.1f ps at fast, %d pins over the transition limits" \
    [worst_slack -max -scene slow] [worst_slack -min -scene fast] [sta::max_slew_violation_count]]

# One round: repair on the present parasitics, legalize what changed since the snapshot of masters, and
# reroute the nets of the changed cells and the extra nets
proc repair_round {round snapshot extra_nets} {
    set block [ord::get_db_block]
    set reports $::env(REPORTS_DIR)
    global_route -start_incremental

    # Repair transitions and capacitance, then setup at the slow corner, then hold at the fast one.
    # No placed cell is moved by the repair; new cells go beside their nets.
    repair_design -slew_margin $::env(FUNC_ECO_SLEW_MARGIN) -cap_margin 0 -verbose
    repair_timing -setup -setup_margin $::env(FUNC_ECO_SETUP_MARGIN) -skip_cell_moves -skip_placing_again -verbose
    repair_timing -hold -hold_margin $::env(FUNC_ECO_HOLD_MARGIN) -setup_margin 0 -hold_missed_only -skip_cell_moves \
        -skip_placing_again -verbose
    puts [format "func_eco: round %d after repair, setup WNS %.1f ps at slow, hold WNS %.1f ps at fast, %d pins over the transition limits" \
        $round [worst_slack -max -scene slow] [worst_slack -min -scene fast] [sta::max_slew_violation_count]]

    # Legalize only the new and changed cells, with every other cell locked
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

    # Reroute every net that meets a changed cell, and the nets that lost or changed a pin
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
        if {$net ne "NULL" && ![$net isSpecial]} { dict set nets $name $net }
    }
    dict for {name net} $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    puts "func_eco: round $round, [llength $changed] cells new or changed, [dict size $nets] nets to reroute"
    global_route -end_incremental
    detailed_route -output_drc $reports/6_0_func_eco_drc_$round.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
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
    puts [format "func_eco: round %d routed and extracted, setup WNS %.1f ps at slow, hold WNS %.1f ps at fast, %d pins over the transition limits" \
        $round $setup $hold $over]
    return [expr {$over > 0 || $setup < 0 || $hold < 0}]
}

# Round 1 against the start masters; the new cells are not in the snapshot, so they count as changed
set snapshot [dict create]
dict for {name entry} $start { dict set snapshot $name [lindex $entry 0] }
set eco_touched [lsort -unique $eco_touched]
set rerouted [repair_round 1 $snapshot $eco_touched]

# Round 2 on the routed and extracted wires, where round 1 left a miss
if {[extract_round 1]} {
    set snapshot [dict create]
    foreach inst [$block getInsts] { dict set snapshot [$inst getName] [[$inst getMaster] getName] }
    set rerouted [lsort -unique [concat $rerouted [repair_round 2 $snapshot {}]]]
    extract_round 2
}

# Count the cells that are new, removed, resized or moved against the start database
set added 0
set resized 0
set moved 0
set present [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] isFiller]} continue
    dict set present $name 1
    if {![dict exists $start $name]} {
        incr added
        continue
    }
    lassign [dict get $start $name] master x y orient
    if {$master ne [[$inst getMaster] getName]} { incr resized }
    if {[list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]} { incr moved }
}
set removed 0
dict for {name entry} $start {
    if {![dict exists $present $name] && ![[$db findMaster [lindex $entry 0]] isFiller]} { incr removed }
}
puts "func_eco: $added cells added, $removed removed, $resized resized, $moved moved, [llength $rerouted] nets rerouted"

# Fill the rows again and connect the new cells' supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

set record [open $reports/6_0_func_eco_changes.txt w]
puts $record "patched [llength $eco_new]"
puts $record "swept $swept"
dict for {master count} $swept_masters { puts $record "swept_master $master $count" }
puts $record "added $added"
puts $record "removed $removed"
puts $record "resized $resized"
puts $record "moved $moved"
puts $record "nets_rerouted [llength $rerouted]"
close $record

orfs_write_db $results/6_1_fill.odb
write_sdc -no_timestamp $results/6_1_fill.sdc
