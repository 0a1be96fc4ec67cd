# Scan chain stitching by location

set block [ord::get_db_block]
set db [ord::get_db]
set chain_count $::env(SCAN_CHAINS)
set strip [ord::microns_to_dbu 10]
set reset_ports {rst_n presetn}

# Follow a net back through clock gates and buffers to the clock port that drives it
proc clock_root {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set next ""
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match ICG* $master]} {
                set next [[$inst findITerm CLK] getNet]
            } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
                set next [[$inst findITerm A] getNet]
            }
        }
        if {$next eq "" || $next eq "NULL"} { return "" }
        set net $next
    }
    return ""
}

# Whether a data input's fan-in, a few gates deep, reaches a flop of another domain or a reset pin
proc crosses {net own domain_var reset_ports} {
    upvar #0 $domain_var domain
    set front [list $net]
    set seen [dict create]
    for {set depth 0} {$depth < 4 && [llength $front]} {incr depth} {
        set next {}
        foreach net $front {
            if {[dict exists $seen $net]} continue
            dict set seen $net 1
            foreach bterm [$net getBTerms] {
                if {[$bterm getName] in $reset_ports} { return 1 }
            }
            foreach iterm [$net getITerms] {
                if {![$iterm isOutputSignal]} continue
                set inst [$iterm getInst]
                if {[dict exists $domain $inst]} {
                    if {[dict get $domain $inst] ne $own} { return 1 }
                    continue
                }
                foreach input [$inst getITerms] {
                    if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend next [$input getNet] }
                }
            }
        }
        set front $next
    }
    return 0
}

# Collect scan flops with their clock domain
set flops {}
set domain [dict create]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set root [clock_root [[$inst findITerm CLK] getNet]]
    if {$root ni {clk pclk}} { error "scan_stitch: [$inst getName] is clocked from '$root', not clk or pclk" }
    dict set domain $inst $root
    lappend flops $inst
}

# Mark the first stage of each synchronizer: its data comes from the other domain or a reset pin
set first_stage [dict create]
set ::scan_domain $domain
foreach inst $flops {
    if {[crosses [[$inst findITerm D] getNet] [dict get $domain $inst] ::scan_domain $reset_ports]} {
        dict set first_stage $inst 1
    }
}
puts "scan_stitch: [llength $flops] scan flops, [dict size $first_stage] synchronizer first stages"

# Order by a serpentine over horizontal strips
proc serpentine {insts strip} {
    set keyed {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set row [expr {$y / $strip}]
        set along [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $along $inst]
    }
    return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }]
}

# Put pclk flops ahead of clk flops, so that a chain changes clock at most once.
# The last pclk flop feeds the lockup latch, so it must not be a synchronizer's first stage.
# Within a clock, the flops behind one clock gate stay together. Neighbours on a chain then share a branch
# of the tree and the shift paths need little hold padding, where two gates' branches differ by tens of ps.
set order {}
foreach clock {pclk clk} {
    set groups [dict create]
    foreach inst $flops {
        if {[dict get $domain $inst] ne $clock} continue
        dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
    }
    set sorted {}
    foreach net [lsort [dict keys $groups]] {
        lappend sorted {*}[serpentine [dict get $groups $net] $strip]
    }
    if {$clock eq "pclk"} {
        for {set at [expr {[llength $sorted] - 1}]} {$at >= 0} {incr at -1} {
            if {![dict exists $first_stage [lindex $sorted $at]]} break
        }
        set sorted [concat [lreplace $sorted $at $at] [list [lindex $sorted $at]]]
    }
    lappend order {*}$sorted
}

# Cut into chains whose lengths differ by at most one
set total [llength $order]
set base [expr {$total / $chain_count}]
set extra [expr {$total % $chain_count}]
set chains {}
set start 0
for {set index 0} {$index < $chain_count} {incr index} {
    set length [expr {$base + ($index < $extra ? 1 : 0)}]
    set chain [lrange $order $start [expr {$start + $length - 1}]]
    incr start $length

    # Keep a synchronizer first stage off the end of a chain
    set last [expr {[llength $chain] - 1}]
    for {set at $last} {$at > 0 && [dict exists $first_stage [lindex $chain $last]]} {incr at -1} {
        set swap [lindex $chain $at]
        if {[dict exists $first_stage $swap]} continue
        lset chain $at [lindex $chain $last]
        lset chain $last $swap
    }
    if {[dict exists $first_stage [lindex $chain $last]]} { error "scan_stitch: chain $index ends on a synchronizer" }
    lappend chains $chain
}

