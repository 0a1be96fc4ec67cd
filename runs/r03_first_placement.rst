r03 and r04: first placement of the RTL
=======================================

The RTL was placed in the 245 um outline with the macros, pins and grid of
the floorplan scripts, scan stitched into 24 chains after the first global
placement. r03 used the RTL before the APB unit's ports matched the top
(a local copy with the port names corrected); r04 used the committed RTL.

In r03 the only failing endpoint was a scan output::

    scan_out[21] (output)   432.00  436.12   -4.12 (VIOLATED)

The chain ends lie where the serpentine order leaves them, often far from the
east leg, and the functional mode gave the scan ports half a period outside
the block. They carry no function in that mode, so their budget became a
fifth of the period (180 ps), and the sign-off configuration states it.

r04 at the slow corner, by path group and stage:

=================================================  ===========  ================================
Paths                                              Slack (ps)   Worst endpoint
=================================================  ===========  ================================
All of clk (S6, multiply partial-product sum)      -2.2         u_member_select.s6_sum[17]
S10 and S11 (DIP banks into the checksum)          +6.6         u_header_builder.s10_l4_sum[13]
DIP bank clock pin to the checksum                 +47.1        u_header_builder.s10_l4_sum[13]
S3 (VIP macros through the 152-bit compare)        +151.7       u_vip_match.s3_hit
S5 (pool macros to the total weight)               +225.0       u_member_select.s5_total[2]
=================================================  ===========  ================================

The SRAM clock-to-output in these paths carries the 10% derate of a
typical-only view, so the macro paths are estimates. The clock is ideal, and
the clock tree and hold repair are still to come.

==============================  =========
Figure                          r04
==============================  =========
Placed instances                52,615
Standard cells (taps aside)     44,300
Taps                            8,305
Scan flops                      13,958
Lockup latches                  1
Utilization over the L          47.1%
SLVT share of cells             1.1%
Floorplan and scan checks       30 of 30
==============================  =========

The DEF of r03 was not kept; it had 52,564 placed instances and passed the
floorplan checks once the chain trace followed clock inverters.

The early sign-off run on r04 passed lock, placement (taps), exceptions and
constrained, and failed sdc because the scan ports in functional mode and all
ports in shift mode had delays that no port entry of the configuration
states. The configuration now gives them.
