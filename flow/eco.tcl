# Hold ECO on the routed database

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

# Time both corners on the extracted parasitics of the routed design
foreach corner {slow fast} { read_spef -corner $corner $results/5_4_eco_before.spef }
puts [format "eco: before, hold WNS %.1f ps at fast, setup WNS %.1f ps at slow" \
    [worst_slack -min -scene fast] [worst_slack -max -scene slow]]
report_checks -path_delay min -scenes fast -group_path_count 5 -digits 1 > $reports/5_4_eco_before_hold.rpt

# Take out the filler cells, and let global routing follow the edits
remove_fillers
global_route -start_incremental
set before [dict create]
foreach inst [$block getInsts] { dict set before [$inst getName] [[$inst getMaster] getName] }

# Repair slew and capacitance on the extracted parasitics, where routing made an edge slower than placement
# foresaw
puts "eco: slew violations before: [sta::max_slew_violation_count]"
repair_design -slew_margin 0 -cap_margin 0 -verbose
puts "eco: slew violations after: [sta::max_slew_violation_count]"

# Repair hold at the fast corner without giving up the setup margin at the slow one.
# Only ends under the margin get cells, and no placed cell moves.
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin $::env(SETUP_SLACK_MARGIN) \
    -hold_missed_only -skip_cell_moves -skip_placing_again -verbose

# Legalize only the new and resized cells, with every other cell locked
set changed {}
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
        lappend changed $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
puts "eco: [llength $changed] cells added or resized"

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
puts "eco: [dict size $nets] nets to reroute"
global_route -end_incremental
detailed_route -output_drc $reports/5_4_eco_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1

# Fill the rows again and connect the new cells' supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

orfs_write_db $results/5_4_eco.odb
write_def $results/5_4_eco.def