# Connect a port's net, making one if the port has none
proc port_net {block name} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { error "scan_stitch: no port $name" }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

# Stitch each chain from scan_in to scan_out, with a lockup latch where pclk hands over to clk
set latch_master [$db findMaster $::env(LOCKUP_LATCH)]
set buffer_master [$db findMaster $::env(SCAN_BUFFER)]
set latches 0
set kept {}
set index 0
foreach chain $chains {
    set previous [port_net $block "scan_in\[$index\]"]
    set previous_inst ""
    foreach inst $chain {
        if {$previous_inst ne "" && [dict get $domain $previous_inst] eq "pclk" && [dict get $domain $inst] eq "clk"} {
            set latch [odb::dbInst_create $block $latch_master scan_lockup_$latches]
            $latch setLocation {*}[$previous_inst getLocation]
            $latch setPlacementStatus PLACED
            [$latch findITerm CLK] connect [[$previous_inst findITerm CLK] getNet]
            [$latch findITerm D] connect $previous
            set previous [odb::dbNet_create $block scan_lockup_net_$latches]
            [$latch findITerm Q] connect $previous
            lappend kept $latch
            incr latches
        }
        set si [$inst findITerm SI]
        $si disconnect
        $si connect $previous
        set previous [[$inst findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block scan_chain_net_[$inst getId]]
            [$inst findITerm QN] connect $previous
        }
        set previous_inst $inst
    }

    # Drive scan_out from the chain's end instead of the constant that the RTL ties it to
    set out_net [port_net $block "scan_out\[$index\]"]
    foreach iterm [$out_net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        $iterm disconnect
        set loads 0
        foreach other [$driver getITerms] {
            if {[$other isOutputSignal] && [$other getNet] ne "NULL"} { incr loads }
        }
        if {!$loads} { odb::dbInst_destroy $driver }
    }
    set buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$index]
    $buffer setLocation {*}[$previous_inst getLocation]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $out_net
    incr index
}

# Remove constant drivers that nothing reads any more
foreach inst [$block getInsts] {
    if {![regexp {^TIE(HI|LO)} [[$inst getMaster] getName]]} continue
    set net [[lindex [lmap iterm [$inst getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0] getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] <= 1} { odb::dbInst_destroy $inst }
}

set lengths [lmap chain $chains { llength $chain }]
puts "scan_stitch: $chain_count chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops, $latches lockup latches"

# Build the scan enable tree: groups of nearby loads, each behind its own buffer, level by level
set fanout 24
set scan_en [$block findNet scan_en]
set loads [lmap iterm [$scan_en getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
set level 0
set tree {}
while {[llength $loads] > $fanout} {
    set keyed {}
    foreach iterm $loads {
        lassign [[$iterm getInst] getLocation] x y
        set row [expr {$y / ($strip * (1 << $level))}]
        lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $iterm]
    }
    set sorted [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }]
    set next {}
    for {set at 0} {$at < [llength $sorted]} {incr at $fanout} {
        set group [lrange $sorted $at [expr {$at + $fanout - 1}]]
        set name scan_en_buffer_${level}_[llength $next]
        set buffer [odb::dbInst_create $block $buffer_master $name]
        set net [odb::dbNet_create $block ${name}_net]
        set sum_x 0
        set sum_y 0
        foreach iterm $group {
            lassign [[$iterm getInst] getLocation] x y
            incr sum_x $x
            incr sum_y $y
            $iterm disconnect
            $iterm connect $net
        }
        $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
        $buffer setPlacementStatus PLACED
        lappend tree $buffer
        [$buffer findITerm Y] connect $net
        [$buffer findITerm A] connect $scan_en
        lappend next [$buffer findITerm A]
    }
    puts "scan_stitch: scan_en level $level, [llength $next] buffers for [llength $loads] loads"
    set loads $next
    incr level
}

# Keep the later buffer removal and repair off the tree and the latches
foreach inst [concat $tree $kept] { $inst setDoNotTouch 1 }
