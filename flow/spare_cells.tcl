# Spare cells for metal-only changes

# Bundles of spare gates stand on a grid over the logic, away from the macros and the notch. Each bundle
# holds the gate classes of a typical logic patch, with every input on the bundle's own tie-low cell, and
# all of it is dont_touch so that repair and sweeps keep it.
set block [ord::get_db_block]
set db [ord::get_db]
set bundle $::env(SPARE_BUNDLE)
set tie_master [$db findMaster $::env(SPARE_TIE)]
if {$tie_master eq "NULL"} { error "spare_cells: no master $::env(SPARE_TIE)" }

# Measure the standard-cell area and one bundle's
set cell_area 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
    set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight])}]
}
set bundle_area [expr {[$tie_master getWidth] * double([$tie_master getHeight])}]
foreach {name count} $bundle {
    set master [$db findMaster $name]
    if {$master eq "NULL"} { error "spare_cells: no master $name" }
    set bundle_area [expr {$bundle_area + $count * [$master getWidth] * double([$master getHeight])}]
}
set bundles [expr {int(ceil($cell_area * $::env(SPARE_AREA_PCT) / 100.0 / $bundle_area))}]

# Find grid points in the rows, outside the macros and their halos and outside the notch
set core [$block getCoreArea]
set halo [ord::microns_to_dbu 6]
set keep_out {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend keep_out [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
set notch_x [expr {[$core xMax] + 1}]
set notch_y [expr {[$core yMax] + 1}]
if {![info exists ::env(OUTLINE)] || $::env(OUTLINE) eq "L"} {
    set notch_x [ord::microns_to_dbu $::env(NOTCH_X)]
    set notch_y [ord::microns_to_dbu $::env(NOTCH_Y)]
}
proc free_point {x y keep_out notch_x notch_y} {
    if {$x >= $notch_x && $y >= $notch_y} { return 0 }
    foreach box $keep_out {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { return 0 }
    }
    return 1
}
set points {}
set pitch [ord::microns_to_dbu $::env(SPARE_PITCH)]
for {set y [expr {[$core yMin] + $pitch / 2}]} {$y < [$core yMax]} {incr y $pitch} {
    for {set x [expr {[$core xMin] + $pitch / 2}]} {$x < [$core xMax]} {incr x $pitch} {
        if {[free_point $x $y $keep_out $notch_x $notch_y]} { lappend points [list $x $y] }
    }
}
if {[llength $points] < $bundles} {
    error "spare_cells: $bundles bundles wanted, but only [llength $points] grid points are free at a pitch of $::env(SPARE_PITCH) um"
}

# With SPARE_NEAR, SPARE_NEAR_BUNDLES bundles first take the free points with the most registers of those
# patterns within half a pitch, so that a patch of those registers finds its spares beside them
set chosen {}
if {[info exists ::env(SPARE_NEAR)] && $::env(SPARE_NEAR) ne ""} {
    set near_bundles $::env(SPARE_NEAR_BUNDLES)
    set counts [dict create]
    set registers 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set match 0
        foreach pattern $::env(SPARE_NEAR) { if {[string match $pattern $name]} { set match 1; break } }
        if {!$match} continue
        incr registers
        lassign [$inst getLocation] x y
        set key [list [expr {int(($x - [$core xMin]) / $pitch)}] [expr {int(($y - [$core yMin]) / $pitch)}]]
        dict incr counts $key
    }
    set ranked {}
    foreach point $points {
        lassign $point x y
        set key [list [expr {int(($x - [$core xMin]) / $pitch)}] [expr {int(($y - [$core yMin]) / $pitch)}]]
        set count [expr {[dict exists $counts $key] ? [dict get $counts $key] : 0}]
        lappend ranked [list $count $x $y]
    }
    set ranked [lsort -integer -decreasing -index 0 [lsort -integer -index 2 [lsort -integer -index 1 $ranked]]]
    set taken 0
    foreach entry [lrange $ranked 0 [expr {$near_bundles - 1}]] {
        lassign $entry count x y
        lappend chosen [list $x $y]
        incr taken $count
    }
    set rest {}
    foreach point $points { if {[lsearch -exact $chosen $point] < 0} { lappend rest $point } }
    set points $rest
    puts "spare_cells: $near_bundles bundles beside $taken of the $registers registers of $::env(SPARE_NEAR)"
}

# Take every n-th free point, so that the bundles spread over the whole logic
set spread [expr {$bundles - [llength $chosen]}]
set step [expr {double([llength $points]) / $spread}]
for {set index 0} {$index < $spread} {incr index} {
    lappend chosen [lindex $points [expr {int($index * $step)}]]
}
set cells 0
for {set index 0} {$index < $bundles} {incr index} {
    lassign [lindex $chosen $index] x y
    set tie [odb::dbInst_create $block $tie_master spare_${index}_tie]
    set low [odb::dbNet_create $block spare_${index}_low]
    [$tie findITerm L] connect $low
    $tie setLocation $x $y
    $tie setPlacementStatus PLACED
    $tie setDoNotTouch 1
    set number 0
    foreach {name count} $bundle {
        set master [$db findMaster $name]
        for {set copy 0} {$copy < $count} {incr copy} {
            set gate [odb::dbInst_create $block $master spare_${index}_[incr number]]
            foreach mterm [$master getMTerms] {
                if {[$mterm getSigType] ne "SIGNAL" || [$mterm getIoType] ne "INPUT"} continue
                [$gate findITerm [$mterm getName]] connect $low
            }
            $gate setLocation $x $y
            $gate setPlacementStatus PLACED
            $gate setDoNotTouch 1
            incr cells
        }
    }
    $low setDoNotTouch 1
}
set square [expr {double([ord::microns_to_dbu 1]) ** 2}]
puts [format "spare_cells: %d bundles of %d gates and a tie cell, %.1f um2 against %.1f um2 of standard cells (%.2f%%)" \
    $bundles [expr {$cells / $bundles}] [expr {$bundles * $bundle_area / $square}] [expr {$cell_area / $square}] \
    [expr {100.0 * $bundles * $bundle_area / $cell_area}]]
