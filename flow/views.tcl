# Hand-off views

set top $::env(DESIGN_NAME)
set views $::env(VIEWS_DIR)
set task $::env(VIEW_TASK)

# Read the final layout and one corner's libraries
read_db $::env(FINAL_DB)
foreach file $::env(VIEW_LIBS) { read_liberty $file }

# Extract the routed metal, then read the constraints and the parasitics again.
# The port budgets in the SDC count from the propagated tree, and a load set after the parasitics is
# timed wrongly until they are read again.
set ::clock_tree_built 1
set spef $views/${top}_[expr {$task eq "corner" ? $::env(VIEW_CORNER) : $::env(VIEW_MODE)}].spef
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
read_sdc $::env(VIEW_SDC)
read_spef $spef

if {$task eq "corner"} {
    # Write one corner's timing model from constraints without driving cells
    set corner $::env(VIEW_CORNER)
    write_timing_model -library_name ${top}_$corner $views/${top}_$corner.lib
    puts "views: $corner timing model and parasitics written"

    # Write the abstract once, with the slow corner
    if {$corner eq "slow"} {
        write_abstract_lef -bloat_occupied_layers $views/$top.lef
        puts "views: abstract written"
    }
} else {
    # Write one mode's constraints as the timer resolved them on this layout
    set mode $::env(VIEW_MODE)
    file delete $spef
    write_sdc -no_timestamp $views/${top}_$mode.sdc
    puts "views: $mode constraints written"
}
