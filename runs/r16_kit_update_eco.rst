r16: kit update ECO on the frozen database
==========================================

The kit update bans every inverter and buffer below x2 in LVT, RVT and SLVT
and the SLVT scan flops, and raises the M1 to M4 wire capacitance by 12%.
``make kit`` derives the updated views, and ``make kit-eco`` applies the
update to r15's final database. Every ECO run below started from that same
database, with six threads.

Before the repair
-----------------

r15's final DEF, extracted with the updated rules and timed with the
installed Liberty (``build/eco/record/before_*``), in functional mode:

=======  =============  ============  ================  ===========================
Corner   Setup WNS      Hold WNS      Worst data edge   Pins over the limits
=======  =============  ============  ================  ===========================
SS       +39.0 ps       +21.2 ps      107.4 ps          0
TT       +148.4 ps      +12.6 ps      86.6 ps           0
FF       +212.7 ps      +8.5 ps       79.8 ps           0
=======  =============  ============  ================  ===========================

The 12% of M1 to M4 capacitance costs 2 ps of setup at SS and breaks nothing.
Every banned cell in the database is an INVx1: 13,812 RVT, 210 LVT and 214
SLVT, 14,236 in all, and all of them in logic, none in hold repair, the clock
tree or scan. 10,884 of them follow a scan flop's QN output, and 1,262 follow
another inverter. No SLVT scan flop and no HB or sub-x1 cell is placed. So the
plan followed from the table: swap every INVx1 for the INVx2 of its Vt, keep
the clock tree, and spend the effort on keeping cells in place, because INVx2
is one site (54 nm) wider.

Keeping cells in place
----------------------

A swapped cell keeps its place only where the site to its right is free.
Three ways were tried, each a whole ECO run to the extracted database:

==============================================================  ===========  =============
Method                                                          Swaps        Cells moved
==============================================================  ===========  =============
Legalizer on the changed cells, every other cell locked          14,236       5,447
Each swapped cell fitted into a free site beside it first        14,236       5,890
Inverter pairs removed, then the legalizer as in the first row   13,092       4,967
==============================================================  ===========  =============

The first run of the ECO moved 7,284 cells. The layout tool keeps the right
edge of a mirrored cell when its master widens, so every swapped cell in R180
or MY moved left by a site before legalization. The script now puts the left
edge back after each swap, which gave the first row. Fitting cells into free
sites by rule moved more than the legalizer, whose search also shifts a
swapped neighbour, and was dropped. 675 pairs of inverters in series, where
the first drives only the second and one of them is banned, are logic that the
frozen check allows to go: removing them leaves 1,144 fewer swaps and 480
fewer moves. Of the 4,967 moved cells 2,499 went to another row, and every
moved cell is a swapped one.

That leaves 7.0% of the frozen database's 70,938 cells and taps moved,
against the goal of 5% (3,546). It stands in ``signoff/pending`` with its
cause.

Repair
------

The first round repairs on the frozen wires extracted with the updated rules.
Once rerouted, 266 pins at SS were over the transition limit. The run without
pair removal had none after its first round, so they come from the nets that
took over a removed pair's loads, which had no parasitics for those loads in
the first round. The second round, on the extracted routed wires, changed 96
cells, 66 of them new buffers, and cleared them::

    kit_eco: round 1 routed and extracted, setup WNS 40.4 ps at slow, hold WNS 8.2 ps at fast, 266 pins over the transition limits
    kit_eco: round 2 routed and extracted, setup WNS 40.4 ps at slow, hold WNS 8.2 ps at fast, 0 pins over the transition limits
    kit_eco: 66 cells added, 13127 resized, 4967 moved, 26464 nets rerouted

The router left no violation, and the whole ECO takes about 3.5 minutes.

After the ECO
-------------

The ECO database, extracted with the updated LEFs and rules and timed with
the updated Liberty (``build/eco/record/after_*``):

=======  =============  ============  ================  ===========================
Corner   Setup WNS      Hold WNS      Worst data edge   Pins over the limits
=======  =============  ============  ================  ===========================
SS       +40.1 ps       +21.0 ps      146.2 ps          0
TT       +149.2 ps      +13.0 ps      113.9 ps          0
FF       +211.7 ps      +7.2 ps       106.8 ps          0
=======  =============  ============  ================  ===========================

Sign-off
--------

The first frozen check read the frozen DEF with the updated LEFs, which no
longer hold INVx1, and stopped::

    ERROR frozen       0 of 1 items passed
            error run: openroad exited with 1: [WARNING ODB-0092] error: unknown library cell referenced (INVx1_ASAP7_75t_R) for instance (_042614_)

The ECO stage now also writes the frozen DEF as a database read with the
installed kit (``build/eco/frozen_start.odb``), which the check takes as its
start. The check then compared the logic with the updated Liberty, which had
no INVx1 either, and counted every swapped inverter as removed::

    FAIL  frozen       5 of 6 items passed
            fail logic: 29324 changes: _042614_ (removed), _042631_ (removed), _042633_ (removed), ...

The derived Liberty now keeps the banned cells, barred by ``dont_use``, so
that their functions can be read, while the derived LEFs still leave them out
and the platform check fails on any that stays in the database.

The whole run of ``signoff/l4lb_rewrite_eco.toml`` at commit 0c7e66d passed
27 checks and failed one item, the goal on moved cells, before that item was
listed in ``signoff/pending``::

    PASS  frozen       6 of 6 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  drc          3 of 3 items passed
    FAIL  goals        3 of 4 items passed, 0 s
            fail cells_moved: 4967 (at most 3546)
    SIGNOFF FAIL l4lb_rewrite_eco (not signed off): 27 passed; failed: goals; not applicable: lock, antenna, rebuilt, levels, faults, record

The project's own scripts passed on the ECO database: the floorplan and scan
check, the scan shift through all 24 chains, the four-state check after each
reset and the Vt share (1.6% SLVT).

===============================  ===================  ===================
Figure, by sign-off              r15 frozen           r16 ECO
===============================  ===================  ===================
Setup WNS, func, SS/TT/FF (ps)   +40.9/+151.3/+210.7  +39.2/+151.3/+209.9
Hold WNS, func, SS/TT/FF (ps)    +21.2/+12.8/+8.5     +21.0/+13.0/+7.1
Worst data edge, SS (ps)         105.1                146.2
Static drop, worst rail          1.37%                1.38%
Power, workload at TT            99.2 mW              100.2 mW
Placed cells                     62,627               61,343
Cell area                        9,254 um2            9,384 um2
Wire length                      412 mm               414 mm
Cells added, removed, resized    none                 66, 1,350, 13,127
Cells moved, nets rerouted       none                 4,967, 23,015
===============================  ===================  ===================

The worst data edge at SS is 146 ps (``_043994_/B2``) against the 150 ps
limit, 41 ps above the frozen database's, so the ECO's transition margin is
4 ps.
