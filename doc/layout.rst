Layout
======

``l4lb_rewrite`` is laid out flat on ASAP7 in the L-shaped outline of the
specification, 245 by 245 um with the north-east quadrant removed. The flow
runs from the RTL to a routed, filled GDS and to the views that chip
integration takes over. Every step is a make target, and the tools that run
each step are named in ``tools/README.rst``.

.. image:: layout.png
   :alt: routed layout of l4lb_rewrite, supply mesh hidden

The picture shows the routed design of run r13 without its supply mesh. The
VIP group stands in the north of the west leg, the pool macros at the inner
corner and the DIP banks under the notch. Most horizontal wires over the DIP
row are on M6, because the banks block M1 to M4.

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
``make views``          hand-off views in ``build/flow/views``
``make picture``        picture of the placed design
``make doc-picture``    ``doc/layout.png`` from the routed DEF
``make signoff``        every stage from an empty build folder, then sign-off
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

Routing
-------

Signals are routed on M2 to M7, and clock nets on M4 to M7. M8 and M9 carry
only the supply mesh. Input ports that meet gates directly get a buffer before
global routing, because repair sometimes rebuilds logic up to a port. Global
routing is judged by its congestion report (``congestion.rpt``) and the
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
2. ``flow/eco.tcl`` repairs hold at the fast corner on the ends under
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

``make views`` writes these files into ``build/flow/views``. They are built
from the final database and never committed.

==============================  ===============================================
File                            Content
==============================  ===============================================
``l4lb_rewrite.gds``            merged GDS
``l4lb_rewrite.lef``            abstract, every used layer blocked over the die
``l4lb_rewrite_slow.lib``       timing model at SS
``l4lb_rewrite_fast.lib``       timing model at FF
``l4lb_rewrite_slow.spef``      extracted parasitics, slow session
``l4lb_rewrite_fast.spef``      extracted parasitics, fast session
``l4lb_rewrite.v``              final netlist, scan chains included
``l4lb_rewrite_func.sdc``       functional constraints as resolved on the layout
``l4lb_rewrite_shift.sdc``      shift constraints as resolved on the layout
==============================  ===============================================

Each timing model is written in a session of its own with one corner loaded.
With both loaded, the fast model would get the slow clock-to-output and hide
hold misses at the top. The models are written from a copy of the functional
SDC without its ``set_driving_cell`` lines, because the driving cell of the
clock port would otherwise be counted into every arc. ASAP7 has one set of
extraction rules, so both parasitic files hold the same values.

Sign-off
--------

``make signoff`` empties ``build/flow``, rebuilds every stage to the GDS, runs
``signoff run signoff/l4lb_rewrite.toml`` and then the project's own checks
named by ``SIGNOFF_SCRIPTS`` in the Makefile. Between layouts the timing and
layout checks can be run on their own::

    signoff run signoff/l4lb_rewrite.toml --only slack,electrical,clocks --out build/flow/signoff_timing
    signoff run signoff/l4lb_rewrite.toml --only placement,routing,antenna,grid --out build/flow/signoff_layout

The project's own checks that ``make signoff`` runs are the floorplan and
scan check on the placed design (``check-floorplan``), the shift simulation
through every chain on the final netlist (``scan-sim``), the four-state
simulation after reset (``x-check``) and the SLVT share of the final DEF
(``vt-share``). The block is flat, so no timing across a hierarchy is needed.
