r37: trials of the release 4.0 layout
=====================================

Release 4.0 lays the 3.1 RTL out in the derivative switch's rectangle, 245 by 183.75 um, at 833 ps
(``make flow-4-0``, ``flow/config_4_0.mk``). The synthesized netlist is byte for byte the 3.1 netlist
(``make synth-4-0-same``). Each trial ran the flow at seven threads in a build folder of its own,
``build/t40_N``, with the settings that differ given on the command line. The floorplans (T1 to T4) were
judged at placement and global route, on the setup table by stage (``make flow-4-0 REL40_TARGET=stage-report
STAGES_DB=...``), the gcell edges over capacity and the tightest area of the global router, and the
picture of the placement by unit. The hold trials (T5 to T17) ran to the routed ECO, since the hold cells
are counted there (``make hold-cells-4-0``).

Floorplans
----------

T1 is the reviewed plan (:doc:`../doc/layout`, "Release 4.0 floorplan"): the pools facing west across a
member-select channel, the DIP row low on the east half as in the L. T2 moves the DIP row to the north edge,
T3 turns the pools to face east, back to back with the VIP group, and T4 does both.

=====  =========================  ==================  ===================  ============  ===================  ================  ==================
Trial  Macros                     Placement WNS (ps)  After tree WNS (ps)  GRT WNS (ps)  Edges over capacity  Wire at GRT (um)  Tightest area (um)
=====  =========================  ==================  ===================  ============  ===================  ================  ==================
T1     pools west, DIP row low    -14.7               +43.9                +36.5         45                   546,834           (90, 132), pools
T2     pools west, DIP row north  +41.4               +21.0                +48.2         23                   543,906           (89, 133), pools
T3     pools east, DIP row low    +44.3               +37.5                +44.7         40                   539,592           (112, 145), pools
T4     pools east, DIP row north  +42.6               +34.2                +35.6         8                    525,661           (112, 145), pools
=====  =========================  ==================  ===================  ============  ===================  ================  ==================

Setup met at every stage after the tree in every trial; T1's miss at placement (S2, ``s1_index`` to the VIP
state flops) was repaired with the tree. The gate for detailed routing was at most 15 gcell edges over
capacity, what 3.0 took into detailed routing, and no cluster. T1 had two clusters: 20 edges along the
pools' pin edge (x 90 to 94, y 100 to 145, mostly M6) and 25 under the DIP row (x 130 to 170, y 20 to 45),
where the head pipeline crossed under the banks to the header builder, as design review H21 expected. T2,
with the DIP row north, lost the second cluster. T3, with the pools facing east, moved the first to the
pools' east edge and halved it, because the member-select and table-write wires no longer crossed the pools
on M6, the only horizontal layer over them, but kept the cluster under the DIP row. T4 kept only 8 edges at
the pools' east pin edge, each one track over, and the shortest wire. After the tree its worst stages were
S12 (``out_ready`` to the egress clock gates, +34.2 ps) and S10 (+35.5 ps).

T4 was taken: ``POOL_FACE = east`` and ``DIP_ROW = north`` in ``flow/config_4_0.mk``. With the DIP row
north the lookup chain runs along the north band from the VIP group to the pools and the DIP banks'
address pins, the header builder and the shifter along the south band, and the head pipeline stays south
of the banks. The plan and its review rows were written for T1; :doc:`../doc/layout` gives the changed
places and the reasons.

The first 4.0 database
----------------------

``make flow-4-0`` with T4's floorplan and the 3.0 settings routed with no violation, and a first sign-off
run (``signoff run signoff/l4lb_rewrite_4_0.toml``) passed every check but ``record``: setup +57.1 ps at SS,
hold +9.2 ps at FF, 8,830.8 um2 of cells, 103.48 mW, drop and DRC passed. The project's hold-cell check
failed: 2,306 hold cells, against at most 2,000 (``make hold-cells-4-0``).

