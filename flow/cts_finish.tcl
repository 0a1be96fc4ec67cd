# Clock tree completion and timing repair

set block [ord::get_db_block]
set reports $::env(REPORTS_DIR)

# Tell clock tree cells from the rest by their masters
proc tree_cell {inst} {
    return [regexp {^(BUF|INV|CKINV|CLKBUF|HB)} [[$inst getMaster] getName]]
}

# Follow a clock net up through tree cells to its port: {port inversions}, or {} behind any other cell
proc tree_root {net} {
    set inversions 0
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] { return [list [$bterm getName] $inversions] }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "" || ![tree_cell $driver]} { return {} }
        if {[string match INV* [[$driver getMaster] getName]] || [string match CKINV* [[$driver getMaster] getName]]} {
            incr inversions
        }
        set input ""
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set input [$iterm getNet] }
        }
        if {$input eq ""} { return {} }
        set net $input
    }
    return {}
}

# Collect the nets of each clock port that feed clock gates: upright, behind tree cells only
set feeds [dict create]
foreach net [$block getNets] {
    set gates 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] ne "CLK"} continue
        if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} { incr gates }
    }
    if {!$gates} continue
    set root [tree_root $net]
    if {![llength $root] || [lindex $root 1] % 2} continue
    dict lappend feeds [lindex $root 0] $net
}

# Copy the driver of a clock gate feed beside it, once, for the SRAMs. The copy drives their long wires, so
# the feed itself, and with it every gated branch, keeps the load that the tree was balanced for.
set copies [dict create]
proc feed_copy {net} {
    upvar copies copies
    set name [$net getName]
    if {[dict exists $copies $name]} { return [dict get $copies $name] }
    set block [ord::get_db_block]
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} {
        dict set copies $name $net
        return $net
    }
    set inst [$driver getInst]
    # Drive the SRAM trunk with a strong buffer of the tree's Vt, since it carries up to eight repeated wires.
    set master [$inst getMaster]
    if {[regsub {^BUFx[0-9]+f?_} [$master getName] BUFx12f_ strong]} { set master [[ord::get_db] findMaster $strong] }
    set copy [odb::dbInst_create $block $master sram_clock_driver_[dict size $copies]]
    set output [odb::dbNet_create $block sram_clock_trunk_[dict size $copies]]
    $output setSigType CLOCK
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet] }
    }
    [$copy findITerm [[$driver getMTerm] getName]] connect $output
    $copy setLocation {*}[$inst getLocation]
    $copy setPlacementStatus PLACED
    dict set copies $name $output
    return $output
}

# Hang each SRAM on the nearest clock gate feed of its own clock, through a buffer beside its pin.
# The macros then see the edge ahead of the registers, which their read paths (S3, S10) gain as setup
# slack and their inputs as hold slack. Their input paths start at registers and keep ample setup slack.
# The SRAM clock pin takes 25 fF, so a BUFx4 left its edge near the 60 ps limit at the typical corner.
set buffer_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set sram_buffers {}
set index 0
foreach entry $::sram_clock_pins {
    lassign $entry name net_name
    set inst [$block findInst $name]
    set pin [$inst findITerm clk]
    set root [tree_root [$block findNet $net_name]]
    if {![llength $root] || ![dict exists $feeds [lindex $root 0]]} { error "cts_finish: no clock gate feed for $name on $net_name" }
    lassign [$pin getAvgXY] found pin_x pin_y
    set best ""
    set best_distance 0
    foreach net [dict get $feeds [lindex $root 0]] {
        foreach iterm [$net getITerms] {
            lassign [[$iterm getInst] getLocation] x y
            set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $net
                set best_distance $distance
            }
        }
    }
    set buffer [odb::dbInst_create $block $buffer_master sram_clock_buffer_$index]
    set local [odb::dbNet_create $block sram_clock_net_$index]
    $local setSigType CLOCK
    [$buffer findITerm A] connect [feed_copy $best]
    [$buffer findITerm Y] connect $local
    $pin disconnect
    $pin connect $local
    $buffer setLocation $pin_x $pin_y
    $buffer setPlacementStatus PLACED
    lappend sram_buffers $buffer
    puts [format "cts_finish: %-34s from %-24s %6.1f um away" $name [$best getName] [ord::dbu_to_microns $best_distance]]
    incr index
}

