# SRAM clocks ahead of the registers

# The SRAMs must see each edge of clk about SRAM_CLOCK_LEAD ps before the registers, which their read paths
# (S3, S10) gain as setup slack and their inputs as hold slack. With a copy of every clock gate in each
# tile, the nets that feed the gates are leaves, and an SRAM hung on the nearest of them gets its edge after
# the registers. Each SRAM is tried instead on every net from that leaf up to the root. A try copies the
# net's driver beside it as a small buffer, repeats the wire every 40 um along an L to the macro and ends in
# a buffer at its pin. The net whose edge comes nearest the lead at the slow corner is kept, and the others
# are taken out again. Each SRAM has a copy of its own. With one strong copy for each SRAM the extra load
# on the upper tree slowed its branches by up to 10 ps at the fast corner, and a shared copy was too weak.
set block [ord::get_db_block]
set db [ord::get_db]
set strong [$db findMaster BUFx12f_ASAP7_75t_L]
set step 40.0

proc sram_net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
}

proc sram_input_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
    }
    return ""
}

proc sram_clock_arrival {name} {
    return [get_property [get_pins $name/clk] arrival_max_rise]
}

# Copy a net's driver beside it as a small buffer, so that the tree keeps nearly the load that it was
# balanced for: the copy and its output net
proc sram_copy {net name} {
    upvar block block db db
    set driver [sram_net_driver $net]
    set copy [odb::dbInst_create $block [$db findMaster $::env(SRAM_CLOCK_COPY)] $name]
    [$copy findITerm A] connect [sram_input_net $driver]
    $copy setLocation {*}[$driver getLocation]
    $copy setPlacementStatus PLACED
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    [$copy findITerm Y] connect $output
    return [list $copy $output]
}

# Build a trunk from a copy's output to the SRAM pin: a strong buffer beside the copy, repeaters every
# 40 um along an L and a buffer at the pin. Returns the new cells and nets.
proc sram_trunk {copy pin index} {
    upvar block block strong strong step step
    lassign $copy copy_inst copy_net
    set made_insts {}
    set made_nets {}
    lassign [lmap value [$copy_inst getLocation] { ord::dbu_to_microns $value }] from_x from_y
    lassign [$pin getAvgXY] found pin_x pin_y
    set to_x [ord::dbu_to_microns $pin_x]
    set to_y [ord::dbu_to_microns $pin_y]
    set run_x [expr {$to_x - $from_x}]
    set run_y [expr {$to_y - $from_y}]
    set length [expr {abs($run_x) + abs($run_y)}]
    set count [expr {int($length / $step)}]
    set points [list [list $from_x $from_y]]
    for {set at 1} {$at <= $count} {incr at} {
        set travel [expr {$length * $at / ($count + 1)}]
        if {$travel <= abs($run_x)} {
            lappend points [list [expr {$from_x + ($run_x < 0 ? -$travel : $travel)}] $from_y]
        } else {
            set rise [expr {$travel - abs($run_x)}]
            lappend points [list $to_x [expr {$from_y + ($run_y < 0 ? -$rise : $rise)}]]
        }
    }
    lappend points [list $to_x $to_y]
    set wire $copy_net
    set number 0
    foreach point $points {
        set name [expr {$number == [llength $points] - 1 ? "sram_clock_buffer_$index" : "sram_clock_repeater_${index}_$number"}]
        set buffer [odb::dbInst_create $block $strong $name]
        [$buffer findITerm A] connect $wire
        lassign $point x y
        $buffer setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
        $buffer setPlacementStatus PLACED
        lappend made_insts $buffer
        set wire [odb::dbNet_create $block [expr {$number == [llength $points] - 1 ? "sram_clock_net_$index" : "sram_clock_trunk_${index}_$number"}]]
        $wire setSigType CLOCK
        lappend made_nets $wire
        [$buffer findITerm Y] connect $wire
        incr number
    }
    $pin connect $wire
    return [list $made_insts $made_nets]
}

proc sram_remove {pin made} {
    $pin disconnect
    lassign $made made_insts made_nets
    foreach inst $made_insts { odb::dbInst_destroy $inst }
    foreach net $made_nets { odb::dbNet_destroy $net }
}

# The lead is counted from the mean register latency of clk
set sum 0.0
set registers 0
dict for {pin time} [dict get [::clock_arrival::sinks clk] slow] {
    if {![string match SDFH* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    set sum [expr {$sum + $time}]
    incr registers
}
if {!$registers} { error "sram_clock: no register of clk" }
set target [expr {$sum / $registers - $::env(SRAM_CLOCK_LEAD)}]

# Collect the nets that feed clock gates
set feeds {}
foreach net [$block getNets] {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] ne "CLK"} continue
        if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} { lappend feeds $net; break }
    }
}

set index 0
foreach entry $::sram_clock_pins {
    lassign $entry name net_name
    set inst [$block findInst $name]
    set pin [$inst findITerm clk]
    lassign [$pin getAvgXY] found pin_x pin_y

    # Start from the nearest gate feed that a clock buffer drives
    set best ""
    set best_distance 0
    foreach net $feeds {
        set driver [sram_net_driver $net]
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} continue
        foreach iterm [$net getITerms] {
            lassign [[$iterm getInst] getLocation] x y
            set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $net
                set best_distance $distance
            }
        }
    }
    if {$best eq ""} { error "sram_clock: no clock gate feed for $name" }

    # The nets from that feed up to the root, each behind a clock buffer
    set candidates {}
    set net $best
    while {$net ne ""} {
        set driver [sram_net_driver $net]
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} break
        lappend candidates $net
        set net [sram_input_net $driver]
    }

    # Try each and keep the one nearest the lead
    set chosen ""
    set chosen_error 0
    foreach net $candidates {
        set copy [sram_copy $net sram_clock_try]
        set made [sram_trunk $copy $pin $index]
        estimate_parasitics -placement
        set error [expr {[sram_clock_arrival $name] - $target}]
        sram_remove $pin $made
        sram_remove [[lindex $copy 0] findITerm A] [list [list [lindex $copy 0]] [list [lindex $copy 1]]]
        if {$chosen eq "" || abs($error) < abs($chosen_error)} {
            set chosen $net
            set chosen_error $error
        }
    }

    sram_trunk [sram_copy $chosen sram_clock_driver_$index] $pin $index
    puts [format "sram_clock: %-34s from %-24s %5.1f ps from the lead at slow when tried" $name [$chosen getName] $chosen_error]
    incr index
}
estimate_parasitics -placement
foreach entry $::sram_clock_pins {
    set name [lindex $entry 0]
    puts [format "sram_clock: %-34s %5.1f ps from the lead at slow" $name [expr {[sram_clock_arrival $name] - $target}]]
}

# The SRAMs are hung here, so the hanging of the frozen flow has none left to do
set ::sram_clock_pins {}