Following each chain of hold cells to the register that it feeds, the cells stood before the S1 head
fields (920, from stage 0), the stage 0 head and descriptor registers (882, from the skid and the ports),
the skid registers (196) and the table-write data registers (155). The 3.0 database had 878 before the S1
fields but only 186 before stage 0. The early chains of the ingress gates came 9 to 12 ps early at stage 0
(asked 20) and 37 to 60 ps at the skid (asked 50), so the skid launched into stage 0 up to 51 ps ahead of
its capture, against at most 41 ps in 3.0. A chain from the clock port shares no clock path with the
tree, so every such gap meets the full 5% derates on both clock paths.

==========  ==========================================================  ========  =========  ==========
Trial       Change from the first database                              Hold      Hold at    Setup at
                                                                        cells     FF (ps)    SS (ps)
==========  ==========================================================  ========  =========  ==========
first       3.0 settings: stage 0 asks 20 ps, skid 50, margin 2 after   2,306     +9.1       +57.7
            the tree, 9 in the routed ECO
T5          early chains of BUFx12f (stage 0 got 21 to 39, skid 43-55)  2,342     +9.1       +41.8
T6          chains of BUFx8, stage 0 asks 30 (got 21 to 30)             2,398     +8.8       +52.1
T7          T5 and stage 1 asks 10 (got 6 to 73)                        3,184     +9.1       +54.6
T8          margin 0 after the tree                                     2,284     +9.1       +57.9
T9          skid asks 20 (got 7 to 11)                                  3,051     +9.1       +47.6
T10         skid asks 30 (got 33 to 37)                                 2,190     +8.7       +49.0
T11         T10 and margin 0 after the tree                             2,155     +8.9       +46.3
T12         T10 and margin 5 after the tree                             2,494     +8.9       +42.9
T13         T11 and 6 ps in the routed ECO                              1,902     +6.0       +46.3
T15         T10 and margin -5 after the tree                            1,734     +8.9       +49.8
T16         T10 and margin -10 after the tree                           1,602     +8.8       +42.9
T17         margin -5 after the tree, 3.0's early clocks                1,585     +8.4       +41.4
T18         margin -10 after the tree, 3.0's early clocks               1,498     +9.0       +45.2
T19         margin -3 after the tree, 3.0's early clocks                1,735     +9.1       +44.7
==========  ==========================================================  ========  =========  ==========

Hold and setup are the routed ECO's own figures on extracted parasitics (``eco_check``). Stronger chain
buffers reached the asked advances but moved the cells from stage 0 to the S1 fields (T5, T6), and an early
stage 1 moved them on to S2 (T7: 894 before the S2 fields). Without its advance the skid took 1,293 cells on
its port paths (T9), so the ports need about 35 ps at the skid; 30 asked gave 33 to 37 ps and the fewest
cells before stage 0 and the skid (T10). The repair after the tree pads on placement parasitics, and the
routed ECO then pads again on extracted ones: at a margin of 5 ps the tree's repair placed 2,217 cells, at 0
ps 1,509 and at -5 ps 800, while the ECO, which sees the real slack, added 393, 721 and 925 cells or sizes.
Leaving the last ps to the ECO gave fewer cells with the ECO's hold margin of 9 ps kept, where lowering
that margin (T13) cost the hold aim. With the repair after the tree taking only the paths more than 10 ps
short, it placed 98 cells and the routed ECO the rest, and 3.0's early clocks (skid 50 ps) then did better
than the skid at 30 ps (T18 against T16). T18 was taken (``HOLD_SLACK_MARGIN = -10`` in
``flow/config_4_0.mk``): 1,498 hold cells, +9.0 ps at FF. Its setup at SS, +45.2 ps by the ECO's estimate and
+43.4 ps at sign-off (r38), is 12 to 14 ps under the first database's, since the ECO's cells stand beside
paths that the repair after the tree had left alone.
