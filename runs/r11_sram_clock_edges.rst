r11: sharper SRAM clock edges
=============================

After r10 the slews on the SRAM clock network were measured at the typical
corner, where sign-off holds clock pins to 60 ps on ASAP7. Each SRAM clock pin
takes 25 fF. Its BUFx4 gave it edges of 56 to 58 ps, and the wires from the
copied clock gate feed drivers to those buffers, up to 160 um long and
unbuffered, gave the buffers' inputs 58 to 129 ps::

    sram_clock_buffer_3/A     128.9
    sram_clock_buffer_3/Y      57.6

r11 puts a BUFx12f beside each SRAM clock pin and repeats each wire from the
copied driver with BUFx12f cells every 50 um or less (18 in all), placed along
an L from the driver. The tree's own nets are left as built. A general repair
of long clock nets was tried first. At its default length it buffered one net,
and at a 60 um limit it buffered 20 clock nets, the tree's own among them,
which would have undone the tree's balance.

No clock pin of the routed design, buffer inputs included, sees an edge of
more than 50 ps at the typical corner. The SRAMs are a little later than in
r10 but still ahead of the registers, and hold repair now adds no cell at
their inputs.

=======================================  ==========  ==========
Figure                                   r10         r11
=======================================  ==========  ==========
Sign-off setup WNS, func, SS             +56.5 ps    +57.3 ps
Sign-off hold WNS, FF                    +7.3 ps     +7.8 ps
Sign-off hold WNS, SS                    +17.1 ps    +17.1 ps
Worst SRAM clock pin slew, TT            58 ps       under 50 ps
Worst SRAM clock buffer input slew, TT   129 ps      under 50 ps
Setup WNS after CTS repair, slow         +36.6 ps    +36.1 ps
Setup WNS at global route, slow          +39.6 ps    +39.2 ps
Hold cells added after CTS               9,119       9,105
Hold cells before SRAM inputs            13          0
Register skew, slow (midway)             8.1 ps      8.1 ps
Overflow at global route                 9 edges     13 edges
Detailed routing violations              0           0
Cells, taps and macros                   22,052 um2  22,059 um2
=======================================  ==========  ==========

Sign-off's slack, electrical and clocks checks passed on the routed DEF, in
both modes at SS, TT and FF, and so did its placement, routing and grid
checks. The clocks check gave a mean register latency of 295 ps at SS,
17.6 ps of skew, port registers within 9.7 ps of the mean and at most 26.3 ps
of clock slew at TT.
The final netlist was proved equal to the RTL. Placement is that of r10, so
its estimate is again +26.5 ps. The 13 edges
over at global route are one track over the capacity held back for detailed
routing, with none short of real tracks, as in r10. The SLVT share is 6.7% of
the cells.
