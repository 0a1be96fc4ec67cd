r13: supply grid joined through M7, hold ECO
============================================

r12 failed static drop on both rails and hold at FF on one SRAM input::

    fail drop/VDD: 6.2947 % (at most 3), 44.1 mV at clkbuf_leaf_10__015375_ (54, 62.91)
    fail drop/VSS: 6.0764 % (at most 3), 42.5 mV at clkbuf_leaf_15__015380_ (9.126, 47.52)
    fail hold/func/FF: -0.000435 ns (at least 0), u_table_write_sync.w_data[82]$_DFFE_PP_/QN
        to u_dip_table.u_dip_bank3.u_macro/wd_in[82]; 1 of 29196 endpoints miss

Static drop
-----------

Sign-off's segment currents (``ir/VDD.current.csv``) were matched with the
resistances of the same network, written by the drop solver itself, to give
each segment's drop. A shortest-path search from the feed points, weighted
by those drops, gives exactly the solved drop at every node, and the path to
the worst node splits that drop by layer:

==========  ================  ================  ================  ================
Layer       VDD, r12          VSS, r12          VDD, r13          VSS, r13
==========  ================  ================  ================  ================
M9          19.7 mV (45%)     12.0 mV (28%)     0.3 mV (4%)       1.3 mV (12%)
M8          1.3 mV (3%)       7.5 mV (18%)      1.3 mV (18%)      3.0 mV (29%)
M7          0.1 mV            0.1 mV            0.6 mV (9%)       none
M6          12.0 mV (27%)     3.1 mV (7%)       0.7 mV (10%)      0.3 mV (3%)
M5          6.6 mV (15%)      16.5 mV (39%)     0.4 mV (6%)       0.4 mV (3%)
M4 (SRAM)   1.1 mV (2%)       none              none              none
M1 and M2   0.9 mV (2%)       0.9 mV (2%)       2.6 mV (34%)      3.5 mV (34%)
vias        2.4 mV (5%)       2.5 mV (6%)       1.5 mV (20%)      1.8 mV (18%)
total       44.1 mV           42.5 mV           7.4 mV            10.3 mV
==========  ================  ================  ================  ================

In r13 the worst VDD point is ``sram_clock_buffer_8`` at (48.2, 157.4) and
the worst VSS point ``clkbuf_leaf_0__015379_`` at (11.1, 149.6), 29 um from
the nearest VSS bump at the west edge, where the VSS bump grid leaves its
widest gap. A third of each rail's drop now lies in the M1 and M2 rails.

Two causes stood out in r12. Each bump was fed at one point of one strap,
and the worst VDD path lost 12 mV in the first 7 um of M9 from its feed
point. M6 and M8 both run east to west and the grid had no M7 straps, so the
M5 and M6 mesh met M8 only where an M6 strap lay under an M8 strap: on 7
rows for VDD and 6 for VSS, about 38 um apart. The worst VDD point, at
y = 62.9 um between the rows at 45.2 and 83.0 um, drew its current 76 um
along M6 and then up M5. The via stacks from M2 to M5 took 1 mV of the 44.

The fixes were tried one after another on r12's cells and power, with the
grid rebuilt at the floorplan and put into r12's DEF, and solved with
sign-off's own drop script:

==============================================================  =======  =======
Grid and feed points                                            VDD      VSS
==============================================================  =======  =======
r12: one feed point a bump                                      6.29%    6.08%
r12 grid, feed points along every strap under the pad           4.20%    4.00%
and M7 straps (0.288 um, 10.8 um pitch) joining M6 to M8        1.58%    2.26%
and M8 and M9 straps 2 um wide at 10 um, two under each pad     1.07%    1.42%
==============================================================  =======  =======

r13 takes the last line. The bump positions of ``scripts/power_sources.py``
were kept, VDD at (12.5 + 50i, 12.5 + 50j) um and VSS 25 um further in both
directions, without the sites in the notch. The script now feeds every strap
of a rail that runs under a 16 um pad, at points 2 um apart, and no longer
takes a strap up to 12.5 um from the bump's centre that the pad does not
cover. The VSS pads at x or y = 237.5 um reach 0.5 um past the die edge,
which leaves their feed points on the straps inside it.

The M7 straps take 4% of the M7 tracks. The long via arrays from M6 to M8 of
r12 are gone, and with them the M7 width and V6 spacing markers that sign-off
found in them. Global routing ended with 2 gcell edges one track into the
reserve for detailed routing, none short of real tracks (r12: 3), and
detailed routing with no violation.

Hold ECO
--------

The flow's hold margin of 10 ps rests on its own parasitics. The new stage
``make eco`` times the routed database on an extraction made as sign-off
makes it, repairs hold at the fast corner on the ends under 4 ps, legalizes
only the new cells and reroutes their nets. On r12's routed database it
found 4 ends under 4 ps, all at DIP bank data inputs, and added one buffer
to each. Its check on a fresh extraction then gave +5.5 ps of hold at the
fast corner and +76.2 ps of setup at the slow one. The layout tool's own
extraction had read the failing path as +1.1 ps, so the stage extracts with
the sign-off extractor. In r13 the routed design met the margin already
(+4.4 ps), so the ECO changed nothing.

Results
-------

``signoff run --only ir,power,slack,routing,grid,placement,drc`` on the
routed r13 design::

    PASS  placement    4 of 4 items passed, 62 s
    PASS  grid         7 of 7 items passed, 170 s
    PASS  slack        36 of 36 items passed, 310 s
    PASS  power        4 of 4 items passed, 545 s
    PASS  ir           2 of 2 items passed, 815 s
            note: static, with ideal supplies: VDD at the 336 points of power.sources; VSS at the 252 points of power.sources
    PASS  routing      6 of 6 items passed, 819 s
    PASS  drc          3 of 3 items passed, 1585 s
            note: 73822 markers lie in 13 rules that stock blocks break too, and are not judged
    figures: power_mw=97.79 setup_slack_ns=0.058332 hold_slack_ns=0.004345

=====================================  ====================  ====================
Figure                                 r12                   r13
=====================================  ====================  ====================
Static drop, VDD                       6.29% (44.1 mV)       1.06% (7.4 mV)
Static drop, VSS                       6.08% (42.5 mV)       1.47% (10.3 mV)
Power, workload at TT                  98.3 mW               97.8 mW
Setup WNS (ps), func, SS/TT/FF         +76.3/+181.9/+235.8   +58.3/+169.7/+227.0
Hold WNS (ps), func, SS/TT/FF          +17.0/+14.0/-0.4      +22.0/+15.4/+4.3
Hold WNS (ps), shift, SS/FF            +6.0/-0.4             +11.8/+4.3
Setup WNS at global route, slow        +54.2 ps              +44.7 ps
Overflow at global route               3 edges               2 edges
Detailed routing violations            0                     0
DRC markers judged                     5,181                 0
=====================================  ====================  ====================

Setup at SS lost 18 ps against r12 and keeps 38 ps more than the margin of
20 ps. The drop figures rest on the SRAMs' power as the specification gives
it, and are estimates like the power. The checks outside that list (clocks,
electrical, equivalence, LVS, crossings and the rest) were not run on r13.
