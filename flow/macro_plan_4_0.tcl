# Macro places of release 4.0, in the rectangle (doc/layout.rst, "Release 4.0 floorplan")
# Sourced by flow/macros.tcl, which gives put_macro, the macro sizes and the core's edges.

# VIP group at the north of the west band, as in the L: way 0 faces east, way 1 west, compare between.
# The band is 18.54 um wide, against the L's 12, because the VIP group closes M1 to M4 beside it over
# 131 um, where about 650 ingress nets leave their registers (doc/design_review.rst, H5).
set ingress_band 18.54
set vip_channel 20.0
set way0_x [expr {$core_lx + $ingress_band}]
set way1_x [expr {$way0_x + $ram128_width + $vip_channel}]
set vip_lo_y [expr {$core_uy - $halo - $ram128_height}]
set vip_hi_y [expr {$vip_lo_y - $stack_gap - $ram64_height}]
put_macro fakeram_256x128 u_vip_way0_lo $way0_x $vip_lo_y MY
put_macro fakeram_256x64 u_vip_way0_hi $way0_x $vip_hi_y MY
put_macro fakeram_256x128 u_vip_way1_lo $way1_x $vip_lo_y R0
put_macro fakeram_256x64 u_vip_way1_hi $way1_x $vip_hi_y R0

# Pools beside the VIP group. POOL_FACE west: across a member-select channel from way 1, pins west; east: back
# to back with way 1 and pins towards the logic east of them. v1 stands at the top and v0 is mirrored under
# it, so that the read pins of both face each other across the gap.
set pool_face [expr {[info exists ::env(POOL_FACE)] ? $::env(POOL_FACE) : "west"}]
if {$pool_face eq "east"} {
    set pool_x [expr {$way1_x + $ram128_width + 4.0}]
    set pool_orients {MY R180}
} else {
    set select_channel 20.73
    set pool_x [expr {$way1_x + $ram128_width + $select_channel}]
    set pool_orients {R0 MX}
}
set pool_v1_y [expr {$core_uy - $halo - $pool_height}]
set pool_v0_y [expr {$pool_v1_y - $halo - $pool_height}]
put_macro fakeram7_64x256 u_pool_v1 $pool_x $pool_v1_y [lindex $pool_orients 0]
put_macro fakeram7_64x256 u_pool_v0 $pool_x $pool_v0_y [lindex $pool_orients 1]

# DIP banks on the east half in two facing pairs, back to back, bank 3's halo on the core's east edge. Their
# read pins face down and their address pins up. DIP_ROW south stands the row where the L has it, with the
# header builder about the banks; north puts it at the core's north edge, where the lookup chain ends at the
# banks' address pins and the head pipeline passes under the row without crossing it.
set dip_channel 20.0
set dip_back_gap 4.0
set dip_y 30.5
if {[info exists ::env(DIP_ROW)] && $::env(DIP_ROW) eq "north"} {
    set dip_y [expr {$core_uy - $halo - $ram128_height}]
}
set bank3_x [expr {$core_ux - $halo - $ram128_width}]
set bank2_x [expr {$bank3_x - $dip_channel - $ram128_width}]
set bank1_x [expr {$bank2_x - $dip_back_gap - $ram128_width}]
set bank0_x [expr {$bank1_x - $dip_channel - $ram128_width}]
put_macro fakeram_256x128 u_dip_bank0 $bank0_x $dip_y MY
put_macro fakeram_256x128 u_dip_bank1 $bank1_x $dip_y R0
put_macro fakeram_256x128 u_dip_bank2 $bank2_x $dip_y MY
put_macro fakeram_256x128 u_dip_bank3 $bank3_x $dip_y R0
