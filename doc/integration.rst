Integration
===========

``l4lb_rewrite`` is one flat hard block on ASAP7, and the switch carries eight copies of it,
one per packet pipeline. Its outline is the 245 by 245 um square with the north-east quadrant
above and right of (122.5, 122.5) removed. That quadrant belongs to the switch's meter block,
and this block puts nothing there on any layer. Release 4.0 is the same design for the derivative
switch, which moves the meter block out of the pipeline row: its outline is the rectangle of 245 by
183.75 um (below). The block is timed at 909 ps on ``clk`` in the 1.1 GHz grade (releases 1.0 to 2.1)
and at 833 ps in the 1.2 GHz grade (releases 3.0, 3.1, 3.2, 4.0 and 4.1), and at 10 ns on ``pclk``. It is handed over as a set of views: GDS, LEF abstract, Liberty timing
models, the netlist with scan, SPEF and the SDC of each mode.

Which database to integrate
---------------------------

Ten databases have been handed over, each with a view set. Releases 1.0 to 4.0 carry two faults of the
table-write channel: a core reset late in a write's handshake can lose a VIP or CONFIG write, and under
slow egress an earlier write's empty slot can perform the next write ahead of heads accepted before its GO
(``doc/design_review.rst``, M1 and M2). Releases 3.2 and 4.1 carry the mend, and are the databases to
integrate now. The derivative switch, with its rectangle, takes the 4.1 database at 1.2 GHz, which replaces
4.0. In the switch with the L, for the 1.2 GHz grade integrate the 3.2 database, which replaces 3.1 (below).
For the 1.1 GHz grade the 2.1 database, or the 2.0 database where a backend cannot take the copied ECN bits,
are the only ones, and both carry the two faults; 3.2 closes at 833 ps, so a switch that can run ``clk``
at 833 ps avoids them. The README's status says which releases are signed off.

.. list-table::
   :header-rows: 1

   * - Database
     - Made by
     - Kit to integrate it with
     - Views
   * - Frozen (release 1.0)
     - the layout flow (``make finish``)
     - the installed ASAP7 platform
     - ``build/views/frozen``
   * - ECO (release 1.0)
     - the kit update ECO on the frozen database (``make kit-eco``)
     - the updated kit in ``build/kit``
     - ``build/views/eco``
   * - 1.1
     - the release 1.1 ECO on the ECO database (``make eco-1-1``)
     - the updated kit in ``build/kit``
     - ``build/views/eco_1_1``
   * - 2.0
     - a new layout of the 1.1 function on the updated kit (``make flow-2-0``)
     - the updated kit in ``build/kit``
     - ``build/views/rel_2_0``
   * - 2.1
     - the release 2.1 ECO on the 2.0 database (``make eco-2-1-all``)
     - the updated kit in ``build/kit``
     - ``build/views/rel_2_1``
   * - 3.0
     - a new layout of the 2.1 function at 833 ps on the updated kit (``make flow-3-0``)
     - the updated kit in ``build/kit``
     - ``build/views/rel_3_0``
   * - 3.1
     - the release 3.1 metal-only ECO on the 3.0 database (``make eco-3-1``)
     - the updated kit in ``build/kit``
     - ``build/views/rel_3_1``
   * - 4.0
     - a new layout of the 3.1 function at 833 ps in the rectangle (``make flow-4-0``)
     - the updated kit in ``build/kit``
     - ``build/views/rel_4_0``
   * - 3.2
     - a new layout of the mended 3.1 function at 833 ps in the L (``make flow-3-2``)
     - the updated kit in ``build/kit``
     - ``build/views/rel_3_2``
   * - 4.1
     - a new layout of the mended 3.1 function at 833 ps in the rectangle (``make flow-4-1``)
     - the updated kit in ``build/kit``
     - ``build/views/rel_4_1``

The ECO database is the frozen one after the kit update. The update bans the inverters and
buffers below x2 in all three Vt (``INVx1``, ``INVxp33``, ``INVxp67`` and ``HB1xp67`` to
``HB4xp67``) and the SLVT scan flops (``SDFH*`` and ``SDFL*`` with the ``_SL`` suffix), and it
raises the capacitance per unit length of M1 to M4 by 12%. The ECO replaces the banned cells
or folds them into the buffer they drive, and repairs timing in place. It keeps the outline, the
pins, the supply grid, the logic and the clock tree, and moved 4.5% of the frozen database's cells
and taps, within the goal of at most 5% (``runs/r18_inverter_fold.rst``).

