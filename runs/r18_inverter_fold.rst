r18: kit update ECO with the inverters folded into their buffers
================================================================

r16 left one item open: 4,967 of the frozen database's 70,938 cells and taps
moved (7.0%), against the goal of at most 5% (3,546). This run changes only
the ECO stage and starts again from r15's final database, as rebuilt by the
release run r17, with six threads. The RTL, the frozen database and the
sign-off configurations are unchanged.

Why placement alone could not meet the goal
-------------------------------------------

``scripts/min_moves.py`` reads the frozen DEF and the ECO DEF and finds, row
by row, the fewest cells that must shift or leave their row for the changed
cells' new widths to fit, with each row's order kept and the taps fixed. For
r16's database, with 13,092 INVx1 swapped for the one site wider INVx2::

    min_moves: 69578 cells kept, 13127 of them on a new master, 1350 removed (fillers and decaps left out)
    min_moves: fewest cells that must move, keeping each row's order: 4813
    min_moves: cells that moved: 4967

The legalizer came within 154 cells of that bound. A cell whose right-hand
site is taken costs one move, whether it moves or its neighbour does, so any
placement of those 13,092 swaps would have moved more than 3,546 cells. The
goal needed fewer swaps.

Fewer swaps
-----------

Of the 13,092 inverters left after the pair removal, 5,461 drive exactly one
buffer, and 5,436 of those take their input from a scan flop's QN:

==========================================  ==========
Buffer that is the inverter's only load     Inverters
==========================================  ==========
hold buffer in front of a flop's D           4,356
output-port buffer                           1,066
repair buffer                                   39
==========================================  ==========

``flow/kit_eco.tcl`` now folds each such inverter into its buffer: the buffer
becomes the inverter of the same drive and Vt (BUFx2 to INVx2, BUFx4 to
INVx4), keeps its left edge and takes the banned inverter's input, and the
banned inverter and its output net go. The logic is the same, the buffer
becomes at least one site narrower, and the banned cell frees its three sites instead
of growing by one. The paths lose a stage: before any repair, the worst hold
at FF on the frozen wires fell from +8.5 ps to -4.4 ps, and hold repair found
180 endpoints under its margin::

    kit_eco: 675 inverter pairs removed
    kit_eco: 5461 inverters folded into the buffer they drive
    kit_eco: INVx1_ASAP7_75t_R -> INVx2_ASAP7_75t_R               7253
    kit_eco: INVx1_ASAP7_75t_L -> INVx2_ASAP7_75t_L                188
    kit_eco: INVx1_ASAP7_75t_SL -> INVx2_ASAP7_75t_SL              190
    kit_eco: after the swaps, setup WNS 42.5 ps at slow, hold WNS -4.4 ps at fast, 0 pins over the transition limits
    [INFO RSZ-0046] Found 180 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 192 hold buffers.
    kit_eco: round 1 after repair, setup WNS 42.5 ps at slow, hold WNS 4.1 ps at fast, 0 pins over the transition limits
    kit_eco: round 1 routed and extracted, setup WNS 40.3 ps at slow, hold WNS 4.3 ps at fast, 255 pins over the transition limits
    [INFO RSZ-0039] Resized 41 instances.
    [INFO RSZ-0038] Inserted 53 buffers in 53 nets.
    kit_eco: round 2 routed and extracted, setup WNS 40.3 ps at slow, hold WNS 4.3 ps at fast, 0 pins over the transition limits
    kit_eco: 245 cells added, 13126 resized, 3193 moved, 26639 nets rerouted

As in r16, the 255 pins over the transition limit after the first reroute were
on nets that took over a removed cell's loads and had no parasitics for them
in the first round. The second round, on the extracted routed wires, cleared
them. The router ended with no violation in both rounds, and the whole ECO
stage took 2 minutes 48 seconds. The bound for the new swaps::

    min_moves: 64117 cells kept, 13126 of them on a new master, 6811 removed (fillers and decaps left out)
    min_moves: fewest cells that must move, keeping each row's order: 3081
    min_moves: cells that moved: 3193

