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

# Pools beside the VIP group across the member-select channel, v1 at the top, v0 mirrored under it so that
# the read pins of both face each other across the gap
set select_channel 20.73
set pool_x [expr {$way1_x + $ram128_width + $select_channel}]
set pool_v1_y [expr {$core_uy - $halo - $pool_height}]
set pool_v0_y [expr {$pool_v1_y - $halo - $pool_height}]
put_macro fakeram7_64x256 u_pool_v1 $pool_x $pool_v1_y R0
put_macro fakeram7_64x256 u_pool_v0 $pool_x $pool_v0_y MX

# DIP banks on the east half in two facing pairs, back to back, read pins down towards the header builder
# and address pins up towards the lookup logic of the north-east. DIP_ROW_Y moves the row for a trial.
set dip_channel 20.0
set dip_back_gap 4.0
set dip_y [expr {[info exists ::env(DIP_ROW_Y)] ? $::env(DIP_ROW_Y) : 30.5}]
set bank0_x [expr {$pool_x + $pool_width + 4.0}]
set bank1_x [expr {$bank0_x + $ram128_width + $dip_channel}]
set bank2_x [expr {$bank1_x + $ram128_width + $dip_back_gap}]
set bank3_x [expr {$bank2_x + $ram128_width + $dip_channel}]
put_macro fakeram_256x128 u_dip_bank0 $bank0_x $dip_y MY
put_macro fakeram_256x128 u_dip_bank1 $bank1_x $dip_y R0
put_macro fakeram_256x128 u_dip_bank2 $bank2_x $dip_y MY
put_macro fakeram_256x128 u_dip_bank3 $bank3_x $dip_y R0
