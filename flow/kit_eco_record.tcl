# Timing record of a routed database at one corner

source $::env(PROJECT_DIR)/flow/kit_classes.tcl
set corner $::env(RECORD_CORNER)
set out $::env(RECORD_OUT)

# Load the database, one corner's libraries, the constraints and the extracted parasitics
read_db $::env(RECORD_ODB)
foreach file $::env(RECORD_LIBS) { read_liberty $file }
set ::clock_tree_built 1
read_sdc $::env(RECORD_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(RECORD_SPEF)

# Count the banned masters once, at the slow corner
if {$corner eq "SS"} {
    set banned [kit_count_banned ${out}_banned.txt]
    puts "record: $banned banned cells"
}

# Setup, hold and the worst transition
set setup [worst_slack -max]
set hold [worst_slack -min]
set setup_tns [total_negative_slack -max]
set hold_tns [total_negative_slack -min]
set over [sta::max_slew_violation_count]

# Find the largest transition: with a 1 ps limit on every pin, the worst slack is the largest edge
set_max_transition 1 [current_design]
set_max_transition -clock_path 1 [all_clocks]
report_check_types -max_slew -format end > ${out}_slew.rpt
set worst_pin ""
set worst_slew 0.0
foreach line [split [read [set file [open ${out}_slew.rpt]]] "\n"] {
    if {[regexp {^(\S+)\s+[0-9.]+\s+([0-9.]+)\s+-?[0-9.]+ \((MET|VIOLATED)\)} $line -> worst_pin worst_slew]} break
}
close $file
if {$worst_pin eq ""} { error "record: no slew line in ${out}_slew.rpt" }

set file [open $out.txt w]
puts $file [format "corner %s setup_wns_ps %.1f setup_tns_ps %.1f hold_wns_ps %.1f hold_tns_ps %.1f worst_slew_ps %.1f worst_slew_pin %s pins_over_limit %d" \
    $corner $setup $setup_tns $hold $hold_tns $worst_slew $worst_pin $over]
close $file
puts "record: $corner setup WNS [format %.1f $setup] ps, hold WNS [format %.1f $hold] ps, worst slew [format %.1f $worst_slew] ps at $worst_pin, $over pins over the limit"
report_checks -path_delay max -group_path_count 3 -digits 1 > ${out}_setup.rpt
report_checks -path_delay min -group_path_count 3 -digits 1 > ${out}_hold.rpt
