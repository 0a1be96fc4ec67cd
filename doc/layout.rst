Layout
======

``l4lb_rewrite`` is laid out flat on ASAP7 in the L-shaped outline of the
specification, 245 by 245 um with the north-east quadrant removed. The flow
runs from the RTL to a routed, filled GDS and to the views that chip
integration takes over. Every step is a make target, and the tools that run
each step are named in ``tools/README.rst``.

.. image:: layout.png
   :alt: 1.1 database of l4lb_rewrite, cells shaded by unit

The picture shows the 1.1 database of run r22, with its cells shaded by unit
and no wires. The VIP group stands in the north of the west leg, the pool
macros at the inner corner and the DIP banks under the notch. The head pipe
and the header builder fill the south-west, between the ingress pins on the
west edge and the egress pins on the south edge. Most horizontal wires over
the DIP row are on M6, because the banks block M1 to M4.

Running the flow
----------------

======================  ===========================================================
Target                  Result
======================  ===========================================================
``make synth``          synthesized netlist and its reports in ``build/flow/synth``
``make place``          floorplan, macros, grid, scan swap and stitch, placement
``make cts``            clock trees, SRAM clocks, setup and hold repair
``make grt``            global route with repair and the congestion report
``make route``          detailed route, antenna repair, filler cells
``make eco``            hold repair on the routed design with extracted parasitics
``make finish``         final database, DEF, netlist, parasitics and merged GDS
``make kit``            the updated kit views in ``build/kit``
``make check-kit``      the updated kit against the installed one
``make kit-eco``        the kit update ECO on the frozen database, in ``build/eco``
``make views``          hand-off views of the ten databases in ``build/views``
``make check-views``    each view set against its database
``make picture``        picture of the placed design
``make doc-picture``    ``doc/layout.png`` from the DEF that ``PICTURE_DEF`` names
``make signoff``        the ten databases from an empty build folder, then sign-off
======================  ===========================================================

Each target builds what it needs before it. A stage runs again only when the
content of its inputs changes: the Makefile keeps a checksum of each stage's
inputs under ``build/flow/stamps``, and the stage depends on that file, which
is rewritten only when a checksum differs. ``flow/config.mk`` is an input of
the floorplan, so any change of a setting rebuilds every stage after
synthesis. The layout stages take about eight minutes on eight cores.

The flow's results, logs and reports are in
``build/flow/orfs/{results,logs,reports}/asap7/l4lb_rewrite/base``. Sign-off
reads ``6_final.def``, ``6_final.gds`` and the synthesized netlist, as
``signoff/l4lb_rewrite.toml`` names them.

Synthesis
---------

Synthesis reads ``constraints/func.sdc`` and then
``constraints/synthesis.sdc``, which adds 40 ps of setup uncertainty on
``clk``. Synthesis keeps no margin of its own, and without this file
placement met the clock by -2.2 ps. The full adder FAx1 is barred, because
it has no stronger size and chains of it in the S6 and S10 carry-save trees
could not be repaired. With both settings placement met the clock with
45 ps to spare in run r06. The later floorplans gave 26 to 78 ps by the
placement estimate, and the routed design of r11 keeps 57 ps at sign-off.

Floorplan
---------

The macros are placed by ``flow/macros.tcl``, which finds each one by its
master and instance name. Each macro's pins face its logic, as the
specification's regions describe. Two channels were sized from global routing.

* The VIP channel between the two ways is 20 um wide. The channel east of it,
  between VIP way 1 and the pool macros, is then 20.7 um wide. Each pool has
  512 data pins on the lower half of its west edge, one on every M4 track, and
  their wires fan out in that channel. Pool version 0 is mirrored (MX), so
  that its pins face those of version 1 next to the version select and stay
  clear of the inner corner.
* The DIP row stands 8 um below the notch. The banks block M1 to M4, so the
  wires between the inner corner and the east leg (APB and scan ports, the
  staged table entry) cross in this channel. With 2 um it overflowed. It has
  a soft placement blockage, because it is meant for wires.

Power grid
----------

The grid is built by ``flow/pdn.tcl`` in the floorplan step. VDD and VSS
each have rails on M1 and M2 along the rows and a mesh of straps from M5 up
to M9.

=====  ==========  ==========  =================  ================================
Layer  Direction   Width (um)  Pitch (um)         Joined to
=====  ==========  ==========  =================  ================================
M1/M2  horizontal  0.018       0.54 (both rails)  each other, and M5 by via stacks
M5     vertical    0.12        5.4                M6, and the SRAMs' M4 pins
M6     horizontal  0.288       5.4                M7
M7     vertical    0.288       10.8               M8
M8     horizontal  2.0         10                 M9
M9     vertical    2.0         10                 the bump pads
=====  ==========  ==========  =================  ================================

The supply enters at the switch's flip-chip bumps. Each rail has its bumps
on a 50 um grid, VDD at (12.5 + 50i, 12.5 + 50j) um and VSS 25 um further
in both directions, and the sites that fall in the notch are left out. That
leaves 21 VDD and 16 VSS bumps. Each pad is about 16 um wide, and the M9
straps of a rail are centred 5 um either side of its bumps, so two straps of
each rail run under every pad. ``make power-sources`` writes the feed points
for ``signoff/l4lb_rewrite.toml``: points 2 um apart along each strap under
a pad, 16 for each bump. When you change the M9 straps, run it again and
replace the two ``sources`` lines of the ``[power]`` table with its output.

The specification allows 3% of 0.7 V, which is 21 mV on each rail. At the
workload's 98 mW at TT each rail carries 140 mA, so a VDD bump delivers
about 6.7 mA and a VSS bump about 8.8 mA. Sign-off takes 0.4 ohm a square
for M7 to M9, so a 2 um strap has 0.2 ohm/um. In r12, with one feed point
for each bump, the worst VDD path lost 12 mV in the first 7 um of M9 from
its feed point, which is why the feed points now cover the pad. M6 and M8
both run east to west, so the M7 straps are what joins the lower mesh to the
upper one. Without them the two met only where an M6 strap happened to lie
under an M8 strap, on one row in 38 um.

============  ================  ================
Static drop   r12               r13
============  ================  ================
VDD           6.29% (44.1 mV)   1.06% (7.4 mV)
VSS           6.08% (42.5 mV)   1.47% (10.3 mV)
============  ================  ================

In r13 a third of the worst drop on each rail lies in the M1 and M2 rails,
and the rest is spread over the mesh and its vias. The worst VSS point lies
at the west edge, 29 um from the nearest VSS bump. The record of run r13
splits the drop by layer, before and after.

The M7 straps take 4% of the M7 tracks. The long via arrays that joined M6
to M8 in r12 blocked M7 across the die on 13 rows and broke the M7 width
and V6 spacing rules, so the new grid is no harder to route.

Clock trees
-----------

``clk`` has one tree from the middle of the west edge, with the twelve stage
clock gates and the skid gate inside it. ``pclk`` has its own tree on the east
leg. Clock wires are estimated on M5 while the tree is built, because the
platform's default resistance is that of a lower layer and overstates the
insertion delay.

The targets for the tree of ``clk`` hold at the slow corner, for the latency
of each scan flop midway between early and late. They are set in
``flow/config.mk`` and checked after repair (``4_clock_targets.rpt``).

============================  ==========  ===========
Figure                        Target      r11
============================  ==========  ===========
Skew between registers        30 ps       8.1 ps
Insertion delay (latest)      360 ps      325.9 ps
============================  ==========  ===========

The skew target keeps the registers on port paths close to the mean arrival
that the port budgets count from. The tree builder gets it as its bound on
skew, so it spends none on data paths. The insertion target bounds the cost
of on-chip variation. With 5% derates early and late, every 100 ps of tree
that two registers don't share costs about 10 ps of setup or hold, and below
the clock gates about 200 ps is not shared.

