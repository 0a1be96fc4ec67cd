# Hand-off views

set top $::env(DESIGN_NAME)
set corner $::env(VIEW_CORNER)
set task $::env(VIEW_TASK)
set_thread_count $::env(VIEW_THREADS)

# Read the database and one corner's libraries
read_db $::env(VIEW_DB)
foreach file $::env(VIEW_LIBS) { read_liberty $file }

# Read the parasitics, the constraints, then the parasitics again.
# The port budgets count from the propagated tree, and a load set after the parasitics is timed wrongly
# until they are read again.
set ::clock_tree_built 1
read_spef $::env(VIEW_SPEF)
read_sdc $::env(VIEW_SDC)
read_spef $::env(VIEW_SPEF)

if {$task eq "model"} {
    set out $::env(VIEW_OUT)

    # Write the corner's timing model
    write_timing_model -library_name ${top}_$corner $out/${top}_$corner.lib
    puts "views: $corner timing model written"

    # Report the clock arrival at the registers.
    # The SRAMs are clocked ahead of the registers on purpose, so macros are left out.
    set block [ord::get_db_block]
    set report [open $out/clock_arrival_$corner.txt w]
    puts $report "Clock arrival at the registers of $top, $::env(VIEW_DATABASE) database, corner $corner"
    puts $report "Rising edge at each register clock pin, midway between early and late arrival, in ps"
    puts $report [format "%-6s %10s %8s %8s %8s" clock registers min mean max]
    foreach clock {clk pclk} {
        set times {}
        foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
            if {[[[$block findInst [get_full_name [get_cells -of_objects $pin]]] getMaster] isBlock]} continue
            set early [get_property $pin arrival_min_rise]
            set late [get_property $pin arrival_max_rise]
            lappend times [expr {($early + $late) / 2.0}]
        }
        if {![llength $times]} { error "views: no registers on $clock" }
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        puts $report [format "%-6s %10d %8.1f %8.1f %8.1f" $clock [llength $times] \
            [tcl::mathfunc::min {*}$times] $mean [tcl::mathfunc::max {*}$times]]
    }
    close $report
    puts "views: $corner clock arrival written"

    # Write the abstract once; the notch is cut out of its obstructions afterwards
    if {[info exists ::env(VIEW_ABSTRACT)]} {
        write_abstract_lef -bloat_occupied_layers $::env(VIEW_ABSTRACT)
        puts "views: abstract written"
    }
}

if {$task eq "mode"} {
    # Write the mode's constraints as resolved on this layout
    write_sdc -no_timestamp $::env(VIEW_OUT)
    puts "views: constraints written"
}

if {$task eq "flat"} {
    # Write each clock's period and source slew
    set report [open $::env(VIEW_OUT) w]
    foreach clock [all_clocks] {
        set source [get_property $clock sources]
        puts $report "clock [get_name $clock] [get_full_name $source] [get_property $clock period]\
            [get_property $source slew_max_rise] [get_property $source slew_max_fall]"
    }

    # Write the cells that have no timing model in the libraries read
    set counts [dict create]
    foreach inst [[ord::get_db_block] getInsts] { dict incr counts [[$inst getMaster] getName] }
    dict for {master count} $counts {
        if {![llength [get_lib_cells -quiet */$master]]} {
            puts $report "unmodelled $master $count [[[ord::get_db] findMaster $master] getType]"
        }
    }

    # Write the required times at each input: clock, slews, then early and late for rise and fall.
    # The output delays are taken off first, so that an input's required time comes from the registers alone.
    # The model gives the paths from the APB inputs through to the read data as combinational arcs.
    foreach clock [all_clocks] { unset_output_delay -clock $clock [all_outputs] }
    foreach port [all_inputs] {
        set name [get_full_name $port]
        with_output_to_variable text { report_required $port }
        set found [regexp -all -inline {\((\S+) \^\) r (\S+):(\S+) f (\S+):(\S+)} $text]
        if {![llength $found]} { puts $report "input $name -" }
        foreach {- clock min_rise max_rise min_fall max_fall} $found {
            puts $report "input $name $clock [get_property $port slew_max_rise] [get_property $port slew_max_fall]\
                $min_rise $max_rise $min_fall $max_fall"
        }
    }

    # Write the arrival times at each output from the registers alone: clock, load, then early and late for
    # rise and fall
    foreach clock [all_clocks] { unset_input_delay -clock $clock [all_inputs] }
    foreach port [all_outputs] {
        set name [get_full_name $port]
        set load [expr {([sta::port_ext_pin_cap $port max] + [sta::port_ext_wire_cap $port max]) * 1e15}]
        with_output_to_variable text { report_arrival $port }
        set found [regexp -all -inline {\((\S+) \^\) r (\S+):(\S+) f (\S+):(\S+)} $text]
        if {![llength $found]} { puts $report "output $name -" }
        foreach {- clock min_rise max_rise min_fall max_fall} $found {
            puts $report "output $name $clock $load $min_rise $max_rise $min_fall $max_fall"
        }
    }
    close $report
    puts "views: $corner flat timing of the ports written"
}