==============================================================  ===========  =============
Method                                                          Swaps        Cells moved
==============================================================  ===========  =============
r16: inverter pairs removed, then the legalizer                  13,092       4,967
r18: pairs removed, inverters folded into their buffer           7,631        3,193
==============================================================  ===========  =============

After the ECO
-------------

The ECO database, extracted with the updated LEFs and rules and timed with
the updated Liberty (``build/eco/record/after_*``), in functional mode. The
frozen database on the updated rules (``before_*``) is as in r16:

=======  =============  ============  ================  ===========================
Corner   Setup WNS      Hold WNS      Worst data edge   Pins over the limits
=======  =============  ============  ================  ===========================
SS       +40.5 ps       +18.3 ps      145.4 ps          0
TT       +149.6 ps      +10.2 ps      123.2 ps          0
FF       +212.1 ps      +4.5 ps       115.4 ps          0
=======  =============  ============  ================  ===========================

Hold at FF is 2.6 ps lower than in r16 (+7.1 ps): the hold buffers that
repair added bring the folded paths back to the repair's margin, not to what
they had.

Sign-off
--------

The whole run of ``signoff/l4lb_rewrite_eco.toml`` on this database (29
minutes 35 seconds) passed every check and failed two items: the goal now
passes, so the row in ``signoff/pending`` had to go, and the recorded figures
in ``runs/signoff.csv`` were r16's::

    PASS  frozen       6 of 6 items passed, 452 s
    PASS  electrical   13 of 13 items passed, 313 s
    PASS  slack        36 of 36 items passed, 337 s
    PASS  drc          3 of 3 items passed, 1467 s
    FAIL  goals        4 of 5 items passed, 0 s
            fail pending/cells_moved: nothing fails under the pending row l4lb_rewrite_eco:goals:cells_moved: remove the row
    FAIL  record       17 of 18 items passed, 0 s
            fail cell_area_um2: 8999.3, recorded as 9384.3 (within 188)
    SIGNOFF FAIL l4lb_rewrite_eco (not signed off): 28 passed; failed: goals, record; not applicable: antenna, rebuilt, levels, faults

The goal's own item read ``cells_moved pass 3193 (at most 3546)``, and the
frozen check kept ports, pins, pin order, outline, logic and clock tree with
0 changes. The row was removed and the ECO database's figures recorded from
this run. The release run r19 runs both sign-offs again from an empty build
folder.

The project's own scripts passed on the ECO database: the floorplan and scan
check (28 of 28), the scan shift through all 24 chains, the four-state check
after each reset, and the Vt share (1.8% SLVT). Both view sets were written
and passed their check.

===============================  ===================  ===================  ===================
Figure, by sign-off              r15 frozen           r16 ECO              r18 ECO
===============================  ===================  ===================  ===================
Setup WNS, func, SS/TT/FF (ps)   +40.9/+151.3/+210.7  +39.2/+151.3/+209.9  +40.6/+151.7/+210.1
Hold WNS, func, SS/TT/FF (ps)    +21.2/+12.8/+8.5     +21.0/+13.0/+7.1     +18.3/+10.1/+4.5
Worst data edge, SS (ps)         105.1                146.2                145.5
Static drop, worst rail          1.37%                1.38%                1.38%
Power, workload at TT            99.2 mW              100.2 mW             99.1 mW
Placed cells                     62,627               61,343               56,061
Cell area                        9,254 um2            9,384 um2            8,999 um2
Wire length                      412 mm               414 mm               415 mm
Cells added, removed, resized    none                 66, 1,350, 13,127    245, 6,811, 13,126
Cells moved, nets rerouted       none                 4,967, 23,015        3,193, 31,531
===============================  ===================  ===================  ===================

The worst data edge at SS is 145.5 ps (``_059085_/C2``) against the 150 ps
limit, so the ECO's transition margin stays at about 4 ps.