The SRAM clock pins are taken off the net before the tree is built, since
the tree builder would otherwise give the macros a tree of their own. After
the tree is built each macro is clocked from the nearest net that feeds the
stage clock gates, through a BUFx12f beside its pin (the pin takes 25 fF).
The long wires to the macros are driven by one copy of that net's driver, so
the clock gates keep the load that the tree was balanced for, and they are
repeated every 50 um or less so that no clock pin sees an edge over 50 ps at
the typical corner. The macros then see each edge ahead of the registers.
Their read paths into S3 and S10 gain that as setup slack, and their inputs
need no hold padding. Their inputs come from registers and keep ample setup
slack.

After the tree is built the functional SDC is read again with the tree marked
as built, so that the port budgets count from the mean register latency.

Timing repair
-------------

Setup and hold are repaired at the slow and fast corners together, with the
macros' typical views in both. Setup keeps 20 ps in hand for the later kit
update, and hold 10 ps for the difference between the layout's parasitics and
extraction. Two constraints of the functional SDC are lifted in the layout
steps only:

* ``scan_en`` is left free, so that hold repair also pads the shift paths.
* Hold is timed between ``clk`` and ``pclk``, because in shift mode both come
  from the tester in phase and the staged entry crosses between them.

The chains are stitched by clock gate first and location second, so that
neighbours on a chain share a branch of the tree. Hold repair then adds about
9,000 cells, nearly all between pipeline registers behind different clock
gates, and none at the SRAM inputs. Runs r07 to r11 give the counts by
destination.

Transition limits
-----------------

Both modes' SDC limit transitions to 150 ps on data and 80 ps on clocks, and
the sign-off configuration holds the design to the data limit
(``timing.max_slew_ns``). Without them only the libraries' 320 ps applied, a
third of the 909 ps period.

The data limit follows from the period and the cells' tables at SS:

* The tables are characterized at input transitions of 5 to 320 ps, with the
  last step from 160 to 320 ps. Below 160 ps every delay is interpolated
  between points at most a factor of two apart.
* A slow edge costs the gate it drives. An INVx2 with a 5.76 fF load takes
  23 ps after a 20 ps edge and 50 ps after a 160 ps one. At 150 ps the loss
  is about 25 ps, 3% of the period, which one path can carry once or twice
  inside the 27 ps of setup uncertainty.
* 150 ps is a sixth of the period.

The clock limit follows from the registers. Between clock edges of 40 and
80 ps the clock-to-output time of DFFHQNx1 at SS grows by 6 ps (75.9 to
81.8 ps at 2.88 fF), a fifth of the 30 ps skew target, and between 80 and
160 ps by another 8 ps. 80 ps is also about half the data limit.

