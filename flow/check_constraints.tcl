# Constraint checks after global placement

# Fail on any query in the constraints that matches nothing
set sdc_file $::env(PROJECT_SDC)
set text [read [set channel [open $sdc_file]]]
close $channel
set empty {}
set queries 0
foreach match [regexp -all -inline -indices {\[get_(?:ports|pins|cells|nets|clocks|lib_cells) } $text] {
    set start [lindex $match 0]
    set depth 0
    for {set at $start} {$at < [string length $text]} {incr at} {
        set char [string index $text $at]
        if {$char in {[ \{}} { incr depth } elseif {$char in {] \}}} { incr depth -1 }
        if {$depth == 0} break
    }
    set query [string range $text [expr {$start + 1}] [expr {$at - 1}]]
    incr queries
    if {[llength [uplevel #0 $query]] == 0} { lappend empty $query }
}
if {[llength $empty]} { error "check_constraints: [llength $empty] queries of $sdc_file match nothing: [join $empty {, }]" }
puts "check_constraints: $queries queries of [file tail $sdc_file] each match at least one object"

# Fail on unconstrained endpoints, unclocked registers and ports without delays
set checks {-unconstrained_endpoints -no_clock -no_input_delay -no_output_delay -multiple_clock -generated_clocks -loops}
set report_file $::env(REPORTS_DIR)/3_check_setup.rpt
check_setup -verbose {*}$checks > $report_file
set report [read [set channel [open $report_file]]]
close $channel
set findings [lsearch -all -inline -regexp [split $report \n] {[Ww]arning|[Ee]rror}]
if {[llength $findings]} {
    puts $report
    error "check_constraints: check_setup reports [llength $findings] findings"
}
puts "check_constraints: check_setup is clean"
