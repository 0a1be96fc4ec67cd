# Macro placement

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_lx [ord::dbu_to_microns [$core xMin]]
set core_ux [ord::dbu_to_microns [$core xMax]]
set core_uy [ord::dbu_to_microns [$core yMax]]

# Find a macro by its master and a part of its instance name
proc find_macro {master pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master && [string match *${pattern}* [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "macros: [llength $found] instances of $master match $pattern, expected one"
    }
    return [lindex $found 0]
}

# Place a macro by its lower-left corner; pins face west in R0 and MX and east in MY
proc put_macro {master pattern x y orient} {
    set inst [find_macro $master $pattern]
    $inst setPlacementStatus PLACED
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
    $inst setPlacementStatus LOCKED
    return $inst
}

set ram128_width 16.72
set ram128_height 84.0
set ram64_height 42.0
set pool_width 33.25
set pool_height 46.8
set stack_gap 1.08
set halo 2.0

# An outline other than the L takes its places from its own plan
if {[info exists ::env(MACRO_PLAN)] && $::env(MACRO_PLAN) ne ""} {
    source $::env(MACRO_PLAN)
    source $::env(PROJECT_DIR)/flow/check_macros.tcl
    return
}
set notch_x $::env(NOTCH_X)
set notch_y $::env(NOTCH_Y)

# VIP group at the north of the west leg: way 0 faces east, way 1 faces west, compare logic in between.
# The VIP channel gives 4 um to the channel on its east, where the 512 data pins of each pool fan out.
set ingress_band 12.0
set vip_channel 20.0
set way0_x [expr {$core_lx + $ingress_band}]
set way1_x [expr {$way0_x + $ram128_width + $vip_channel}]
set vip_lo_y [expr {$core_uy - $halo - $ram128_height}]
set vip_hi_y [expr {$vip_lo_y - $stack_gap - $ram64_height}]
put_macro fakeram_256x128 u_vip_way0_lo $way0_x $vip_lo_y MY
put_macro fakeram_256x64 u_vip_way0_hi $way0_x $vip_hi_y MY
put_macro fakeram_256x128 u_vip_way1_lo $way1_x $vip_lo_y R0
put_macro fakeram_256x64 u_vip_way1_hi $way1_x $vip_hi_y R0

# Pools at the inner corner on the west leg, facing the member select channel beside the VIP group.
# A pool's pins fill the lower half of its edge in R0. Version 0 is mirrored (MX) so that its pins face
# those of version 1 across the gap, next to the version select, and away from the crowded inner corner.
set pool_x [expr {$notch_x - $halo - $pool_width}]
set pool_v0_y [expr {$notch_y + $halo}]
set pool_v1_y [expr {$pool_v0_y + $pool_height + $halo}]
put_macro fakeram7_64x256 u_pool_v0 $pool_x $pool_v0_y MX
put_macro fakeram7_64x256 u_pool_v1 $pool_x $pool_v1_y R0

# DIP banks under the notch in two facing pairs; the pairs stand back to back.
# The row stands 8 um below the notch. M1 to M4 can't cross the banks, so the wires between the inner corner
# and the east leg (APB, scan) take this channel. With 2 um they overflowed at global route.
set dip_channel 20.0
set dip_back_gap 4.0
set east_crossing 8.0
set dip_y [expr {$notch_y - $east_crossing - $ram128_height}]
set bank0_x [expr {$notch_x + 4.0}]
set bank1_x [expr {$bank0_x + $ram128_width + $dip_channel}]
set bank2_x [expr {$bank1_x + $ram128_width + $dip_back_gap}]
set bank3_x [expr {$bank2_x + $ram128_width + $dip_channel}]
put_macro fakeram_256x128 u_dip_bank0 $bank0_x $dip_y MY
put_macro fakeram_256x128 u_dip_bank1 $bank1_x $dip_y R0
put_macro fakeram_256x128 u_dip_bank2 $bank2_x $dip_y MY
put_macro fakeram_256x128 u_dip_bank3 $bank3_x $dip_y R0

source $::env(PROJECT_DIR)/flow/check_macros.tcl