The layout steps repair transitions 10% inside the limits (``SLEW_MARGIN``)
at placement, after the clock tree and after global routing, because routed
wires come out longer than the estimate, and the hold ECO repairs them once
more on the extracted routed design. On r14's routed design, which was built
without the limits, 1,613 pins were over 150 ps and 7 clock pins over 80 ps,
the worst data edge 217 ps at sign-off (an SRAM write-data pin by the
layout's own parasitics, 259 ps). The first build with the limits left two
scan-out ports at 206 and 168 ps, because their buffers sat at the chain
ends, 200 um from the east leg, and were kept from repair, and the SRAM clock
repeaters at 88 ps. Repair now may buffer the scan-out wires, and the SRAM
clock trunks get a BUFx12f driver with repeats every 40 um. Run r15 gives the
figures after.

Routing
-------

Signals are routed on M2 to M7, and clock nets on M4 to M7. M8 and M9 carry
only the supply mesh. The specification also allows signals on M1, but M1
holds the cells' pins and the supply rails, so the router starts at M2
(``MIN_ROUTING_LAYER``). Input ports that meet gates directly get a buffer
before global routing, because repair sometimes rebuilds logic up to a port.
Global routing is judged by its congestion report (``congestion.rpt``) and the
picture of the routed design, and detailed routing must end with no violation.
Global routing holds back a quarter of each layer for detailed routing. In r13
no gcell edge is short of real tracks, and 2 edges use one track of that
reserve, both in the member select logic beside the pools (x 85 to 88 um,
y 170 um). Antennas are checked and repaired after global and detailed
routing, though the kit has no antenna rules. The rows are filled with filler
cells. The kit has no metal density rules, so no metal fill is drawn.

Hold ECO
--------

``make eco`` repairs hold once more on the routed database, before the final
report and the GDS. The flow's own hold margin of 10 ps rests on its
estimated parasitics, and in r12 one SRAM data input still missed hold at FF
by 0.4 ps at sign-off. The ECO times the routed design on parasitics
extracted as sign-off extracts them (``flow/extract.tcl``, with sign-off's
via resistances), because the layout tool's own extraction read that path
1.5 ps more optimistic.

The stage runs in these steps:

1. The routed database is written as DEF and extracted.
2. ``flow/eco.tcl`` repairs transitions and capacitance on the extracted
   parasitics, then hold at the fast corner on the ends under
   ``ECO_HOLD_MARGIN`` (4 ps), keeping the setup margin of 20 ps at the slow
   corner. No placed cell moves: every unchanged cell is locked while the
   new and resized cells are legalized. The nets of those cells are
   rerouted incrementally, and the rows are filled again.
3. The result is extracted again, and ``flow/eco_check.tcl`` stops the flow
   if hold at the fast corner or setup at the slow corner is negative.

Its reports are ``5_4_eco_before_hold.rpt``, ``5_4_eco_hold.rpt``,
``5_4_eco_setup.rpt`` and ``5_4_eco_slack.rpt``. On r12's routed database
the ECO added 4 buffers and took the worst hold at the fast corner from
-0.4 to +5.5 ps. In r13 the routed design already met the margin (+4.4 ps),
so the ECO changed nothing, and sign-off read +4.3 ps at FF in both modes.
The kit has no metal fill, so the ECO's database goes on to the final report
in place of the fill step's.

Hand-off views
--------------

``make views`` writes one set of views for each database, the frozen one into
``build/views/frozen``, the ECO database into ``build/views/eco`` and the 1.1
database into ``build/views/eco_1_1``, and ``make check-views`` holds each set
to its database. The files, the targets that build them and what the timing
models leave to the top are listed in ``doc/integration.rst``. Each timing
model is written in a session of its own with one corner loaded, from a copy
of the functional SDC without its ``set_driving_cell`` lines.

Sign-off
--------

``make signoff`` empties the build folders of every database, rebuilds the
frozen database to its GDS, applies the kit update ECO to it and the 1.1 ECO
to that, lays release 2.0 out and applies the 2.1 ECO to it, lays 3.0 and 4.0
out side by side, then 3.2 and 4.1, applies the 3.1 ECO to 3.0, holds the ten
databases to ``runs/manifest.tsv``, writes and checks the ten view sets, and
runs the ten sign-off configurations ``signoff/l4lb_rewrite.toml`` (frozen),
``signoff/l4lb_rewrite_eco.toml`` (1.0) and ``signoff/l4lb_rewrite_1_1.toml``
to ``signoff/l4lb_rewrite_4_1.toml``, whose figures ``runs/signoff.csv``
records. The project's own checks named by ``SIGNOFF_SCRIPTS`` then run on
each final database: the floorplan and scan check on the routed DEF (``check-floorplan``, which traces
the chains through hold buffers and reports rather than judges the starting
utilization there), the shift simulation through every chain
(``scan-sim``), the four-state simulation after each reset on the RTL and on
the final netlist (``x-check``) and the SLVT share (``vt-share``). Between
layouts the timing and layout checks can be run on their own::

    signoff run signoff/l4lb_rewrite.toml --only slack,electrical,clocks --out build/flow/signoff_timing
    signoff run signoff/l4lb_rewrite.toml --only placement,routing,antenna,grid --out build/flow/signoff_layout

The block is flat, so no timing across a hierarchy is needed.

Kit update
----------

The kit update takes every inverter and buffer weaker than x2 out of LVT,
RVT and SLVT, and the scan flops out of SLVT. It also raises the capacitance
per unit length of M1 to M4 by 12%. The installed platform is never edited.
``make kit`` runs ``scripts/kit_update.py``, which derives the updated views
from the installed ones and writes them into ``build/kit``. They are never
committed.

===============================================  ===============================================
File in ``build/kit``                            Change against the installed file
===============================================  ===============================================
``lib/asap7sc7p5t_*.lib`` (45 files)             banned cells barred by ``dont_use``, uncompressed
``lef/asap7sc7p5t_28_{L,R,SL}_1x_220121a.lef``   banned macros removed
``lef/asap7_tech_1x_201209.lef``                 none, the file carries no wire capacitance
``setRC.tcl``                                    ``-capacitance`` of M1 to M4 times 1.12
``rcx_patterns.rules``                           wire capacitance of M1 to M4 times 1.12
``banned.txt``                                   the banned cells, one a line
===============================================  ===============================================

The Liberty files are the INVBUF, AO, OA, SIMPLE and SEQ libraries of LVT,
RVT and SLVT at SS, TT and FF, under the dates that the platform's
``config.mk`` uses (SIMPLE at 211120 in every corner, not the 250407 file
of RVT at FF). Each banned cell keeps its group with a ``dont_use : true``
line under its header, and every other byte is that of the installed file.
The cells stay in the Liberty so that the frozen netlist can still be read
with their functions, which the sign-off frozen check needs to compare the
ECO's logic with it. The LEFs have no banned macro, so sign-off's platform
check fails on any banned cell left in the database. The kit is built again
when the content of the script or of any installed input changes,
because ``make`` keeps their checksums in ``build/kit/inputs.sha``. The
script stops with an error if an input is missing, if a Vt has no inverter or
buffer to ban, if the SLVT library has no scan flop, if the corners disagree
on the list, or if a line that it edits is not found.

Banned cells
~~~~~~~~~~~~

The list is read from the Liberty, not typed in. A cell is an inverter or a
buffer when it has one input and one output and the output's ``function`` is
the input or its complement, which also takes in the HB hold buffers and the
CKINVDC clock inverters. Its drive is read from the name (``xp33`` is 0.33,
``x5p33`` is 5.33), and it is banned below 2. A scan flop is an SLVT cell
with a flip-flop group and a ``test_cell`` group or an SE or SI pin. The SLVT
clock gates (ICG) have an SE pin but no flip-flop, so they stay.

=========================================  ==========  ==========  ===========
Cell                                       LVT (_L)    RVT (_R)    SLVT (_SL)
=========================================  ==========  ==========  ===========
INVx1, INVxp33, INVxp67                    banned      banned      banned
HB1xp67, HB2xp67, HB3xp67, HB4xp67         banned      banned      banned
SDFHx1 to SDFHx4, SDFLx1 to SDFLx4         kept        kept        banned
=========================================  ==========  ==========  ===========

The full names end in ``_ASAP7_75t_L``, ``_R`` or ``_SL``, 29 cells in all.
The ``DONT_USE`` list of the Makefile already bars ``*xp*``, ``*x1p*``,
``SDF*`` and ``ICG*`` from synthesis and repair, so the xp33 and xp67 cells
were never used. The scan swap (``flow/scan_swap.tcl``) places SDFHx1 to
SDFHx3 of LVT only, so the SLVT scan flops cost nothing either. What the
design loses is INVx1 in every Vt. The routed frozen database of run r15
(``6_final.def``, 62,627 cells and 10 macros besides taps and fillers) holds
these banned cells, as the ECO's record counts them
(``build/eco/record/before_SS_banned.txt``):

========================  ==========
Master                    Instances
========================  ==========
``INVx1_ASAP7_75t_L``     210
``INVx1_ASAP7_75t_R``     13,812
``INVx1_ASAP7_75t_SL``    214
Total                     14,236
========================  ==========

The smallest inverter left is INVx2, which is one site (0.054 um) wider than
INVx1, so each swap needs a free site beside the cell or a small move.

Wire capacitance
~~~~~~~~~~~~~~~~

The layer values of ``setRC.tcl``, which the parasitic estimates use once the
wires have layers after global routing, change as follows (fF/um):

=====  ============  ==============
Layer  Installed     Updated
=====  ============  ==============
M1     1e-10         1.12e-10
M2     1.84542E-01   2.0668704E-01
M3     1.53955E-01   1.724296E-01
M4     1.89434E-01   2.1216608E-01
=====  ============  ==============

The platform sets M1 to a tiny positive value in place of a negative fit, so
M1 stays negligible in the estimates. The two ``set_wire_rc`` lines, which
give one resistance and capacitance for all signal wires and one for all
clock wires, are left as installed. They are fitted over whole designs and
carry no layer mix, so no exact factor follows from the update, and 1.12
would overstate them because M5 to M7 are unchanged. They serve only the
estimates before global routing, while the ECO starts from the routed
database. Clock wires are estimated on M5 in any case
(``flow/cts_prepare.tcl``).

In ``rcx_patterns.rules`` each row of an OVER, UNDER, DIAGUNDER or OVERUNDER
table holds four numbers: the spacing to the neighbour (um), then the
coupling capacitance, the capacitance to the layers above and below and the
resistance, each per unit length. The script multiplies the second and third number of every
row in the tables of Metal 1 to 4, which are M1 to M4 by the order of the
routing layers in the technology LEF. The RESOVER tables hold three distances
and a resistance and are not touched. The tables of Metal 5 and above stay
as installed, also those of M5 over M4, because they give the capacitance of
M5 wires. The column order is that of the OpenRCX rule reader
(``extDistRC::readRC`` in OpenROAD's ``src/rcx/src/extRCmodel.cpp``, with
``readRC_res2`` for RESOVER rows), and the file bears it out: the first
number rises through the spacings, the fourth is constant within a table as a
resistance per length must be, and the second falls to 0 at wide spacings
while the third grows.

=================================  ==============================================
File                               Numbers scaled
=================================  ==============================================
``setRC.tcl``                      4
``rcx_patterns.rules``             2,096 in 110 tables (1,446 non-zero, 650 zero)
``asap7_tech_1x_201209.lef``       0
=================================  ==============================================

Checking the kit
~~~~~~~~~~~~~~~~

``make check-kit`` runs ``scripts/check_kit.py`` on ``build/kit``. It derives
the banned list again from the installed SS Liberty by its own reading and
compares it with ``banned.txt``. It then requires of every derived file that
each banned cell is the installed one with the ``dont_use`` line under its
header, that the banned macros are absent from the LEFs, that every other
cell and macro is
textually identical to the installed one and in the same order, and that the
rest of the file is byte for byte the installed text. Every M1 to M4
capacitance must be 1.12 times the installed value to a relative 1e-9, and
every other number must be as installed. The check exits with 1 on any
difference and with 2 when an input is missing.

``make check-kit-bad`` copies the installed views unchanged into
``build/kit_bad`` (``kit_update.py --copy-only``) and passes only when the
check fails on them, which it does with 1,581 findings. Building the kit
takes about 25 s, the check about 10 s.

Kit update ECO
--------------

``make kit-eco`` applies the kit update to the frozen database as a scripted
stage, never a new placement. It starts from the frozen final database and
writes the ECO database to ``build/eco`` (``l4lb_rewrite.odb``, ``.def``,
``.gds``, ``.v``, ``.sdc`` and ``.spef``), and its record to
``build/eco/record``. The stage runs as a flow variant of its own
(``flow/kit_eco.mk``), so the frozen results stay as they are:

1. The frozen DEF is extracted with the updated rules, and
   ``flow/kit_eco_record.tcl`` times it at SS, TT and FF, one session a
   corner with the installed Liberty, and counts each banned master by Vt and
   by where it sits (logic, hold, clock tree or scan). That table opens the
   run record.
2. ``flow/kit_eco.tcl`` removes every pair of inverters in series that holds a
   banned cell, where the first drives only the second. The pair's loads move
   to the first inverter's input net.
3. A banned inverter whose only load is a buffer is folded into it: the
   buffer becomes the inverter of the same drive and Vt, keeps its place and
   takes the banned inverter's input, and the banned inverter goes.
4. Every other banned cell is swapped in place for its nearest allowed master
   (``flow/kit_classes.tcl``): the x2 inverter or buffer of the same Vt, and
   for a scan flop its LVT twin. The swapped cell keeps its left edge.
5. Transitions, capacitance, setup at SS and hold at FF are repaired on the
   frozen wires extracted with the updated rules. Repair moves no placed cell.
6. Only new and changed cells are legalized, with every other cell locked, so
   a swapped cell that still fits where it stands keeps its place.
7. The nets of the changed cells, the removed pairs and the folded inverters
   are rerouted incrementally, and the result is extracted again. If it still
   misses a transition, setup or hold, a second round repairs on the routed
   wires.
8. The rows are filled again, and the final report writes the DEF, netlist,
   parasitics and GDS. The ECO database is extracted with the updated LEFs and
   rules and timed at each corner with the updated Liberty.

The ECO changes no RTL and no test, so the project holds no patch for it.
``scripts/eco_table.py`` writes the before-and-after table
(``build/eco/record/table.rst``). The ECO's own sign-off configuration,
``signoff/l4lb_rewrite_eco.toml``, includes the same locked limits and adds
the updated kit, a ``[frozen]`` table whose start is the frozen final DEF
(ports, pins, pin order, outline, logic and clock tree kept), and its goal of
at most 5% of the frozen database's instances moved. No clock tree cell was
banned, so the clock tree is kept.

The instances that goal counts are the frozen DEF's cells and taps, 70,938 in
r15. The frozen check leaves filler and decap cells out of its counts, so the
109,894 of them are left out here too.

Every banned cell in r15 is an INVx1, 14,236 of them, and 10,884 of those
follow a scan flop's QN output. INVx2 is one site wider, so a swapped cell
keeps its place only where the site to its right is free. The legalizer with
every other cell locked moved 5,447 cells. Fitting each swapped cell into a
free site beside it before legalizing moved 5,890, and was dropped. Removing
the 675 inverter pairs that hold a banned cell left 13,092 swaps and 4,967
cells moved, 7.0% (run r16). ``scripts/min_moves.py`` then showed that no
placement could do much better: keeping each row's order, at least 4,813
cells had to shift or leave their row for those 13,092 wider cells to fit. The
goal needed fewer swaps, not a better legalizer.

5,461 of the remaining inverters drive a single buffer: 4,356 hold buffers in
front of a flop's D, 1,066 output-port buffers and 39 repair buffers. Folding
each into its buffer removes the banned cell and frees its three sites, and
the buffer, now an inverter of the same drive, is at least a site narrower and keeps
its place. That leaves 7,631 swaps, a bound of 3,081 and 3,193 cells moved,
4.5% of the frozen instances (run r18). The hold paths lose a stage, which hold
repair gives back with 192 new buffers; 53 more repair transitions on rerouted
nets. ``make kit-eco`` writes the bound and
the moved count to ``build/eco/record/min_moves.txt``.

Release 1.1 ECO
---------------

Release 1.1 changes the function: the ICMPv6 checksum is updated after an IPv6
DNAT. ``rtl/`` keeps the 1.0 RTL, because both 1.0 databases are rebuilt from
it, and the change is the patch ``eco/icmpv6_checksum.patch``. ``make
eco-1-1`` applies it to a copy of the RTL in ``build/rtl_1_1`` and applies the
result to the ECO database (``flow/func_eco.mk``):

1. The copy is synthesized with the script and settings of 1.0 into
   ``build/flow/synth_1_1``, and ``make equiv-1-1`` proves that netlist equal
   to the patched RTL.
2. The 1.0 and 1.1 netlists are compared register by register, which gives
   the registers whose next state changes (``changed.txt``).
3. ``scripts/func_eco_patch.py`` takes those registers' fan-in cones from the
   1.1 netlist, back to registers, macros and ports, and copies them into the
   ECO database's netlist. Wherever a net of the new cone has the same function
   as a net of the database, the copy stops and takes the database's net. Equal
   random signatures make a candidate, and the two nets must then agree on
   every assignment of their joint support, so only nets that depend on at
   most 20 registers and ports are taken. The patched netlist is held against
   the 1.1 netlist register by register before any layout work.
4. ``flow/func_eco.tcl`` applies the patch to the ECO database: it creates the
   new cells and nets, moves each changed register's D pin to its new cone,
   and sweeps the old cone's gates that drive nothing any more. A new cell of a
   banned master takes the kit update's replacement.
5. Each new cell is put at the mean place of the cells it connects to and
   legalized with every other cell locked. Transitions, capacitance, setup and
   hold are repaired on the ECO database's wires extracted with the updated
   rules, only the touched nets are rerouted, and a second round repairs on
   the routed and extracted wires. Hold is repaired 5 ps inside the limit
   and transitions 3% inside it (above 145.5 ps), one step tighter than in
   the kit update, so that the database keeps at least the ECO database's
   hold and transition margins (run r22). Fill, DEF and GDS follow, as for
   the kit update. No cell is placed again and the clock tree is kept.

The ECO database has no spare cells, so the change needs the base layers.
The patch is 268 cells of 31 masters: 65 inverters (62 of them INVx1, which
became INVx2), 118 AND-OR and OR-AND gates, 73 AND, OR, NAND and NOR gates
and 12 XOR and XNOR gates. A metal-only version would have needed 268 spare
gates of those kinds within reach of the header builder's S10 registers, where
the database has none. ``runs/r20_icmpv6_eco.rst`` lists the registers and
the cells, and the figures before and after.

The 1.1 sign-off configuration, ``signoff/l4lb_rewrite_1_1.toml``, includes
the same locked limits with the updated kit. Its design description is
``eco/design.json``, which names the patched RTL and the bench's 1.1 runs, and
its ``files.synth`` is the 1.1 netlist. Its ``[frozen]`` start is the ECO
database's DEF (ports, pins, pin order, outline and clock tree kept), and its
goal is at most 643 cells moved, 1% of the ECO database's 56,061 cells, 8,301
taps and 10 macros. Filler and decap cells are left out of that count, as the
frozen check leaves them out.

Release 2.0 layout
------------------

Release 2.0 lays the 1.1 function out again on the updated kit, with the clock structure changed so that
the hold padding of the earlier databases is not needed. Its RTL is the 1.1 RTL, ``rtl/`` with
``eco/icmpv6_checksum.patch``, unchanged: every change below is made in the layout and keeps each
register's clock gate enable, test enable and function. ``make flow-2-0`` runs the stages of the frozen
flow in ``build/flow_2_0``, from synthesis on the updated kit's Liberty with the banned cells barred, with
its LEFs, wire RC and extraction rules. Outline, macro places, pins, supply grid and scan structure are the
frozen database's. ``flow/config_2_0.mk`` includes ``flow/config.mk`` and adds the settings below, whose
causes run r24 gives (``runs/r24_baseline_2_0.rst``).

Clock gate copies
    After the first global placement, the one made without pins, every clock gate of ``clk`` (the twelve
    stage gates, the ingress skid gate and the egress output and skid gates) is replaced by one copy in
    each tile of 61.25 um, a quarter of the die's side, that holds its registers (``flow/gate_clone.tcl``).
    Each copy has the gate's enable, test enable and clock. The copies of one tile are placed together at
    the centre of their registers, and again before the tree is built (``flow/gate_gather.tcl``). The
    placement with pins moves registers after the tiles are given, so some registers end up in a
    neighbouring tile of their copy. The tree builder hangs the copies of one tile on a few leaves of the
    upper tree, so consecutive stages share most of their clock path but not all of it, and each copy has
    a tree of up to three levels below it. The scan stitch orders the registers by copy, so that chain
    neighbours share a copy.
Early ingress clocks
    The copies of the stage 0 gate take their clock about 30 ps early at SS, and those of the ingress skid
    gate about 50 ps, each on a chain of LVT BUFx4 from the output of the root buffer
    (``flow/gate_early.tcl``). The chain grows one buffer at a time until the copy's clock comes nearest
    that advance. The ingress ports change at the mean clock arrival, and with the derates on the whole
    tree a register at the mean misses hold there by about 20 ps at FF. Stage 0 launches into stage 1 with
    the hold slack of a pass-through path, and the skid registers only reach stage 0 through the skid mux.
    The skid registers then lie up to 54 ps ahead of the mean at SS, beyond the 5% of the period within
    which sign-off holds port registers, so the 2.0 configuration lists them as registers clocked apart
    for pin timing (``[[timing.offset]]``). The timing views carry the offset in the ports' setup and hold.
``pclk`` at ``clk``'s latency
    Buffers at ``pclk``'s root bring the mean latency of its registers within 25 ps of ``clk``'s at SS
    (``flow/clock_balance.tcl``). In shift mode the tester drives both clocks in phase and the staged
    write entry crosses from ``pclk`` into ``clk``. Functional mode bounds that crossing without clock
    latency, and ``pclk``'s port budgets follow its own mean.
RVT scan flops
    A scan flop whose D and QN paths both keep 100 ps of setup slack at SS becomes RVT
    (``flow/flop_vt.tcl``). Its clock to output is about 6 ps longer at FF, which a flop-to-flop path
    between two clock gates keeps as hold slack, and it leaks less. The flops on paths with less slack
    stay LVT.
LVT clock tree
    The trees are built of LVT buffers (``CTS_BUFFERS``). The derates act on the whole insertion delay
    where two registers share little of their clock path, so a faster tree leaves less hold to pad.
SRAM clocks
    The SRAMs must see each edge about 50 ps before the registers (:doc:`spec`). With gate copies the
    nets that feed the gates are leaves, and an SRAM hung on the nearest of them would take its edge
    after the registers. ``flow/sram_clock_2_0.tcl`` tries each SRAM on every net from the nearest gate
    feed up to the root and keeps the one whose edge comes nearest 50 ps ahead of the mean register
    latency at SS (``SRAM_CLOCK_LEAD``). Each SRAM has a BUFx4 beside that net's driver, a strong buffer
    beside it, repeaters every 40 um and a buffer at its pin. A BUFx4 takes a fifth of the input
    capacitance of the BUFx12f that the frozen flow copies, so the upper tree keeps the load that it was
    balanced for.
Repair margins
    Hold is repaired 5 ps inside the limit after the tree, where r24's estimate came within 1 ps of the
    extracted slack. Global routing repairs setup alone, because its parasitics read hold several ps
    short of extraction. The routed ECO repairs hold 9 ps inside the limit on extracted parasitics
    (``ECO_HOLD_MARGIN``), so that sign-off's hold at FF comes above the frozen database's +8.5 ps. The
    ECO's timing and sign-off's differ by about a picosecond on single paths, and at margins of 6 and
    7.5 ps sign-off's worst hold path stayed at +7.7 and +7.8 ps.
Spare cells
    After global placement ``flow/spare_cells.tcl`` adds bundles of spare gates, 1% of the standard-cell
    area, on a 15 um grid over the logic away from the macros and the notch. A bundle holds the 1.1
    patch's gate classes in its proportions: 6 INVx2, 13 AND-OR and OR-AND gates (AO32, OA331, AO221,
    OA332, AO332, OA21, OA211, AO21, OA22), 7 AND, OR, NAND and NOR gates and one XOR2 and one XNOR2, all
    RVT, with every input on the bundle's own TIELOx1. All of it is dont_touch, so repair keeps it.