# Repeat each wire from a copied driver to an SRAM buffer every 40 um or less, along an L from the driver.
# Unbuffered, wires of up to 160 um gave the buffers' inputs edges of 140 ps at the typical corner, and
# a 50 um step still left 88 ps at the slow corner against the 80 ps clock limit. The tree's own nets are
# left alone, so its balance holds.
set step 40.0
foreach buffer $sram_buffers {
    set input [$buffer findITerm A]
    set driver ""
    foreach iterm [[$input getNet] getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    lassign [lmap value [$driver getLocation] { ord::dbu_to_microns $value }] from_x from_y
    lassign [lmap value [$buffer getLocation] { ord::dbu_to_microns $value }] to_x to_y
    set run_x [expr {$to_x - $from_x}]
    set run_y [expr {$to_y - $from_y}]
    set length [expr {abs($run_x) + abs($run_y)}]
    set count [expr {int($length / $step)}]
    set load [get_pins [$buffer getName]/A]
    for {set at $count} {$at >= 1} {incr at -1} {
        set travel [expr {$length * $at / ($count + 1)}]
        if {$travel <= abs($run_x)} {
            set point [list [expr {$from_x + ($run_x < 0 ? -$travel : $travel)}] $from_y]
        } else {
            set rise [expr {$travel - abs($run_x)}]
            set point [list $to_x [expr {$from_y + ($run_y < 0 ? -$rise : $rise)}]]
        }
        set repeater [insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -load_pins $load -location $point \
            -buffer_name sram_clock_repeater -net_name sram_clock_wire]
        set load [get_pins -of_objects $repeater -filter "direction == input"]
    }
}
detailed_placement

# Keep timing repair off the SRAM clock cells
foreach inst [$block getInsts] {
    if {[regexp {^sram_clock_} [$inst getName]]} { $inst setDoNotTouch 1 }
}

# Time with the built tree; port budgets now count from the mean register latency
set ::clock_tree_built 1
source $::env(FUNCTIONAL_SDC)

# Leave scan_en free in the layout steps so that hold repair pads the shift paths too.
# The sign-off modes hold it at 0 and 1 by case analysis.
unset_case_analysis [get_ports scan_en]

# Time hold between clk and pclk too. In shift mode both come from the tester in phase, and the staged
# entry (wr_data to w_data) then needs padding that the functional exceptions would hide.
unset_path_exceptions -hold -from [get_clocks pclk] -to [get_clocks clk]
unset_path_exceptions -hold -from [get_clocks clk] -to [get_clocks pclk]
estimate_parasitics -placement

# Report the tree before repair
report_clock_skew -setup -digits 1 > $reports/4_clock_skew_prerepair.rpt
report_clock_latency -digits 1 > $reports/4_clock_latency_prerepair.rpt

# Repair setup, then hold, and count the cells that hold repair adds
set before [dict create]
foreach inst [$block getInsts] { dict set before [$inst getName] 1 }
repair_timing_helper -setup
set after_setup [dict create]
foreach inst [$block getInsts] { dict set after_setup [$inst getName] 1 }
repair_timing_helper -hold -max_buffer_percent 40
set added {}
foreach inst [$block getInsts] {
    if {![dict exists $after_setup [$inst getName]]} { lappend added $inst }
}
set hold_cells [dict create]
foreach inst $added { dict set hold_cells [$inst getName] 1 }

# Place each hold cell by the pin at the end of its chain: an SRAM group, a register or a port
set places [dict create]
foreach inst $added {
    set cell $inst
    set target "other"
    for {set depth 0} {$depth < 64} {incr depth} {
        set next ""
        foreach output [$cell getITerms] {
            if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
            foreach load [[$output getNet] getITerms] {
                if {[$load isOutputSignal]} continue
                set load_inst [$load getInst]
                if {[dict exists $hold_cells [$load_inst getName]]} { set next $load_inst; continue }
                if {[[$load_inst getMaster] isBlock]} {
                    regexp {u_(vip|pool|dip)_} [$load_inst getName] -> group
                    set target "sram $group"
                } elseif {[string match SDFH* [[$load_inst getMaster] getName]]} {
                    set target "register"
                }
            }
            if {[llength [[$output getNet] getBTerms]]} { set target "output port" }
        }
        if {$target ne "other" || $next eq ""} break
        set cell $next
    }
    dict incr places $target
}
set setup_cells [expr {[dict size $after_setup] - [dict size $before]}]
puts "cts_finish: setup repair added $setup_cells cells, hold repair added [llength $added]"
set record [open $reports/4_hold_cells.rpt w]
puts $record "setup repair cells: $setup_cells"
puts $record "hold repair cells: [llength $added]"
dict for {target count} $places {
    puts "cts_finish: hold cells before $target: $count"
    puts $record "hold cells before $target: $count"
}
close $record

# Legalize the repaired placement
detailed_placement
check_placement -verbose

# Report the tree, slack and repairs at each corner
estimate_parasitics -placement
report_clock_skew -setup -digits 1 > $reports/4_clock_skew.rpt
report_clock_skew -hold -digits 1 >> $reports/4_clock_skew.rpt
report_clock_latency -digits 1 > $reports/4_clock_latency.rpt
foreach scene {slow fast} {
    report_clock_skew -setup -scenes $scene -digits 1 >> $reports/4_clock_skew.rpt
    report_clock_latency -scenes $scene -digits 1 >> $reports/4_clock_latency.rpt
}
report_checks -path_delay max -scenes slow -group_path_count 10 -digits 1 > $reports/4_cts_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -digits 1 > $reports/4_cts_hold.rpt
set ::slack_stage 4_cts
source $::env(PROJECT_DIR)/flow/report_slack.tcl

# Hold the tree of clk to its targets at the slow corner, by the latency of each register midway between
# early and late. Only the scan flops count: macros hang ahead of them on purpose.
if {[info commands ::clock_arrival::sinks] ne ""} {
    set arrivals [dict get [::clock_arrival::sinks clk] slow]
} else {
    lassign [::clock_arrival::measure clk] name pins means
    set arrivals [dict map {pin corners} $pins { sta::time_sta_ui [dict get $corners slow] }]
}
set latencies {}
dict for {pin time} $arrivals {
    if {![string match SDFH* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    lappend latencies $time
}
if {![llength $latencies]} { error "cts_finish: no register latency of clk at the slow corner" }
set insertion [tcl::mathfunc::max {*}$latencies]
set skew [expr {$insertion - [tcl::mathfunc::min {*}$latencies]}]
set record [open $reports/4_clock_targets.rpt w]
foreach {figure value target} [list insertion $insertion $::env(CLOCK_INSERTION_TARGET) skew $skew $::env(CLOCK_SKEW_TARGET)] {
    set verdict [expr {$value <= $target ? "meets" : "misses"}]
    set line [format "clk %s at slow: %.1f ps, %s the target of %s ps" $figure $value $verdict $target]
    puts "cts_finish: $line"
    puts $record $line
}
close $record