The 1.1 database is the ECO database with the one functional change of release 1.1: the ICMPv6
checksum is updated after an IPv6 DNAT (``doc/interface.rst``). The change was made by a
functional ECO that adds logic cells in free sites and reroutes the nets it touches. Nothing
changed at the ports: the pins, their shapes and order, the outline, the supply grid, the clock
tree and the port budgets are those of the ECO database, and only 3 of its cells moved
(``runs/r20_icmpv6_eco.rst``, ``runs/r22_eco_margins.rst``). A top that was built around the ECO
database's views takes the 1.1 views in their place. Its hold slack at FF is +5.1 ps inside the
block, against +4.5 ps in the ECO database and +8.5 ps in the frozen one, so keep the top's own
hold margin on paths into and out of the block.

The 2.0 database is a new layout of the 1.1 function on the updated kit, with the clock structure
changed so that the hold padding of the earlier databases is gone (:doc:`layout`, "Release 2.0
layout"). Nothing changed at the ports: the sign-off configuration of 2.0 holds its ports, pins, pin
shapes, pin order and outline to those of the 1.1 database, and the supply grid, the scan chains and
the port budgets are the same. A top built around the 1.1 views takes the 2.0 views in their place,
with the timing changes below.

* ``clk``'s registers take the edge earlier and over a wider spread (the table below). The ingress
  skid registers are clocked about 50 ps ahead of the mean and the stage 0 registers about 30 ps, so
  that the inputs keep their hold without padding. The setup and hold arcs of ``in_head`` and
  ``in_desc`` carry that offset.
* ``pclk``'s tree is delayed to ``clk``'s mean latency (202 ps at SS against 176 ps in 1.1), so the
  APB arcs are later by about that much.
* The SRAMs take the edge 14 to 67 ps ahead of the registers' mean at SS.
* At SS and the smallest table point, the clock to output of ``out_data`` rises from at most 413 ps to
  at most 493 ps, and the setup of ``out_ready`` falls from 105 to 59 ps. All of them stay within
  the port budgets, which sign-off times with the block.
* 784 spare gates in 28 bundles are placed over the logic with their inputs tied low. They are
  ``dont_touch`` and must stay in the netlist that the top reads. They were meant for later changes
  in the metal layers alone, but release 2.1 could not be made on them (below).

The 2.1 database is the 2.0 database with the one functional change of release 2.1: an encapsulated
packet's outer header carries the inner packet's DSCP and ECN byte (``doc/interface.rst``,
"Inner DSCP and ECN byte"). The change was meant for the spare cells, but every form of it
reaches the outer IPv4 checksum on the block's latest paths, and the spares could not close there
(``runs/r28_spare_patch_2_1.rst``). It was made instead as the 1.1 change was, by a functional ECO on
all layers that adds logic cells in free sites and reroutes the nets it touches
(``runs/r29_release_2_1.rst``).

* Nothing changed at the ports. The sign-off configuration of 2.1 holds its ports, pins, pin shapes,
  pin order, outline and clock tree to those of 2.0, and 4 of 2.0's cells moved. The supply grid,
  the scan chains and the port budgets are the same, and the spare gates are unused.
* At egress, only the outer header of an encapsulated packet differs from 2.0: byte 1 of an outer
  IPv4 header and the traffic class of an outer IPv6 header take the inner byte, and the outer IPv4
  header checksum covers it. DNAT heads and heads left unchanged are as in 2.0.
* The ECN bits are copied by the normal mode of RFC 6040, so a congestion mark set on the outer
  header between the switch and the backend survives only where the backend's decapsulation
  follows RFC 6040 (or RFC 3168 in full). The block has no setting for the compatibility mode that
  RFC 6040 asks of an ingress towards other backends, so integrate 2.0 where such backends exist.
* The Liberty views differ from 2.0's by at most 11.6 ps on any port arc, the clock to output of
  ``out_desc[36]`` at SS (461.4 to 473.0 ps at the smallest table point), and by at most 8 ps at TT
  and 6 ps at FF. ``clk``'s minimum period in the views rises from 836.8 to 865.0 ps at SS, which is
  the new cones' worst internal path, still inside 909 ps. The abstract is unchanged.
* The change needs new masks for the active, gate cut, local interconnect (LIG and LISD), V0, SDT,
  LVT and SLVT layers and for M1 to M7 with the vias V1 to V6. The wells, fins, gates, selects,
  V7, M8, V8 and M9 are those of 2.0 (``make gds-layers GDS_CHANGED=build/eco_2_1_all/l4lb_rewrite.gds``,
  which compares the GDS with 2.0's layer by layer).

The 3.0 database is the 1.2 GHz grade of the 2.1 function: a new layout from synthesis on the updated
kit, with ``clk`` at 833 ps (:doc:`layout`, "Release 3.0 layout", ``runs/r32_release_3_0.rst``). A top
built around the 2.1 views takes the 3.0 views in their place and changes nothing else.

* Nothing changed at the ports. The sign-off configuration of 3.0 holds its ports, pins, pin shapes,
  pin order and outline to those of the 2.1 database. The supply grid, the scan chains (24 of 581 and
  582 flops) and the port budgets in ps (ingress 320, egress 450, APB 4 ns, scan 180) are the same,
  and the function at the ports is 2.1's, cycle for cycle.
* ``clk`` is 833 ps. Time the top's paths into and out of the block at that period with the 3.0
  views, whose constraints (``l4lb_rewrite_func.sdc``) carry it. ``pclk``, shift mode and the APB
  budgets are unchanged.
* The Liberty views are written from the 833 ps constraints. At the first point of each table their
  setup and hold arcs differ from 2.1's by -80 to +135 ps at SS (the most at ``scan_in[6]``), -45 to
  +63 ps at FF, and ``clk``'s minimum period arc is 83 to 88 ps shorter at SS. The clock-to-output
  tables are written at other loads than 2.1's, so they are not compared point by point
  (``make view-arcs-3-0``). Every port keeps its budget, which sign-off times with the block.
* ``clk``'s registers take the edge earlier: mean 204.4 ps at SS against 222.6 ps in 2.1, with the
  ingress skid registers 37 to 71 ps and the stage 0 registers 15 to 31 ps ahead of the mean.
* The SRAMs take the edge 9 to 75 ps ahead of the registers at SS, but DIP banks 2 and 3 only 0.9 ps
  ahead and 4.5 ps after.
* Power on the workload at TT is given in the README, with the Vt mix: SLVT 1.1% of 61,579 instances
  against 0.8% in 2.1, LVT 20.3% and RVT 78.5%.
* 960 spare gates in 32 bundles, 12 of them beside the header builder's S10 and S11 registers, are
  placed over the logic with their inputs tied low. They are ``dont_touch`` and must stay in the
  netlist that the top reads.

The 3.1 database is the 3.0 database with the one functional change of release 3.1: the outer UDP
source port of both encapsulations is ``0xC000 | (h & 0x3FFF)`` (``doc/interface.rst``, "Outer UDP
source port"). It was made on 3.0's spare cells and metal alone (:doc:`layout`, "Release 3.1 ECO",
``runs/r35_release_3_1.rst``), and it replaces 3.0 as the 1.2 GHz part. A top built around the 3.0
views takes the 3.1 views in their place and changes nothing else.

* Nothing changed at the ports. The sign-off configuration of 3.1 holds its cells and their places,
  the clock tree, ports, pins, pin shapes, pin order, outline and every wire and via from V4 up to
  those of 3.0. The abstract is 3.0's, pin for pin (its pins are listed in another order), and the
  supply grid, the scan chains and the port budgets are the same. ``clk`` is 833 ps, and its tree
  and its arrival at the registers are 3.0's (the table below).
* At egress, only the high byte of the outer UDP source port differs from 3.0, in both
  encapsulations. The IPv6 flow label keeps all 16 bits of the hash. ECMP in the network should
  hash the flow label or the ports, not the two folded together by XOR, since they now share the
  hash's low 14 bits.
* The outer header is plain IP-in-UDP, with the inner packet right after the UDP header. Do not set
  ``CONFIG.udp_port`` to a port that names another encapsulation, such as 4754 or 4755 (GRE-in-UDP)
  or 6635 (MPLS-in-UDP), or a receiver will misparse the packets.
* The Liberty views differ from 3.0's by at most 0.03 ps on any port arc at the first table point
  (``make view-arcs-3-1``), and ``clk``'s minimum period arc is unchanged.
* The change needs new masks for V1, M2, V2, M3, V3 and M4 alone. Every front-end layer, M1, V4
  and every layer above are those of 3.0 (``make gds-layers-3-1``, which compares the GDS with
  3.0's layer by layer and fails unless exactly these six differ).
* Three of the 960 spare gates now drive the constant 1 (``spare_1_4``, ``spare_5_4`` and
  ``spare_8_4``). The spares must stay in the netlist that the top reads, as in 3.0.

The 1.1 GHz parts are the 2.0 and 2.1 databases, which keep the full 16-bit source port. 3.1 is the
1.2 GHz part, and its views do not replace them in a switch that runs ``clk`` at 909 ps.

The 4.0 database is the derivative switch's: the 3.1 function at 833 ps in a rectangle of 245 by 183.75 um
(45,018.75 um2), a new layout with its own floorplan, pins, supply feed and clock tree (:doc:`layout`,
"Release 4.0 layout", ``runs/r38_release_4_0.rst``). It does not fit the L's place, and the L's databases
do not fit the derivative's.

* The ports are 3.1's, with the same names, widths and directions; the sign-off configuration of 4.0 holds
  them to 3.1's database. The function at the ports is 3.1's, cycle for cycle, and the port budgets in ps
  are the same (ingress 320, egress 450, APB 4 ns, scan 180).
* Pins, on the die edge: ``in_head`` on M4 along 8.7 to 67.3 um of the west edge and ``in_desc`` along the
  whole of it (0.8 to 182.9 um), ``clk`` at 88.3 um, ``rst_n`` at 87.9 um, ``in_valid`` and ``in_ready``
  at 80.9 and 83.6 um; ``out_data`` and ``out_desc`` on M5 along x 25.2 to 176.5 um of the south edge, with
  ``out_valid`` and ``out_ready`` at 114.5 and 114.6 um; the APB pins, ``pclk`` and ``presetn`` (145.5 um),
  ``scan_en``, ``test_mode``, ``scan_in`` and ``scan_out`` on M4 along 118.1 to 178.1 um of the east edge.
  The pin order follows the registers that take the pins; the abstract (``l4lb_rewrite.lef``) gives every
  pin, and the parser and deparser of the derivative place their own pins against it.
* The abstract blocks every layer over the whole rectangle. The supply grid is the L's (M1 and M2 rails,
  M5 to M7 straps, a mesh of 2 um M8 and M9 straps on a 10 um pitch from the core's lower-left corner).
  The drop is analysed with 20 VDD and 15 VSS bumps, each rail on its own 50 um grid from the block's
  corner (``signoff/l4lb_rewrite.bumps_4_0.toml``). If the derivative's bump grid is common to the eight
  pipelines, at 245 um apart they see it at other offsets, some with 16 VDD or 12 VSS bumps over the
  block; those offsets are not analysed here.
* ``clk``'s registers take the edge at 217.7 ps on average at SS (3.1: 204.4 ps), and ``pclk``'s at 193.1
  ps. The ingress skid and stage 0 registers are clocked ahead of the mean, as in 3.1, and the SRAMs from
  45 ps after to 67 ps ahead of it; DIP banks 1 to 3 take the edge after the registers.
* The Liberty views differ from 3.1's (``make view-arcs-4-0``, first table point): setup arcs by -337 to
  +131 ps at SS, -215 to +91 at TT and -143 to +67 at FF; hold arcs by -67 to +105 ps at SS, -45 to +69 at
  TT and -36 to +48 at FF; ``clk``'s minimum period arc by -134 to +11 ps at SS. The largest hold arcs are on
  scan and APB inputs, whose budgets are in ns; every port keeps its budget, which sign-off times with the
  block. Time the derivative's top with the 4.0 views, not with 3.1's.
* 960 spare gates in 32 bundles, 12 of them beside the header builder's S10 and S11 registers, are placed
  over the logic with their inputs tied low, as in 3.0. They are ``dont_touch`` and must stay in the
  netlist that the top reads.

The 3.2 and 4.1 databases are the 3.1 function with the table-write mend (:doc:`spec`, "Table writes"),
laid out anew with the settings of 3.0 in the L and of 4.0 in the rectangle (``runs/r40_release_3_2_4_1.rst``).
They replace 3.1 and 4.0. A top built around the 3.1 views takes the 3.2 views in their place, and one built
around the 4.0 views the 4.1 views.

* The ports, pins, pin order and outline are those of the database replaced: sign-off's frozen check holds
  3.2 to the 3.0 database, whose abstract 3.1 kept, and 4.1 to the 4.0 database, and the abstracts equal
  theirs pin for pin (``make view-arcs-3-2`` and ``view-arcs-4-1``). The supply grid, the bump sites, the
  scan chains and the port budgets are the same.
* At the ports the function is 3.1's, cycle for cycle, but for the table-write channel. BUSY now falls as
  soon as the APB side has seen the core's acknowledge, about two ``pclk`` cycles earlier than before, and
  a GO in the first cycles after that waits with BUSY at 1. A write is in effect after a core reset whose
  pin falls earlier than two ``pclk`` and five ``clk`` periods before BUSY first reads 0
  (:doc:`interface`, "Resets"). Software that polls BUSY before each GO needs no change.
* The cells, their places, the clock tree and the wiring are new. ``clk``'s registers take the edge at
  229.2 ps on average at SS in 3.2, against 204.4 ps in 3.0 and 3.1, and at 216.9 ps in 4.1, against
  217.7 ps in 4.0 (the views' ``clock_arrival_ss.txt``). A top balanced to 3.1's latency must take the
  24.8 ps more of 3.2.
* The Liberty views differ from those of the database replaced, at the first table point: for 3.2 against
  3.0, setup arcs by -343 to +325 ps at SS and hold arcs by -85 to +117 ps, and the minimum period arcs of
  ``clk`` and ``pclk`` by -213 to +9 ps; for 4.1 against 4.0, setup arcs by -211 to +208 ps and hold arcs by
  -114 to +69 ps at SS, and the minimum period arcs by -223 to -8 ps. The largest arcs are on APB inputs, whose budgets are in
  ns. Every port keeps its budget, which sign-off times with the block. Time the top with the new views.
* 960 spare gates in 32 bundles are placed over the logic with their inputs tied low, as in 3.0 and 4.0.
  They are ``dont_touch`` and must stay in the netlist that the top reads.

Kit update
~~~~~~~~~~

You must integrate the ECO database with the updated kit, and the rest of the switch must use it
too. ``make kit`` derives it from the installed platform into ``build/kit``:

* ``lib/`` holds the cell Liberty files at SS, TT and FF in all three Vt, uncompressed, with each
  banned cell barred by ``dont_use : true``.
* ``lef/`` holds the cell LEFs without the banned cells, and the technology LEF.
* ``rcx_patterns.rules`` gives M1 to M4 12% more capacitance than the installed rules.
* ``setRC.tcl`` scales the layer capacitance for estimates in the same way.
* ``banned.txt`` lists the banned cells.

The SRAM views come from the installed platform in both kits. The ECO database's SPEF is
extracted with the updated rules and its timing models are written from the updated Liberty, so
they agree with a top that is extracted and timed the same way, and with no other.

Building and checking the views
-------------------------------

.. code-block:: sh

   make views-frozen        # build/views/frozen from the layout flow's final database
   make views-eco           # build/views/eco from build/eco/l4lb_rewrite.* and build/kit
   make views-eco-1-1       # build/views/eco_1_1 from build/eco_1_1/l4lb_rewrite.* and build/kit
   make views-2-0           # build/views/rel_2_0 from the 2.0 layout
   make views-2-1           # build/views/rel_2_1 from build/eco_2_1_all/l4lb_rewrite.*
   make views-3-0           # build/views/rel_3_0 from the 3.0 layout, with the 833 ps constraints
   make views-3-1           # build/views/rel_3_1 from build/eco_3_1/l4lb_rewrite.*, with the 833 ps constraints
   make views               # all seven
   make check-views         # check each set against its database

The views are taken from each database as it stands. A view target does not rebuild the layout,
so run ``make finish``, ``make kit-eco`` or ``make eco-1-1`` first. ``make views-eco`` and
``make views-eco-1-1`` stop with a message while their database or the kit is missing. The
database and output folder of each set can be given on the command line (``VIEW_DB_eco``,
``VIEW_OUT_eco``, and the same for ``frozen`` and ``eco_1_1``).

Each set holds these files:

.. list-table::
   :header-rows: 1

   * - File
     - Content
     - Target
   * - ``l4lb_rewrite.gds``
     - merged GDS of the final database
     - ``views-frozen``, ``views-eco``, ``views-eco-1-1``
   * - ``l4lb_rewrite.lef``
     - abstract with the pins, all layers blocked over the L and the notch left free
     - ``views-frozen``, ``views-eco``, ``views-eco-1-1``
   * - ``l4lb_rewrite_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - timing model at each corner
     - ``views-frozen``, ``views-eco``, ``views-eco-1-1``
   * - ``l4lb_rewrite.v``
     - final netlist with the scan chains
     - ``views-frozen``, ``views-eco``, ``views-eco-1-1``
   * - ``l4lb_rewrite_ss.spef``, ``_tt.spef``, ``_ff.spef``
     - parasitics of the routed block
     - ``views-frozen``, ``views-eco``, ``views-eco-1-1``
   * - ``l4lb_rewrite_func.sdc``, ``l4lb_rewrite_shift.sdc``
     - constraints of each mode, with the reference pins resolved on this layout
     - ``views-frozen``, ``views-eco``, ``views-eco-1-1``
   * - ``clock_arrival_ss.txt``, ``_tt.txt``, ``_ff.txt``
     - clock arrival at the registers (below)
     - ``views-frozen``, ``views-eco``, ``views-eco-1-1``
   * - ``check/``
     - flat timing reports of the ports at each corner
     - ``check-views``

The extraction is the one that sign-off runs, with the installed rules for the frozen database
and the updated rules for the ECO and 1.1 databases. ASAP7 has one set of rules, so the three SPEF files
of a set are equal. ``work/`` holds the logs, the raw abstract and the constraints the models
were written from.

Timing models
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Corner
     - Library name
     - Voltage
     - Temperature
   * - SS
     - ``l4lb_rewrite_ss``
     - 0.63 V
     - 100 C
   * - TT
     - ``l4lb_rewrite_tt``
     - 0.70 V
     - 25 C
   * - FF
     - ``l4lb_rewrite_ff``
     - 0.77 V
     - 0 C

Each model is written in a session of its own with only that corner's libraries loaded, because
with several corners loaded the fast model gets the slow clock-to-output, which hides hold misses
at the top. The models are written from the functional SDC without its ``set_driving_cell``
lines, since the driving cell of the clock port would otherwise be counted into each arc.
Note the following when you time the block at the top:

* Setup and hold arcs at the inputs include the block's 5% derates and leave the clock
  uncertainty to you.
* Clock-to-output arcs leave out the derates. Give the block's cell the same 5% early and late
  cell derates as sign-off, and the top then reads the block's outputs as the flat block does.
* An output pin's capacitance is the wire inside the block up to the pin, up to about 11 fF
  (``apb_prdata[8]``), and the tables count it in the load.
* The APB read data (``apb_prdata``, ``apb_pslverr``) depend combinationally on ``apb_paddr``,
  ``apb_psel`` and ``apb_pwrite``, which the models give as combinational arcs beside the
  clock-to-output arcs.
* ``rst_n`` and ``presetn`` get plain setup and hold arcs. Both are asynchronous at the pins, so
  time them at the top as the block does (below), not by these arcs.

``make check-views`` holds each model against a flat timing run of its database at the same
corner, with the same SPEF and constraints. The setup and hold arcs of the inputs and the
clock-to-output arcs must agree with the flat run within the bounds that
``scripts/check_views.py`` states with their reasons, which allow far less optimism than
pessimism. The check also
compares the abstract's pins and outline with the DEF, and the netlist's ports with the RTL, and
it fails when a logic cell of the database has no timing model. ``make check-views-bad`` shows
that it fails on a moved pin, a clock-to-output arc 100 ps too slow, an abstract blocked over
the notch and a netlist port one bit narrow.

Clocks
------

``clk`` enters on the west edge and ``pclk`` on the east leg. The two are asynchronous, and the
block synchronizes all signals between them. The table gives the arrival of the rising edge at
the block's registers, from the clock pin, with the propagated tree, the extracted parasitics and
5% derates, taken midway between the early and the late arrival. The SRAMs are clocked ahead of
the registers on purpose and are left out.

.. list-table:: Clock arrival at the registers in ps (frozen database of run r15, commit ecf8624, ECO database of run r18, commit 2392a9a, and 1.1 database of run r22, commit e63584f)
   :header-rows: 1

   * - Clock
     - Corner
     - Registers
     - Frozen min
     - Frozen mean
     - Frozen max
     - ECO min
     - ECO mean
     - ECO max
     - 1.1 min
     - 1.1 mean
     - 1.1 max
   * - ``clk``
     - SS
     - 13,679
     - 244.2
     - 251.0
     - 257.0
     - 245.1
     - 252.2
     - 258.0
     - 245.0
     - 252.0
     - 257.7

   * - ``clk``
     - TT
     - 13,679
     - 177.3
     - 184.5
     - 191.3
     - 178.6
     - 185.3
     - 192.0
     - 178.5
     - 185.1
     - 191.8

   * - ``clk``
     - FF
     - 13,679
     - 137.5
     - 146.4
     - 153.8
     - 138.4
     - 146.9
     - 154.3
     - 138.3
     - 146.8
     - 154.1

   * - ``pclk``
     - SS
     - 279
     - 167.3
     - 174.6
     - 176.5
     - 168.4
     - 176.3
     - 177.9
     - 168.4
     - 176.3
     - 177.9

   * - ``pclk``
     - TT
     - 279
     - 125.7
     - 129.2
     - 130.7
     - 126.6
     - 130.4
     - 131.8
     - 126.6
     - 130.4
     - 131.8

   * - ``pclk``
     - FF
     - 279
     - 101.5
     - 102.9
     - 104.1
     - 102.3
     - 103.9
     - 105.1
     - 102.3
     - 103.9
     - 105.1

.. list-table:: Clock arrival at the registers of the 2.0 database in ps (run r26)
   :header-rows: 1

   * - Clock
     - Corner
     - Registers
     - 2.0 min
     - 2.0 mean
     - 2.0 max
   * - ``clk``
     - SS
     - 13,679
     - 166.8
     - 222.4
     - 242.2
   * - ``clk``
     - TT
     - 13,679
     - 122.1
     - 167.7
     - 183.8
   * - ``clk``
     - FF
     - 13,679
     - 97.0
     - 137.5
     - 152.3
   * - ``pclk``
     - SS
     - 279
     - 200.8
     - 202.4
     - 203.8
   * - ``pclk``
     - TT
     - 279
     - 148.7
     - 150.4
     - 151.9
   * - ``pclk``
     - FF
     - 279
     - 118.8
     - 120.6
     - 122.2

.. list-table:: Clock arrival at the registers of the 3.0 database in ps (run r32)
   :header-rows: 1

   * - Clock
     - Corner
     - Registers
     - 3.0 min
     - 3.0 mean
     - 3.0 max
   * - ``clk``
     - SS
     - 13,679
     - 147.0
     - 204.4
     - 222.9
   * - ``clk``
     - TT
     - 13,679
     - 111.6
     - 156.6
     - 173.4
   * - ``clk``
     - FF
     - 13,679
     - 91.8
     - 129.8
     - 146.0
   * - ``pclk``
     - SS
     - 279
     - 205.4
     - 206.7
     - 207.9
   * - ``pclk``
     - TT
     - 279
     - 151.2
     - 152.3
     - 154.8
   * - ``pclk``
     - FF
     - 279
     - 120.1
     - 121.3
     - 124.8

In the 2.0 and 3.0 databases the minimum of ``clk`` belongs to the ingress skid registers, which are
clocked early on purpose. 2.1 has the clock tree of 2.0.

The port budgets below count from the mean arrival of their clock. The top's tree must deliver
``clk`` to the pin so that the parser's and deparser's registers see the same mean arrival as
this block's, or it must shift the budgets by the difference. The ``clock_arrival_*.txt`` files of
each view set give the figures of that database.

Port budgets
------------

Every budget below is the part of the clock period that lies outside the block, for the minimum
and the maximum delay, against the mean register arrival of the clock named. Inputs are driven
by a cell no weaker than ``BUFx4_ASAP7_75t_L``, outputs see a load of 4 fF, and transitions
must stay within 150 ps on data and 80 ps on clocks.

.. list-table:: Functional mode (``constraints/func.sdc``)
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay (min, max)
     - Output delay (min, max)
   * - ``in_valid``, ``in_head``, ``in_desc``, ``in_ready``
     - ``clk``
     - 0, 320 ps
     - 0, 320 ps
   * - ``out_ready``, ``out_valid``, ``out_data``, ``out_desc``
     - ``clk``
     - 0, 450 ps
     - 0, 450 ps
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr``, ``apb_pwdata``,
       ``apb_prdata``, ``apb_pready``, ``apb_pslverr``
     - ``pclk``
     - 0, 4 ns
     - 0, 4 ns
   * - ``scan_in``, ``scan_out``
     - ``clk``
     - 0, 180 ps
     - 0, 180 ps
   * - ``rst_n``
     - ``clk``
     - at most one period to the first stage, no hold
     -
   * - ``presetn``
     - ``pclk``
     - at most one period to the first stage, no hold
     -

In functional mode ``scan_en`` and ``test_mode`` must be held at 0. The scan ports are timed in
this mode too, with 180 ps outside, because they carry no functional data. In
shift mode (``constraints/shift.sdc``) both clocks come from the tester at 10 ns in phase, and
all inputs and outputs have 0 to 2 ns outside against ``clk``.

Pins
----

Every pin is on the die edge. The pins on the west and east edges are on M4, those on the south
edge on M5, and ``VDD`` and ``VSS`` are the M9 straps.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Place along the edge
   * - West
     - ``clk``, ``rst_n``
     - within 4 um of the middle (y = 118.5 to 126.5 um)
   * - West
     - ``in_valid``, ``in_ready``, ``in_head``, ``in_desc``
     - anywhere
   * - South
     - ``out_valid``, ``out_ready``, ``out_data``, ``out_desc``
     - anywhere
   * - East, below the notch
     - ``pclk``, ``presetn``
     - within 4 um of the middle of the leg (y = 57.25 to 65.25 um)
   * - East, below the notch
     - ``apb_*``, ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - y = 2 to 120.5 um

The parser abuts the west edge and the deparser sits across the pipeline, so the budgets assume
short wires on the west edge and longer ones on the south edge. ``flow/pins.tcl`` places the
pins, and the abstract gives each one's exact shape.

Supply
------

``VDD`` and ``VSS`` are reached only on the block's M9 straps, 2 um wide and 10 um apart. The
block's drop analysis feeds each rail at the switch's flip-chip bumps, on a 50 um grid per rail,
with ``VDD`` at (12.5 + 50i, 12.5 + 50j) um and ``VSS`` 25 um further in both directions. The
sites in the notch are left out, which leaves 21 ``VDD`` and 16 ``VSS`` bumps. Each bump's pad is
about 16 um wide and is fed over the two straps of its rail that run under it. The feed points
are the ``sources`` of the ``[power]`` table in the sign-off configuration, which
``make power-sources`` writes. You must place the bumps there, or feed the M9 straps at least as
densely. The specification's 3% limit on static drop is the block's whole share. The top's drop
from the bumps down to the M9 straps adds to it, so the switch's budget must leave room for both.
The worst rail dropped 1.37% in the frozen database (run r15), 1.38% in the ECO database
(run r18) and 1.38% in the 1.1 database (run r22).

Resets
------

``rst_n`` resets the core and ``presetn`` the APB registers. Both are active low and
asynchronous at the pins. Each is synchronized into its own clock domain by two flip-flops, for
assertion and release, and every register then resets synchronously. Each must stay low for at
least two periods of its clock. A reset of one domain alone leaves the other working, as
``doc/interface.rst`` describes with the cycles at which the ports stop and start again. Time the
reset nets at the top as the port budgets above give them, with no hold check.

When ``test_mode`` is 1 the synchronizers are bypassed and the pins drive the internal resets
directly, so that the tester controls them.

Test
----

The 24 scan chains run from ``scan_in[i]`` to ``scan_out[i]`` and hold 581 or 582 flops each.
``scan_en`` high shifts and opens every clock gate. ``test_mode`` high bypasses the reset
synchronizers. In shift mode both must be 1 and both clocks run at 10 ns from the tester. Chain 0
starts on ``pclk`` flops and passes to ``clk`` flops through one lockup latch, so ``scan_in[0]``
is taken by a ``pclk`` register and the timing models give its setup and hold against ``pclk``.
Every other chain is clocked by ``clk`` alone. Hook the chains to the switch's test controller
with ``scan_en`` and ``test_mode`` held at 0 in functional mode.

Repository
----------

The repository builds every view from its own checkout with the installed tools.

.. list-table::
   :header-rows: 1

   * - Folder
     - Contents
   * - ``rtl/``
     - SystemVerilog RTL, one module per file, compile order in ``design.json``
   * - ``sim/``
     - simulation models of the SRAM macros and the clock-gate cell, scan and four-state benches
   * - ``tb/``
     - self-checking top-level testbench and its runs
   * - ``model/``
     - Python reference model, whole-packet checksum check, vector generator
   * - ``tests/cases/``
     - vectors and the bad inputs that each of the project's own checks must fail on
   * - ``constraints/``
     - SDC for the functional and scan shift modes
   * - ``flow/``
     - layout settings and hooks: floorplan, pins, macros, grid, scan, clock tree, routing, the
       kit update ECO, the 1.1 ECO, views
   * - ``eco/``
     - the 1.1 RTL patch and the 1.1 design description
   * - ``scripts/``
     - the project's own checks and picture scripts
   * - ``signoff/``
     - sign-off configurations of the ten databases, locked limits, open items
   * - ``doc/``
     - specification, interface, design review, verification, model, layout and integration
       guides, results by database
   * - ``runs/``
     - run table and records
   * - ``tools/``
     - everything that names a particular synthesis, layout, simulation or equivalence tool