A metal-only change uses the spares through ``make spare-patch-2-1``. It finds the changed registers
against the 2.0 netlist, gives database nets a new function where that covers the change and copies the
other new cones, maps that logic in synthesis onto the bundles' classes alone, and puts each gate on the
nearest free spare of a class that computes it with inputs repeated or tied low. ``make
spare-estimate-2-1`` times the patch at SS before routing, and ``make eco-route`` routes the changed nets
alone on M2 to M4 while every other wire is held, so that the base layers and V4 upwards stay as they are.
Release 2.1 could not be made so: its change reaches the outer IPv4 checksum on the block's latest paths,
where a chain of spares tens of microns apart misses setup by far (``runs/r28_spare_patch_2_1.rst``). A
change away from those paths, with few XOR gates, is what the spares suit.

Release 2.1 is made instead as 1.1 was, by ``make eco-2-1-all``: the new cones are copied into the 2.0
database on all layers, placed in free sites, repaired with transitions held to 135 ps and rerouted
(``runs/r29_release_2_1.rst``). Its configuration, ``signoff/l4lb_rewrite_2_1.toml``, keeps the 2.0
database's ports, pins, pin order, outline and clock tree, and holds the cells moved to 612.

The 2.0 sign-off configuration, ``signoff/l4lb_rewrite_2_0.toml``, includes the same locked limits with the
updated kit, names ``eco/design.json`` as its design and the 2.0 netlist as ``files.synth``, and its
``[frozen]`` start is the 1.1 database's DEF, with ports, pins, pin order and outline kept, so that the top
sees the same abstract. Its goals for cell area and power are derived in r24.

