# Floorplan: L outline and scan flops

set block [ord::get_db_block]
if {[info exists ::env(OUTLINE)] && $::env(OUTLINE) ne "L"} {
    puts "floorplan: $::env(OUTLINE) outline, no notch"
    source $::env(PROJECT_DIR)/flow/scan_swap.tcl
    return
}
set tech [[ord::get_db] getTech]
set die [$block getDieArea]
set notch_lx [ord::microns_to_dbu $::env(NOTCH_X)]
set notch_ly [ord::microns_to_dbu $::env(NOTCH_Y)]
set die_ux [$die xMax]
set die_uy [$die yMax]

# Cut every row that reaches into the notch back to its west edge
set cut 0
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $notch_ly} continue
    set site [$row getSite]
    set site_width [$site getWidth]
    set origin [$row getOrigin]
    set count [expr {($notch_lx - [lindex $origin 0]) / $site_width}]
    set name [$row getName]
    set orient [$row getOrient]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $site {*}$origin $orient HORIZONTAL $count $site_width
    incr cut
}
puts "floorplan: cut $cut rows at the notch"

# Block the notch for cells, and for wires on every routing layer
odb::dbBlockage_create $block $notch_lx $notch_ly $die_ux $die_uy
foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    odb::dbObstruction_create $block $layer $notch_lx $notch_ly $die_ux $die_uy
}
puts "floorplan: notch from ($::env(NOTCH_X), $::env(NOTCH_Y)) blocked on all routing layers"

source $::env(PROJECT_DIR)/flow/scan_swap.tcl
