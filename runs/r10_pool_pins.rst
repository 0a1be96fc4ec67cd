r10: pool pins facing each other
================================

r09 left global routing one track over on 58 gcell edges, nearly all along
the pin edge of pool version 0 and in the member select logic beside it. In
R0 a pool's 512 data pins fill the lower half of its west edge, so version
0's pins sat at the inner corner, next to the APB unit and the core write
register, and 24 um away from version 1's pins. Both groups feed the version
select of stage 5 in member select.

Three placements of the two pools were taken to global routing with the
rest of r09 unchanged:

==============================================  ==================
Pool orientations                               Edges over (GRT)
==============================================  ==================
r09: both R0                                    58
version 0 mirrored (MX), version 1 R0           9
both mirrored                                   13
version 0 mirrored, VIP channel 16 um           23
==============================================  ==================

r10 mirrors version 0 alone. Its pins now face those of version 1 across the
2 um gap, beside the version select and clear of the inner corner. The 9
edges that remain are over the capacity that global routing holds back for
detailed routing (a quarter of each layer), each by one track, and none is
short of real tracks::

    [INFO GRT-9038] Overflow: 9 tracks on 9 gcell edges, 0 edges short of tracks.
    [INFO GRT-9011] Tightest area (83.2, 168.7) (85.5, 171.0) um: 100% of what detailed routing can fill

Six lie in the member select logic west of version 1's pins (y 179 um), two
at the lower west corner of DIP bank 0 and one at version 0's pin edge.
Detailed routing ended with no violation.

Sign-off's slack, electrical and clocks checks passed on the routed DEF, and
so did its placement, routing and grid checks (antenna is not applicable on
ASAP7). The final netlist was proved equal to the RTL. The clocks check gave
a mean register latency of 297 ps at SS, 18.2 ps of skew, port registers
within 10.2 ps of the mean and at most 26.3 ps of clock slew at TT. It took
23 minutes, most of it tracing the 2,250 ports.

=======================================  ==========  ==========
Figure                                   r09         r10
=======================================  ==========  ==========
Setup WNS at placement (estimate)        +65.1 ps    +26.5 ps
Setup WNS after CTS repair, slow         +60.2 ps    +36.6 ps
Setup WNS at global route, slow          +50.5 ps    +39.6 ps
Sign-off setup WNS, func, SS             +69.4 ps    +56.5 ps
Sign-off hold WNS, FF                    +8.2 ps     +7.3 ps
Sign-off hold WNS, SS                    +22.7 ps    +17.1 ps
Register skew, slow (midway)             9.4 ps      8.1 ps
Latest register insertion, slow          311.9 ps    325.9 ps
Hold cells added after CTS               8,380       9,119
Hold cells before SRAM inputs            23          13
Overflow at global route                 58 edges    9 edges
Detailed routing violations              0           0
Cells, taps and macros                   22,038 um2  22,052 um2
Utilization over the L                   49.8%       49.9%
=======================================  ==========  ==========

The placement estimate of r10 misses the 30 ps wanted before the clock tree.
Its worst path runs from ``u_dip_table.s9_dip_index[9]``, the DIP bank select,
through two small buffers that drive about 90 loads, into the S10 checksum
operands. Placement repairs only slew and load, and setup repair after the
clock tree raised the worst slack to 36.6 ps. The routed design keeps
56.5 ps at sign-off. Copying the bank select register in synthesis was
refused, because the register has no reset and a copy could power up
differently. The worst sign-off setup path now starts at ``out_ready`` and
ends at the egress skid's clock gate.