Release 3.0 layout
------------------

Release 3.0 lays the 2.1 function out again at the 1.2 GHz grade, with ``clk`` at 833 ps and every other
target unchanged. Its RTL is the 2.1 RTL (``build/rtl_2_1``), so no register changes its meaning, and
CI proves the 3.0 netlist equal to the 2.1 netlist register by register (``make compare-3-0``).
``make flow-3-0`` runs the stages of the 2.0 flow in ``build/flow_3_0`` with ``flow/config_3_0.mk``,
which includes ``flow/config_2_0.mk`` and changes what follows. Outline, macro places, pins, supply grid,
scan structure, clock gate copies, RVT scan flops, the LVT tree, ``pclk``'s balance and the SRAM clocks
are 2.0's. Run r31 gives the trials that led to these settings (``runs/r31_trials_3_0.rst``).

Constraints
    Synthesis and layout read ``constraints/func_3_0.sdc``, which is ``constraints/func.sdc`` with the
    833 ps period and the crossing and reset bounds of one period. Synthesis aims 37 ps inside the period
    (``constraints/synthesis_3_0.sdc``), the share that 40 ps was of 909 ps. The first trial, with the
    2.0 settings alone, met setup at every stage (+49.2 ps at placement, +43.5 ps at sign-off), so no
    stage needed SLVT, restructuring or a new floorplan.
Early ingress clocks
    In that trial a single buffer from the root buffer, driving the whole wire to a gate copy, came
    later than the tree, and 3,363 hold cells were added after the tree. ``flow/gate_early.tcl`` now
    stands each chain's buffers evenly on the line from the clock port to the gate copy, the first
    beside the root, tries every length up to eight, and keeps the one nearest the advance
    (``EARLY_CLOCK_SPREAD``, ``EARLY_CLOCK_FEED``). The chains start ahead of the root buffer, because
    from its output the skid copies could not come 50 ps early. Stage 0 asks for 20 ps against 2.0's
    30 ps: it launches into stage 1 over pass-through paths, and the ports into it kept 10 ps of hold
    at 25 to 40 ps. The copies came 14.5 to 30.8 ps (stage 0) and 37.5 to 71.4 ps (skid) early at SS,
    since a buffer more moves a chain's end by 15 to 30 ps.
