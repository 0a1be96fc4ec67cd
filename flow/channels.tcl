# Channels between macros

set block [ord::get_db_block]
set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]

# A macro's pins face west in R0 and east in MY
proc pin_side {inst} {
    return [expr {[$inst getOrient] in {MY R180} ? "east" : "west"}]
}

# Give a soft blockage to each gap between two macro backs, which carries only wires
set soft 0
foreach west $macros {
    foreach east $macros {
        if {$west eq $east} continue
        set west_box [$west getBBox]
        set east_box [$east getBBox]
        if {[$east_box xMin] < [$west_box xMax]} continue
        if {[$east_box xMin] - [$west_box xMax] > [ord::microns_to_dbu 10]} continue
        set low [expr {max([$west_box yMin], [$east_box yMin])}]
        set high [expr {min([$west_box yMax], [$east_box yMax])}]
        if {$high <= $low} continue
        if {[pin_side $west] ne "west" || [pin_side $east] ne "east"} continue
        set blockage [odb::dbBlockage_create $block [$west_box xMax] $low [$east_box xMin] $high]
        $blockage setSoft
        puts "channels: soft blockage between [$west getName] and [$east getName]"
        incr soft
    }
}
puts "channels: $soft wire-only gaps blocked, logic channels left open"

# Keep cells out of the channel between the DIP row and the notch
if {[info exists ::env(OUTLINE)] && $::env(OUTLINE) ne "L"} return
# M1 to M4 can't cross the banks, so the wires between the inner corner and the east leg take this channel.
set channel_ly [tcl::mathfunc::max {*}[lmap inst $macros { expr {[string match *dip_bank* [$inst getName]] ? [[$inst getBBox] yMax] : 0} }]]
set blockage [odb::dbBlockage_create $block [ord::microns_to_dbu $::env(NOTCH_X)] $channel_ly [[$block getCoreArea] xMax] [ord::microns_to_dbu $::env(NOTCH_Y)]]
$blockage setSoft
puts "channels: soft blockage over the channel under the notch"
