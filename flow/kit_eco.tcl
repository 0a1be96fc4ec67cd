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

# Swap each banned cell in place for its nearest allowed master, which has the same pins
set banned [kit_banned]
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

# Legalize only the new and changed cells, with every other cell locked
set changed {}
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start $name] || [lindex [dict get $start $name] 0] ne [[$inst getMaster] getName]} {
        lappend changed $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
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
puts $record "added $added"
puts $record "resized $resized"
puts $record "moved $moved"
puts $record "nets_rerouted [dict size $nets]"
close $record

orfs_write_db $results/6_1_fill.odb
write_sdc -no_timestamp $results/6_1_fill.sdc