Hold margin after the tree
    Hold is padded to 2 ps after the tree (``HOLD_SLACK_MARGIN``), and the routed ECO pads to 9 ps on
    extracted parasitics as in 2.0. At 5 ps after the tree the routed database held 2,010 hold cells,
    above the 2,000 allowed. At 2 ps it holds 1,930 and the ECO ends at the same hold slack.
Spare cells
    32 bundles of 30 gates and a tie cell, 116.2 um2 (1.40% of the standard-cell area). A bundle holds
    4 INVx2, 4 XOR2x2, 3 XNOR2x2, 2 MAJx2, 2 each of AND2x2, OR2x2, AO21x2, OA21x2 and AO22x2, one each
    of NAND2x2, NOR2x2, OA22x2, AO221x2 and OA211x2, and 2 BUFx4, all RVT. 12 bundles stand on the grid
    points whose 15 um cells hold the most S10 and S11 registers of the header builder
    (``SPARE_NEAR``), 1,550 of its 2,065, and the other 20 spread over the logic as before.

The spares are planned for a metal-only change of about the size that release 2.1 needed, 250 to 400
gates, in the header builder's checksum and outer header registers (``s10_ip_sum``, ``s10_l4_sum`` and
their carries, ``s11_head``, ``s11_outer``). The 12 bundles beside them hold 48 XOR2, 36 XNOR2 and 24
majority gates, against the 47 XOR2 that the 2.1 patch mapped to and the 28 of each that the 2.0
bundles held in all, and every gate has drive 2 or more, where the drive-1 AND-OR gates of 2.0 took 105
to 260 ps a stage at SS. The other bundles take a change of about 600 gates elsewhere. No patch has been
mapped onto them yet, so their reach is a plan, not a measured figure.

The SRAMs are hung as in 2.0, on the net nearest 50 ps ahead of the mean register latency. The nets
available came nearest for the VIP and pool macros and the two western DIP banks (9 to 75 ps ahead at SS
by the estimate after the tree), but DIP banks 2 and 3, the farthest from the root, take the edge 0.9 ps
ahead of and 4.5 ps after the mean. Their read paths into S10 keep setup slack all the same (run r32).

The 3.0 sign-off configuration, ``signoff/l4lb_rewrite_3_0.toml``, includes the same locked limits and
common settings with the updated kit, names ``eco/design_3_0.json`` (the 2.1 bench runs on the 2.1 RTL at
833 ps) and the 3.0 netlist as ``files.synth``, and names its own modes, since the five earlier
configurations take theirs from ``signoff/l4lb_rewrite.modes.toml``. Its ``[frozen]`` start is the 2.1
database's DEF, with ports, pins, pin order and outline kept. Its goals are a period of at most
0.833 ns, 9,250 um2 of cells and 110 mW.

Release 3.1 ECO
---------------

Release 3.1 is made on the 3.0 database with its spare cells and metal alone: every cell, place and
front-end mask of 3.0 is kept. The change holds bits 7 and 6 of outer bytes 20 (IPv4) and 40 (IPv6)
at 1, so it needs a constant and no logic. In the 3.0 database the register of byte 40, bit 7, takes
flow hash bit 15 straight from an inverter, and the register of byte 20, bit 7, takes an AO32 that
computes ``(ip_outer & h15 & h15) | (~ip_outer & source_byte)``. With its two flow hash inputs at 1 the
AO32 gives the 3.1 value ``ip_outer | (~ip_outer & source_byte)``. Bit 6 is built the same way from
hash bit 14. ``eco/udp_source_port.eco`` therefore lists nine pin connections and no gate:

=================================================  ==============================  ============================
Pins                                               New net, driven by              Old net
=================================================  ==============================  ============================
``s11_outer[63]`` D                                ``sport_one_1``, ``spare_1_4``  hash bit 15 (``_033255_``)
``s11_outer[62]`` D, AO32 ``_059376_`` A2 and A3   ``sport_one_5``, ``spare_5_4``  hash bit 14 (``net10511``)
AO32 ``_059378_`` A2 and A3                        ``sport_one_8``, ``spare_8_4``  hash bit 15 (``_033255_``)
=================================================  ==============================  ============================

Each driver is a spare INVx2 of the bundle nearest its pins (2.2 to 8.0 um away), whose input is
already on its bundle's tie-low net, so its output is the constant 1 with no wire changed at its input.
No cell is added, removed, moved or resized, and the tie nets keep their pins.

``make patch-3-1`` applies the list to the 3.0 netlist and DEF (``scripts/pin_patch.py``), checking that
each pin is on the net the list expects and that each spare is free. ``make compare-3-1`` proves the
patched netlist equal to the 3.1 netlist, and ``make compare-3-1-bad`` shows the proof failing on a
patch that leaves one AO32 input on the hash. ``make estimate-3-1`` times the paths through the patch
at SS and FF before routing (run r34).

``make eco-3-1`` then builds the database in ``build/eco_3_1``:

#. ``scripts/def_stub.py`` cuts the wiring that led to the moved pins. It walks out from each moved
   pin and removes each piece whose loss leaves the net's other pins joined, on M3 and below, and the
   V3 vias unless a V4 via stands on them. Wiring on M4 and above stays as it was, so a stub that
   climbed above M4 is left hanging from its net. Hash bit 14's net lost all its loads and all its
   wiring (M3 and below). Hash bit 15's net kept its route to its other load on M2 to M7, lost 8
   pieces on V1 to V3 (their M4 pads included), and keeps a 6-piece stub on M4 to M6.
#. ``make eco-route`` routes the three new nets on M2 and M3 in a session where every other net is
   held as a special net, and splices their wiring into the DEF (``flow/eco_route.tcl``,
   ``scripts/def_splice.py``). Every other line of the DEF stays as it was. The router refuses a
   listed net that has wiring above its top layer, since routing it again would change those masks.
   Routed up to M4, one new net ended on the track beside the M4 stub of hash bit 15, with 1 nm of
   parallel run where the deck's M4.S.5 asks for 44 nm, a rule that the technology LEF does not give
   the router. On M2 and M3 the patch adds no DRC marker.
#. ``flow/pin_eco.tcl`` reads the spliced DEF into a database, adds the routing obstructions of the
   3.0 database (DEF does not carry them, and the abstract blocks the layers they name), and the
   flow's last stage writes the final reports, netlist, parasitics and GDS.

``make gds-layers-3-1`` compares the 3.1 GDS with the 3.0 GDS layer by layer and fails unless the
layers that differ are exactly those of ``eco/udp_source_port.masks`` (V1, M2, V2, M3, V3 and M4).
``make hold-cells-3-1`` counts the hold cells of both databases. Sign-off's DRC draws 125 of the die's
625 windows, which need not hold the patch, so ``make patch-drc-3-1`` clips the three parts of the
patch with a margin of about 3 um from the 3.0 and the 3.1 GDS, runs the flow's KLayout deck on each
clip and fails on any marker that only 3.1 has (``scripts/patch_drc.py``). The 3.0 clips hold 4,980
markers of rules that stock ASAP7 blocks break, and the 3.1 clips the same 4,980. ``make
patch-drc-3-1-bad`` adds a 10 nm M2 square in the first window and must see new markers.
``make view-arcs-3-1`` holds the 3.1 abstract to 3.0's, pin by pin (the pins come in another order,
since the 3.1 database is read from its DEF), and compares the Liberty arcs.

The 3.1 sign-off configuration, ``signoff/l4lb_rewrite_3_1.toml``, includes the locked limits and the
common settings with the updated kit, the modes of 3.0, ``eco/design_3_1.json`` and the 3.1 netlist as
``files.synth``. Its ``[frozen]`` start is the 3.0 database's DEF, with ``base_layers``,
``clock_tree``, ports, pins, pin order and outline kept and V4 to M9 named in ``layers``. M1 is left
out although its mask does not change, since the check counts a V1 via's pad on M1. Its goals
are a period of at most 0.833 ns, 8,818.5 um2 of cells, 110 mW and at most 50 nets rerouted.

.. image:: layout_3_1.png
   :width: 360
   :alt: the 3.1 patch over the 3.0 cell outlines

The picture shows the patch in run r35 (``make doc-picture-3-1``): the cell outlines of the window
from (80, 20) to (107, 70) um, with the metal and vias that the patch added in green and those that
it removed in red. The three new nets are at the bottom left (``sport_one_5``), bottom right
(``sport_one_1``) and top (``sport_one_8``).

Release 4.0 floorplan
---------------------

Release 4.0 puts the 3.1 function into the derivative switch's rectangle, 245 by 183.75 um at 833 ps
(:doc:`spec`, "Derivative outline (release 4.0)"). This section is the plan, written before the first
layout from the data flow of the pipeline, and changed where the review of the plan found it wrong
(:doc:`design_review`, "Release 4.0 floorplan", H1 to H21); runs r37 and r38 give what the layouts made
of it.

Outline and core
    Die 245 by 183.75 um, core 1.08 um inside it on every side: 242.84 by 181.59 um, 44,097 um2. The
    ten macros cover 12,944 um2. With the cells of the 3.0 database at the start of placement (about
    7,400 um2 before the tree and repair), utilization starts near 46% of the core, as the
    specification asks, counted as OpenROAD counts it, with the macros (H3): the standard cells alone
    fill about 27% of the core outside the macros and halos. ``scripts/check_floorplan.py`` holds it over
    the rectangle's core.

Macros (lower-left corners in um, the halo 2 um)
    The L's macro groups keep their shape and their pin directions, and the rectangle's north-east,
    which the L gave to the meter block, takes the lookup logic between the pools and the DIP banks.

    ========================  ================  =================  ======  ==============================
    Macros                    x                 y                  Orient  Pins face
    ========================  ================  =================  ======  ==============================
    VIP way 0 lo, hi          19.62             96.67, 53.59       MY      east, the compare channel
    VIP way 1 lo, hi          56.34             96.67, 53.59       R0      west, the compare channel
    Pool v1, v0               93.79             133.87, 85.07      R0, MX  west, the member-select channel
    DIP banks 0, 1, 2, 3      131.04, 167.76,   30.50              MY, R0  0 and 1 face each other, as
                              188.48, 225.20                       MY, R0  do 2 and 3
    ========================  ================  =================  ======  ==============================

    ``place_macro`` snaps each origin to the track grid. Every fakeram has its pins on one edge, read
    data at its bottom, write data above, then address, enables and clock at its top. So:

    * The VIP group stands at the north of the west band, next to the ingress and the hash, as in the
      L, but 6.54 um further east: the band is 18.54 um wide, since the group closes M1 to M4 beside it
      over 131 um, where about 650 ingress nets leave their registers (H5). The 20 um channel between
      the ways (x 36.34 to 56.34) holds the 152-bit compare of both ways
      and the way select of S3, and the one-cycle read of S2. Each way's upper macro (key bits 127:0)
      has its read pins at y 96.7 to 133.3, and the lower one (key bits 151:128, pool, type) at y 53.6
      to 71.8, so the compare tree of a way spans 80 um of the channel and its AND tree closes at its
      middle, near y 95, where the way select stands.
    * The pools stand beside the VIP group with a 20.7 um member-select channel between (x 66.52 to
      87.25). v1 at the top in R0 and v0 under it in MX put both read-pin groups at y 120 to 146,
      facing each other across the 2 um gap, next to the total-weight select of S5. The multiplier and
      the comparators of S6 to S8 take the north-east beside the pools, and the channel's rows at the
      read pins are left to the read data (H21).
    * The DIP banks keep their place in the L, y 30.5 to 114.5 on the east half, in two facing pairs
      with 20 um channels (x 147.76 to 167.76 and 205.20 to 225.20) and 4 um back to back, bank 3's halo
      on the core's east edge. Their read
      pins (y 30.5 to 67) face down into the header builder, which S10 reaches as in release 3.0. Their
      address pins (y 109 to 114) face up, to the north-east, where S8 stands, so the long wire of the
      lookup chain is the S9 address (579 ps budget, 167 ps of slack in 3.0) and not the S10 read.
    * Between the pools' backs and bank 0 lies a 4 um gap (x 127.04 to 131.04); where it faces two macro
      backs it gets a soft blockage, as every wire-only gap does (``flow/channels.tcl``). The north-east
      above the DIP row (x 129 to 244, y 116.5 to 182.7, 7,600 um2) has no macro.

Regions
    West band, 12 um: ingress pins, skid and S0 registers. South-west under the VIP group and the
    channels: hash, S1 and the head pipeline's first stages. North middle and north-east: member
    select (S5 to S8), table-write synchronizer, APB registers. East half around the DIP banks and the
    south band, full width: header builder (S10, S11), insertion shifter and egress registers (S12)
    along the egress pins. The head pipeline runs along the south from the west band to the header
    builder; the lookup chain runs along the north from the VIP group to the pools, then down into
    the DIP banks, and the two meet at S10.

Pins
    West edge, 183.75 um: the 896 ``in_head`` and ``in_desc`` pins, ``in_valid`` and ``in_ready``, and
    ``clk`` and ``rst_n`` within 4 um of the middle, 900 pins. On M4 (48 nm pitch, 3,783 tracks on the
    edge) that is 4.96 pins a um, one on every fourth track, against 3.67 on the L's 245 um edge. The
    pin placer orders them after the first global placement by the registers that take them (the
    skid and S0 registers in the west band), so that no ingress wire crosses the band; ``in_valid`` and
    ``in_ready`` stand within 12 um of the middle. South edge, 245 um: the 1,090 ``out_*`` pins on M5
    (4.45 a um), ordered by the egress registers, with ``out_ready`` and ``out_valid`` within 8 um of the
    middle, since ``out_ready`` reaches the egress clock gates along the whole edge in 180 ps (H18). East
    edge:
    the 81 APB pins, ``pclk`` and ``presetn``, ``scan_en``, ``test_mode`` and the 48 scan pins, 133 pins on
    M4, in its upper part (y 118 to 181), beside the north-east logic that they feed, with ``pclk`` and
    ``presetn`` at its middle. The pins stand on the die edge, on the layers that the L used.

Supply grid
    The grid of releases 2.0 to 3.1 (``flow/pdn.tcl``): M1 and M2 rails, M5 to M7 straps, an M8 and M9
    mesh of 2 um straps on a 10 um pitch, joined to the macros' M4 pins by the M5 straps over them.
    Its straps follow the core's lower-left corner, which the rectangle keeps, so the M9 straps lie
    where they lay in the L. The feed points are the derivative switch's bumps over the rectangle, each
    rail on its own 50 um grid as in the L (VDD at 12.5 + 50 k um in x and y, VSS 25 um further in
    both), on the M9 straps under each 16 um pad: 20 VDD and 15 VSS bumps, against the L's 21 and 16.
    They are generated by ``scripts/power_sources.py`` from the 4.0 floorplan. Power at the workload is
    that of 3.1, 103.7 mW at TT, of which the SRAMs are counted for drop with the specification's
    3 mW a 256x128 macro and 2 mW each other, 26 mW in all. The L dropped 1.56% on the worst rail
    with one bump more on each rail, and each bump here feeds about the same area (2,250 um2 of VDD
    against 2,140 in the L). No VSS row lies above y 137.5, though, so the top 46 um are fed from one
    side, against at most 37.5 um in the L, and that strip may drop 2.3 to 2.7% by hand (H14). The plan
    takes the drop from sign-off on the first routed database and doubles the M8 straps over the top
    strip if it passes 2.5%. Each stage's bumps are taken on a grid of their own from its corner, as for
    the L; the offsets at which the other pipelines of the switch would see a common grid are not
    analysed (H15).

Clock
    ``clk`` enters at the middle of the west edge (y 88 to 96) and drives one LVT tree, with the 3.0
    settings: a copy of each clock gate in every 61.25 um tile that holds its registers (4 by 3 tiles
    in the rectangle), skew target 30 ps, and ``pclk`` balanced to ``clk``'s mean latency. The root
    stands 0 to 90 um from the ingress registers, against up to 122 um in the L. Early ingress chains:
    the S0 gate copies ask for 20 ps and the skid gate copies for 50 ps, on chains spread from the
    clock port (``flow/gate_early.tcl``), as in 3.0, so the ports' hold at FF is that of 3.0 (the
    ports change at the mean arrival, and the chains put the capturing registers ahead of it).
    SRAM branches: each macro is hung on the tree net whose edge comes nearest 50 ps ahead of the mean
    register latency (``flow/sram_clock_2_0.tcl``). Measured from their clock pins, the VIP macros lie
    33 to 138 um from the root, the pools 94 to 176 um and the DIP banks 165 to 243 um, 14 um farther
    than in the L, where banks 2 and 3 reached only 1 ps ahead because no net of the tree comes earlier
    there. Scaled from 3.0 the DIP leads come to about +38, +25, 0 and -14 ps (H9): the 50 ps lead is
    out of reach at banks 2 and 3, S10 is budgeted at 465 to 482 ps and S9 at the near banks' lead, and
    the write and enable inputs of a late bank take hold cells at FF (H10).

Scan
    24 chains, stitched by location after the first global placement (``flow/place_stitch_2_0.tcl``),
    lengths within one flop, with a lockup latch where a chain passes from ``pclk`` to ``clk`` flops,
    and the scan ports on the east edge.

Spare cells
    The 3.0 bundles: 32 bundles of 30 gates and a tie cell on a 15 um grid over the logic, 12 of them
    at the grid points with the most S10 and S11 header registers (``SPARE_NEAR``).

Trials
    The plan is judged at placement and global route (run r37) with the setup table by stage, the
    congestion map and the picture, and routed in detail only when global routing shows no
    congestion cluster and at most 15 edges over capacity. The alternative kept for comparison puts
    the DIP banks at the north-east (y 96.67 to 180.67) with the header builder under them, which
    shortens S9 and lengthens S10.

Release 4.0 layout
------------------

``make flow-4-0`` lays the 3.1 netlist out in ``build/flow_4_0`` with ``flow/config_4_0.mk``, which includes
the 3.0 settings and changes the outline, the macro and pin plans and the hold repair. It runs at seven
threads, so that it can run beside a flow of eight, and repeats byte for byte at that count. Run r37 gives
the trials, run r38 the database and its sign-off.

Macro places, changed from the plan
    The plan (above, T1 in r37) ended global routing with 45 gcell edges over capacity in two clusters:
    along the pools' west pin edge, where the member-select and table-write wires crossed the pools on M6,
    the only horizontal layer over them, and under the DIP row, where the head pipeline crossed under the
    banks to the header builder. The layout turns the pools to face east (v1 in MY, v0 in R180, x 77.06,
    back to back with VIP way 1 across a 4 um gap that gets a soft blockage) and stands the DIP row at the
    core's north edge (y 96.528, ``DIP_ROW = north``), which left 8 edges over capacity in trial T4 and 2 in
    the database, each one track over, at the pools' east pin edge. The lookup chain then runs along the
    north band (VIP group, pools, member select in the 20 um between the pools' pins and bank 0, the DIP
    banks' address pins at their tops), and the header builder, the shifter and the egress registers along
    the south band, under the banks. The VIP group stands as planned.

Pins
    The pin placer ordered the pins by their registers. ``in_head`` took 8.7 to 67.3 um of the west edge,
    ``in_desc`` the whole edge, ``clk`` and ``rst_n`` 88 um, ``in_valid`` and ``in_ready`` 81 and 84 um. The
    egress pins stand from x 25 to 176.5 um on M5, with ``out_valid`` and ``out_ready`` at 114.5 um, and the
    APB, scan, ``pclk`` and ``presetn`` pins on M4 from y 118 to 178 um of the east edge, beside DIP bank 3.

Clock
    The tree is 3.0's. At SS the registers of ``clk`` take the edge at 217.7 ps on average on the routed
    database (162.3 to 232.0 ps), against 204.4 ps in 3.1 (the views' clock arrival), and ``pclk``'s at
    193.1 ps. The early chains brought the stage 0 gate copies 9.1 to 12.2 ps ahead (asked 20) and the
    skid copies 37.2 to 60.5 ps (asked 50). The SRAMs came 59.0 and 19.1 ps ahead of the mean at the
    pools, 31.6 to 67.0 ps at the VIP macros, and 6.4 ps ahead at DIP bank 0 and 14.2, 36.7 and 45.0 ps
    after it at banks 1, 2 and 3: with the DIP row at the north-east corner the banks lie 200 to 310 um
    from the root, and no net of the tree comes earlier there (design review H9). The DIP banks' lead of
    about 50 ps is not met; S10 keeps its setup all the same (r38).

Hold repair
    With 3.0's margin of 2 ps after the tree the database held 2,306 hold cells, over the limit of 2,000:
    the estimate after the tree pads paths that extraction finds met, and the routed ECO pads again on
    extracted parasitics. The repair after the tree now takes only the paths more than 10 ps short
    (``HOLD_SLACK_MARGIN = -10``), and the routed ECO pads the rest to 9 ps on extracted parasitics, as in
    3.0: 1,498 hold cells (run r37, T5 to T19).

Supply feed
    ``signoff/l4lb_rewrite.bumps_4_0.toml`` holds the rectangle's 20 VDD and 15 VSS bumps on the M9 straps
    (``make power-sources-4-0``), and the L's configurations take theirs from
    ``signoff/l4lb_rewrite.bumps_l.toml``.

Floorplan and views
    ``scripts/check_floorplan.py`` takes the outline from the settings. On the rectangle it checks the die,
    utilization over the core at placement (49.0% counted as for the L, whose 3.0 placement read 48.8%),
    the macros inside the core with their orientations, the pins on their edges and the scan chains
    (27 checks), and ``tests/cases/bad_floorplan_4_0.def`` fails 32 of them. The abstract of the views
    blocks every layer over the whole rectangle (``make views-4-0 check-views-4-0``).

Releases 3.2 and 4.1 layouts
----------------------------

The 3.2 RTL is laid out twice from synthesis (run r40). Nothing in the floorplans changed.

3.2 in the L
    The 3.0 stages and settings with the pins of the earlier releases (``flow/config_3_2.mk``), but for hold
    repair. With 3.0's margin of 2 ps after the tree the first 3.2 layout kept 2,587 hold cells after
    routing, over the limit of 2,000. As in 4.0, the repair after the tree takes only the paths more than
    10 ps short, and the routed ECO pads the rest: 1,822 hold cells. Global route left 44 gcell edges over
    capacity (3.0: 15), which detailed routing cleared with no violation.

4.1 in the rectangle
    The 4.0 stages and settings unchanged, with the pins where the 4.0 database has them
    (``flow/config_4_1.mk``, ``flow/pins_4_0.tcl`` made by ``make pins-4-0``), so that the abstract is 4.0's:
    1,528 hold cells, 10 gcell edges over capacity at global route.
