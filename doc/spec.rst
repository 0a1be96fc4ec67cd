Kisangani-L4LB specification
============================

``l4lb_rewrite`` is the VIP-to-DIP rewrite and encapsulation stage of one packet pipeline of a
layer-4 load-balancing switch. The switch carries eight copies. Each takes a 512-bit packet head
and a 384-bit descriptor from the parser in every core clock cycle, finds the destination
service (VIP) in a two-way table, picks a backend (DIP) from a weighted pool by flow hash, and
either rewrites the destination address in place (DNAT) or inserts an outer IPv4/UDP or
IPv6/UDP header after the L2 header. The result leaves on a 1,024-bit bus with a 64-bit
descriptor towards the deparser.

The block is one flat level on ASAP7, timed at the slow corner (SS, 0.63 V, 100 C) in two
grades: 1.1 GHz (909 ps) for releases 1.0 to 2.1 and 1.2 GHz (833 ps) for releases 3.0, 3.1, 3.2,
4.0 and 4.1. It holds about 50,000 placed instances and ten SRAM macros in an L-shaped outline, and release 4.0
puts the same design into the rectangle of the derivative switch (`Derivative outline (release 4.0)`_).
Everything that is seen at its ports and registers is specified in :doc:`interface`. This page
gives the structure, the pipeline, the memories, the clocking and the floorplan.

Targets
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Target
   * - Core clock ``clk``
     - 909 ps in releases 1.0 to 2.1, 833 ps in releases 3.0, 3.1, 3.2, 4.0 and 4.1, at SS 0.63 V 100 C with 5% OCV,
       hold also at FF
   * - APB clock ``pclk``
     - 10 ns, asynchronous to ``clk``
   * - Scan shift
     - 10 ns on both clocks
   * - Uncertainty
     - 27 ps setup, 8 ps hold
   * - Port budgets
     - 320 ps on ``in_*``, 450 ps on ``out_*``, 4 ns on ``apb_*``
   * - Latency
     - at most 13 cycles, hit or miss; the design takes 12
   * - Throughput
     - one head per cycle, less one cycle per table write
   * - Vt mix
     - LVT base, SLVT at most 35% of instances
   * - Scan
     - 24 chains, lengths within one flop
   * - Utilization
     - 46% at the start of placement
   * - Routing
     - signals on M1 to M7, M8 and M9 for power
   * - Static IR drop
     - at most 3% per rail, with 3 mW per 256x128 macro and 2 mW per other macro

Units
-----

Every unit is one module in one file. SRAMs, clock gates and synchronizers sit behind wrappers
(``sram_256x128``, ``sram_256x64``, ``sram_64x256``, ``clock_gate``, ``sync_2ff``,
``reset_sync``).

.. list-table::
   :header-rows: 1

   * - Unit
     - Job
   * - ``ingress_stage``
     - valid/ready boundary: ``in_ready`` from a flop, a one-entry skid, the S0 register
   * - ``hash_unit``
     - VIP index (CRC-8 of the 152-bit key) and 16-bit flow hash (CRC-16 of the 5-tuple)
   * - ``vip_match``
     - reads both ways (four macros) and the valid and version flops, compares the key, selects the way
   * - ``pool_array``
     - two 64x256 macros, one per version; reads the hit's pool entry
   * - ``member_select``
     - scales the flow hash by the total weight, picks the first member above it, forms the DIP index
   * - ``dip_table``
     - four 256x128 banks of 1,024 backend addresses
   * - ``header_builder``
     - DNAT rewrite or outer header, checksums, EtherType, ``out_desc``
   * - ``insert_shifter``
     - places the outer header after the L2 header on the 1,024-bit bus
   * - ``egress_stage``
     - egress register, one-entry skid, the stall flop
   * - ``head_pipe``
     - carries the head and the needed descriptor fields beside the lookup chain
   * - ``pipe_ctrl``
     - stage valids, stall, write slots, clock-gate enables
   * - ``apb_regs``
     - APB registers and table-write staging (``pclk`` domain)
   * - ``table_write_sync``
     - request and acknowledge handshake, capture and commit of staged writes (``clk`` domain)

Pipeline
--------

A head accepted at edge ``n`` is in S0 after that edge and in the egress register after edge
``n + 12``. The lookup chain is dependent from end to end: the pool address comes from the VIP
read and the DIP address from the pool read. Each macro read therefore takes a stage of its own,
and the compare, the multiply and the member search lie between them.

.. list-table::
   :header-rows: 1

   * - Stage
     - Work before the edge that loads it
   * - S0
     - ingress register
   * - S1
     - VIP index, key, non-IP check, first part of the flow hash
   * - S2
     - VIP macros and VIP state flops read, address from S1
   * - S3
     - 152-bit compare of both ways, way select: hit, pool index, version, type
   * - S4
     - pool macro of the hit's version read, address from S3
   * - S5
     - pool word registered, total weight chosen by member count
   * - S6
     - multiply, partial products reduced
   * - S7
     - final add: target ``(h * T) >> 16``
   * - S8
     - 16 comparators, priority encoder, DIP index, no-backend check
   * - S9
     - DIP bank read, address from S8
   * - S10
     - bank select, header fields, checksum operands reduced to two by carry-save, one-hot insertion selects
   * - S11
     - end-around add and complement, head and outer header assembled
   * - S12
     - byte insertion into the egress register

The latency limit is 13 cycles, so one cycle is kept in reserve. It can be spent on the longest
wire of the floorplan, but only on evidence from placed timing.

Stage budget
~~~~~~~~~~~~

Of the 909 ps period, the setup uncertainty takes 27 ps, the 5% late derate on an 800 ps path
about 40 ps, and a flop's clock-to-output and setup together about 90 ps at SS. That leaves
about 750 ps for logic and wire in each stage.

Of the 833 ps period of release 3.0, the uncertainty takes the same 27 ps and the flops the same
90 ps (a scan flop SDFHx1 at SS, about 70 ps clock-to-output and 20 ps setup). The derate on a
path of about 750 ps takes about 37 ps. That leaves about 680 ps for logic and wire, 70 ps less
than at 909 ps.

A stage that starts at a macro (S3 from the VIP read, S5 from the pool read, S10 from the DIP
read) starts from the macro's clock-to-output instead of a flop's: 218 ps typical, 240 ps with
the 10% derate. The stage that drives a macro's address (S2 from S1 into the VIP macros, S4 from
S3 into the pool, S9 from S8 into the DIP banks) ends at the macro's setup, 50 ps in its view and
55 ps with the same 10%, which the SDC does not put on the macros' checks. The macros take each
edge a lead of about 50 ps before the registers (see `Clocks and scan`_). Both clock branches
carry the 5% derates, the late one on the capture side, so with a mean register latency of about
205 ps at SS a lead of L ps gives the read stage 1.05 L - 20 ps and costs the address stage
0.95 L + 20 ps: 32 ps and 68 ps at 50 ps. The leads differ by macro, so a read stage is budgeted at
the smallest lead of its group and an address stage at the largest. In the 3.0 database, after the
tree, they are 11 to 60 ps at the VIP macros, 9 to 75 ps at the pool macros and -4.5 to 47 ps at the
DIP banks. The budgets by stage, in ps, at a 50 ps lead and, for the macro stages, at the leads of
the 3.0 database, are then:

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
     - Budget at 909
     - Budget at 833
     - Slack at placement
     - Slack after the tree
   * - S0
     - ``in_*`` and the skid into the ingress register
     - 516
     - 444
     - 117.5
     - 151.5
   * - S1
     - VIP index, key, non-IP check, flow hash
     - 751
     - 679
     - 116.6
     - 89.5
   * - S2
     - S1 to the VIP macros, VIP state flops
     - 652
     - 579, 569 at the VIP leads
     - 49.2
     - 84.1
   * - S3
     - VIP read, compare, way select
     - 622
     - 550, 509 at the VIP leads
     - 90.9
     - 90.2
   * - S4
     - S3 to the pool macros
     - 652
     - 579, 556 at the pool leads
     - 236.7
     - 202.8
   * - S5
     - pool read, total weight
     - 622
     - 550, 507 at the pool leads
     - 108.0
     - 198.4
   * - S6
     - multiply, partial products
     - 751
     - 679
     - 85.2
     - 62.9
   * - S7
     - final add
     - 751
     - 679
     - 223.7
     - 89.6
   * - S8
     - comparators, priority encoder, DIP index
     - 751
     - 679
     - 76.9
     - 63.8
   * - S9
     - S8 to the DIP banks
     - 652
     - 579, 582 at the DIP leads
     - 77.5
     - 166.9
   * - S10
     - DIP read, bank select, checksum carry-save, insertion selects
     - 622
     - 550, 493 at the DIP leads
     - 49.4
     - 52.4
   * - S11
     - end-around add, head and outer header assembled
     - 751
     - 679
     - 90.6
     - 62.1
   * - S12
     - byte insertion into the egress register
     - 751
     - 679
     - 92.7
     - 75.6
   * - Output ports
     - egress register to ``out_*``
     - 341
     - 269
     - 94.8
     - 71.4
   * - Crossings
     - table-write channel between ``pclk`` and ``clk``
     - 909 bound
     - 833 bound
     - 469.8
     - 282.7

A register stage gets the period less 27 ps of uncertainty, 20 ps of setup and 70 ps of
clock-to-output, with the 5% derate on the clock-to-output and the logic. S0 starts from the
320 ps that the ingress ports keep outside, and the output ports end at the 450 ps that egress
keeps outside. The budgets of S2, S4 and S9 are those of their macro inputs, because the flops
of those stages have a register stage's budget. The crossing class also holds the scan paths
from ``scan_in`` to the first ``pclk`` flop of a chain, which the bound from ``clk`` to ``pclk``
covers: 833 ps less the 180 ps outside, the mean latency and the flop's setup leave them about
390 ps (466 ps at 909). Its worst in the table is such a path, and the table-write channel's own
worst was 424.9 ps in the routed first layout.

The slacks are the worst setup slack at SS in each class of the first 3.0 layout. They include
scan flops, clock gates, OCV and uncertainty, and rest on placement parasitics and typical-only
SRAM views, so they are estimates. At placement the clocks are ideal and the SRAM lead is not
yet in these slacks. None of the 30,691 endpoints failed there. After the tree the clocks are
propagated, with the SRAM lead and the early clocks of the ingress gates. A register named
``sN_`` counts in SN, and an SRAM input in the stage whose edge the macro samples (VIP S2, pool
S4, DIP S9). The routed figures are not part of this table.

S3 is the hardest stage, because the requirements fix the VIP read, the compare across both ways
and the way select to one cycle. The fakeram's clock-to-output is 218 ps, and 240 ps with the
10% derate that applies to a macro with only a typical view. A wire to the comparator, an XOR,
a 152-input AND tree per way and the way mux follow, about 640 ps in all. S10 starts from the
DIP read (240 ps) and does bank select and a carry-save reduction of up to 17 checksum operands,
about 610 ps. The end-around add sits in S11 for that reason. S6 and S8 fit with the least
margin after S3.

At 833 ps the wire, the XOR, the AND tree and the way mux of S3 get this much of the period,
in ps::

    833 - 27 uncertainty
        - 20 setup of the capture flop
        - 240 derated clock-to-output of the VIP macro
        - 28 derate on the logic
        + 32 credit of a 50 ps lead, both branches derated
    = 550

That is against the about 400 ps that they take in the plan (640 ps in all at 909 ps), so about
150 ps is left. At the smallest VIP lead of the 3.0 database, 11 ps, the credit is -9 ps and S3
gets 509 ps, so about 110 ps is left. The lead is paid for in S2. The address from S1 must reach
the VIP macros a lead before the registers' edge and meet the macro's setup there, which leaves
S2 less than a register stage::

    833 - 27 uncertainty
        - 74 derated clock-to-output of the S1 flop
        - 55 derated setup of the VIP macro
        - 30 derate on the logic
        - 68 cost of a 50 ps lead, both branches derated
    = 579

At the largest VIP lead of the 3.0 database, 60 ps, S2 gets 569 ps. A register stage gets 679 ps.
In the first 3.0 layout S2 and S10 keep the least slack at placement (49.2 and 49.4 ps), and S10
after the tree (52.4 ps).

Bounds and margins
~~~~~~~~~~~~~~~~~~

``constraints/func_3_0.sdc`` is ``constraints/func.sdc`` with the core period and the bounds of
one core period set to 833 ps. Synthesis of 3.0 reads ``constraints/synthesis_3_0.sdc`` instead
of ``constraints/synthesis.sdc``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Releases 2.0 and 2.1
     - Releases 3.0 and 3.1
     - Releases 3.2, 4.0 and 4.1
   * - Crossing bounds, ``pclk`` to ``clk`` and back
     - 909 ps
     - 833 ps
     - 833 ps
   * - Bound from ``rst_n`` to its synchronizer
     - 909 ps
     - 833 ps
     - 833 ps
   * - Synthesis margin (setup uncertainty in synthesis)
     - 40 ps (67 ps)
     - 37 ps (64 ps)
     - 37 ps (64 ps)
   * - Setup repair margin
     - 20 ps
     - 20 ps
     - 20 ps
   * - Hold repair margin after the tree
     - 5 ps
     - 2 ps
     - -10 ps (only paths more than 10 ps short)
   * - Hold margin of the routed hold ECO
     - 9 ps
     - 9 ps
     - 9 ps
   * - Slew repair margin
     - 10%
     - 10%
     - 10%

One core period bounds each wire of the table-write channel, in both directions, and the wire
from ``rst_n`` to its synchronizer. These bounds follow the period and are ``set_max_delay 833``
in release 3.0. The bound from ``presetn`` stays one ``pclk`` period (10 ns). The synthesis
margin covers what the tree and repair take from setup after placement, which is wire and not a
share of the period: 17 to 28 ps on the register stages and 23 ps at the ports in the first 3.0
layout. 37 ps covers that, and is the same 4.4% of the period as 40 ps of 909 ps. The
repair margins of the layout stay in picoseconds. They cover the difference between the layout's
parasitics and extraction, and the error of extraction itself, which come from the wires and not
from the period. The slew margin is a share of the transition limits, which stay at 150 ps on
data and 80 ps on clocks in both grades, the limits that the sign-off settings hold. The layout
guide derives 150 ps as a sixth of the 909 ps period, which would be 139 ps at 833 ps. Release
3.0 keeps 150 ps, since a 150 ps edge costs its gate about 25 ps (3% of the period), and its
worst data edge at SS is held to 145 ps by its targets.

The port budgets do not scale, because they are the time taken outside the block, by the
parser that abuts the ingress pins and by the wire across the pipeline to the deparser. Neither
changes with this block's period, and the paths inside lose the whole 76 ps. The scan ports keep
180 ps outside in functional mode, as in the 1.1 GHz grade. Shift mode runs both clocks at the
tester's 10 ns, and the APB budgets of 4 ns count on ``pclk``, which stays at 100 MHz and
asynchronous to ``clk``. Neither depends on the core period. The other port paths get these
budgets for logic and wire, in ps:

.. list-table::
   :header-rows: 1

   * - Path
     - Budget at 909
     - Budget at 833
   * - ``out_ready`` to the egress clock gate enables
     - 255
     - 180
   * - ``in_ready`` flop to its port
     - 465
     - 393
   * - ``scan_in`` to the first flop of a chain
     - 650
     - 577
   * - last flop of a chain to ``scan_out``
     - 599
     - 526

``out_ready`` ends at the enables of the egress clock gates, which take the edge about 125 ps
before the registers and need 52 ps of setup, so its budget is the period less 27 ps, 52 ps, the
450 ps outside and that advance. The first 3.0 layout met it with 55 ps to spare.

After the tree the ingress budget of S0 also gives up the advance of the early ingress clocks,
about 30 ps at the S0 gate copies in release 2.0 and 20 ps in release 3.0, and 50 ps at the skid
gate (see :doc:`layout`). Sign-off holds the registers on port paths within 5% of the period of
the mean clock arrival, 45.45 ps at 909 ps and 41.65 ps at 833 ps, and lists the skid registers
apart, so the S0 advance and its spread must stay inside 41.65 ps in release 3.0.

Back-pressure
~~~~~~~~~~~~~

Both boundaries are register slices. The egress register drives the ports. When it is full
and not taken, a one-entry skid takes the next head, and the skid's full flag stops every
stage through its clock gate enable. ``out_ready`` therefore drives only the egress enables,
and the rest of the pipeline sees a registered stall. ``in_ready`` is a flop, so the parser can
hand over one more head in the first stalled cycle, and a one-entry skid at the ingress takes
it.

While the pipeline is stopped, each macro reads again from a copy of its address held in its
own output stage (S2, S4, S9), so its output stays valid. The address from the stage before
would already belong to the next head. A write slot never writes twice.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instances
     - Macro
     - Content
   * - ``u_vip_way0_lo``, ``u_vip_way1_lo``
     - fakeram_256x128
     - key bits 127:0
   * - ``u_vip_way0_hi``, ``u_vip_way1_hi``
     - fakeram_256x64
     - key bits 151:128, pool index, type
   * - ``u_pool_v0``, ``u_pool_v1``
     - fakeram7_64x256
     - cumulative weights, member count, DIP base
   * - ``u_dip_bank0`` to ``u_dip_bank3``
     - fakeram_256x128
     - backend addresses

The valid bit and active version of each VIP entry are flops beside the macros (2 ways x 256 x
2 bits), read in S2 with the macros. The core reset clears them, so a lookup never trusts
power-up SRAM content, and a version change is a write to one flop. Pool and DIP words are only
used behind a valid hit.

The kit's models of the 256x128 and 256x64 macros OR a write into the old word, and the kit
has no model of fakeram7_64x256. The project keeps its own models of all three in sim/macros
with plain overwrite, and every simulation and the sign-off use them. Their Liberty views are
typical only, so figures that depend on macro timing at SS or FF are estimates.

``MEMBERS`` sets the number of pool members and the size of the member-select unit. The plan
is 16, and 12 to 16 are accepted after trial synthesis with the throughput unchanged.

Table writes
------------

APB writes stage one whole entry in ``pclk`` registers, which don't change while a request is
open. GO raises a level request. The core synchronizes it, captures the staged fields into its
write register as soon as it sees it, and commits the write only if the request is still high
three cycles later. A capture torn by an APB reset is dropped that way. The write register then
stays unchanged until the write has been performed.

A committed write holds ``in_ready`` low for one cycle once the pipeline runs. The empty slot
carries the write down the pipeline and performs it at the read stage of its table (S1 for the
VIP macros and state flops, S3 for the pool, S8 for the DIP banks, S9 for the configuration),
so heads before the slot see the old contents and heads after it the new. Only the slot made for
the open write carries a live marker, which clears once the write is performed, so a slot that
is still in the pipeline after its own write never performs the next one. The core then raises
its acknowledge. The APB side drops the request and BUSY as soon as it sees the acknowledge, so
a core reset before that finds the request still high and the write is performed again. The
core lowers its acknowledge when it sees the request fall, and a GO that comes before the APB
side has seen that waits. If the request fell while the write was pending, there is no
acknowledge, and a new request is captured afresh. Because no quasi-static signal crosses the
domains, the configuration registers are a target of the same channel.

Resets
------

Scan flops have no asynchronous reset, so each reset pin is synchronized into its own domain
by two flops for both assertion and release, and every register resets synchronously. When
``test_mode`` is 1 the synchronizers are bypassed. :doc:`interface` gives the cycle counts. No
port accepts a transfer while the logic behind it is in reset.

Clocks and scan
---------------

``clk`` enters at the middle of the west edge and drives one tree. Each pipeline stage's data
registers sit behind one clock gate (a kit ICG with its test enable on ``scan_en``), enabled
when a valid head is loaded into the stage. The SRAM clock pins hang on the register tree at
the nets that feed the stage clock gates, so the macros see each edge about 50 ps before the
registers do. Their read paths gain that as setup slack and their inputs as hold slack. At FF the
lead shrinks with the tree to about 0.6 of its value at SS, 30 ps for 50, while the macros' hold of
50 ps, from a typical view, does not, so each macro input still needs about 20 ps of path at FF
beyond the launching flop's clock-to-output, out of the address stage's setup budget. The 3.0
database needs no hold cell at any SRAM input. ``pclk``
enters on the east leg and drives the APB registers only. The layout guide gives the tree's
targets.

The flops are swapped for the kit's scan flops after the floorplan and stitched by location
after a first global placement into 24 chains whose lengths differ by at most one. A lockup
latch (DLLx1) sits wherever a chain passes from ``pclk`` flops to ``clk`` flops. In shift mode
both clocks run at 10 ns, ``scan_en`` and ``test_mode`` are 1, and every clock gate is open.

Floorplan
---------

The outline is an L: a bounding box with its north-east quadrant removed for the switch's meter
block. Nothing of this block lies in the notch, on any layer.

Size
~~~~

The ten macros cover 12,944 um2 (six 256x128 of 1,404 um2, two 256x64 of 702 um2, two 64x256
of 1,556 um2). The plan counted about 7,000 um2 of standard cells: 12,500 scan flops, about
5,000 hold buffers at the macro inputs and the logic. At 46% utilization that needs an L of
about 43,000 um2. An L is three quarters of its bounding box, so the box is near 240 by 240 um
and the notch near 120 by 120 um. The first synthesis gives the real cell area, and the flow
derives the outline from it.

Regions
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Region
     - Contents
   * - West band
     - ingress pins, ingress registers, hash
   * - North of the west leg
     - VIP group: two facing columns, way 0 west and way 1 east, each a 256x128 over a 256x64, pins towards the compare logic between them
   * - Inner corner, west leg side
     - the two pool macros, member select, the core write register
   * - North edge of the south-east quadrant
     - the four DIP banks in two facing pairs, under the notch
   * - South band, full width
     - header builder, insertion shifter and egress registers along the egress pins
   * - East leg below the notch
     - APB unit, ``pclk`` logic, scan ports

The head pipeline runs from the west band across the south-west quadrant to the shifter. The
lookup chain runs north to the VIP group, to the inner corner, then south to the DIP banks and
the header builder. Every fakeram has its pins on one edge, so each macro is turned to face its
logic. Channels between facing macros hold their logic and their hold buffers, because every
fakeram input needs about 50 ps of hold. Only gaps that carry wires alone get soft placement
blockages.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Count
   * - West
     - ``in_*``, ``clk``, ``rst_n``
     - 900
   * - South
     - ``out_*``
     - 1,090
   * - East leg below the notch
     - ``apb_*``, ``pclk``, ``presetn``, scan
     - 133

Power
~~~~~

The grid has M1 and M2 rails, straps on M5 and M6, and a mesh on M8 and M9 that reaches the
macros through straps over them. Supply enters at the switch's flip-chip bumps, on a 50 um pitch
for each rail, and the drop analysis feeds each rail at those points on its M9 straps. This
block is flat, so the whole 3% of the drop limit is its own.

Derivative outline (release 4.0)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The derivative switch moves the meter block out of the pipeline row. Each rewrite stage keeps the
pipeline pitch, 245 um wide, and takes a rectangle of the L's area instead of the L: 245 by
183.75 um (45,018.75 um2). Release 4.0 is this block for that switch. Its requirements are those
of release 3.1 (function, ports, clocks, modes, port prefixes, ``clk`` at 833 ps and every target
above), with these differences:

* The outline is the rectangle, with a die area of at most 45,020 um2. The L stays the outline of
  releases 1.0 to 3.1.
* Ingress pins (``in_*``, ``clk``, ``rst_n``) are on the west edge, now 183.75 um long, egress pins
  (``out_*``) on the south edge (245 um), and APB, ``pclk``, ``presetn`` and scan on the east edge.
  The pin places and their order are new; the ports, their names and directions are 3.1's.
* Utilization of 46% at the start of placement is taken over the rectangle's core.

:doc:`layout` gives the 4.0 floorplan ("Release 4.0 floorplan"), and the budgets below hold its
longest expected wire in each stage against the stage's budget.

Release 4.0 budgets
~~~~~~~~~~~~~~~~~~~

The budgets are those of the 833 ps grade (`Stage budget`_) at the planned SRAM lead of 50 ps:
a register stage has 679 ps for logic and wire, a stage into a macro 579 ps and a stage out of a
macro 550 ps, and S10 465 to 482 ps at the far DIP banks' expected lead of -30 to -14 ps. A repeated wire
on M4 to M6 is planned at 1.0 ps a um at SS: a BUFx4 LVT every 40 um takes 47.6 ps (1.19 ps a um, 1.54
in RVT), and the best LVT repeater, a BUFx12f every 60 to 80 um, 0.72 ps a um, by the installed SS
Liberty and wire RC. The longest wire of each stage is the Manhattan distance between the places that
the 4.0 floorplan gives its ends; the first placement measures the stages.

.. list-table::
   :header-rows: 1

   * - Stage
     - Budget (ps)
     - Longest expected wire
     - um
     - Wire (ps)
   * - S0
     - 444
     - ingress pin to its skid or S0 register in the west band
     - 20
     - 20
   * - S1
     - 679
     - S0 head fields at the top of the west band to the hash and the VIP key below the VIP group
     - 160
     - 160
   * - S2
     - 579
     - S1 index to the address pins of the upper VIP macros (y 175 to 181)
     - 150
     - 150
   * - S3
     - 550
     - VIP read pins (y 54 to 133) along the channel to the way select
     - 90
     - 90
   * - S4
     - 579
     - way select in the VIP channel to the pool address pins (x 94, y 93 and 173)
     - 130
     - 130
   * - S5
     - 550
     - pool read pins (y 120 to 146) to the total-weight select in the member-select channel
     - 50
     - 50
   * - S6, S7
     - 679
     - within the multiplier, north middle
     - 40
     - 40
   * - S8
     - 679
     - pool word and product to the comparators and priority encoder
     - 60
     - 60
   * - S9
     - 579
     - DIP index in the north middle to the address pins of bank 3 (x 225, y 110)
     - 170
     - 170
   * - S10
     - 465 to 482
     - DIP read pins (y 31 to 67) of banks 0 and 3 to the bank select and the carry-save trees
     - 110
     - 110
   * - S11
     - 679
     - S10 registers to the outer header and head registers of the header builder
     - 60
     - 60
   * - S12
     - 679
     - S11 head register to the egress register 384 bit places along the south band
     - 150
     - 150
   * - S12 selects
     - 679
     - S11 one-hot insertion selects in the header builder to the egress muxes at the far end of the south edge
     - 175
     - 175
   * - Output ports
     - 269
     - egress register to its ``out_*`` pin on the south edge
     - 20
     - 20

No stage fails on its wire alone, but five spend 20 to 29% of their budget on it (S2, S4, S9, S10 and
S12). Against the L, S1 (160 um against about 90) and S9 (the DIP banks 4.5 um further east) are longer,
and S10 loses 11 to 28 ps to the later DIP clocks. S10 is the stage to watch, as in release 3.0, where
it had 52 ps of slack after the tree; the review puts it at 25 to 42 ps here.

The layout then moved the DIP row to the north edge and turned the pools to face east (:doc:`layout`,
"Release 4.0 layout"), which shortens S9 and lengthens the S10 read to the header builder under the
banks. After the tree every stage kept setup slack, the least at S10 and S12 (39.8 ps each), and
sign-off read +43.4 ps at SS (run r38).

Kit update
----------

A later kit update bans inverters and buffers below x2 in every Vt and the SLVT scan flops, and
raises the capacitance of M1 to M4 by 12%. The cell list is not restricted ahead of it, but
placement keeps whitespace near 46% and setup margin so that the update can be closed by an
ECO on the frozen database.

Releases
--------

Release 1.0 is the signed-off design. Release 1.1 adds one function: after an IPv6 DNAT, the
checksum of an ICMPv6 packet (``protocol`` 58 with no extension header) is updated like the TCP
checksum, from the same eight old and new address words. :doc:`interface` gives the rule and
says where each release behaves differently.

The change lies in ``header_builder`` alone. Protocol 58 on an IPv6 head joins TCP and UDP in
the choice of the L4 checksum, with its field at L4 offset 2, and takes the TCP rule for a
computed zero. The checksum adders, the hand-off through ``out_desc`` and the pipeline are
shared with TCP and UDP, so latency and throughput are those of 1.0.

Release 1.1 is made as an ECO. ``rtl/`` stays the 1.0 RTL, from which both 1.0 databases are
rebuilt, and the build applies ``eco/icmpv6_checksum.patch`` to a copy in ``build/rtl_1_1/rtl``.
``eco/design.json`` describes the 1.1 design: the patched files, and the bench runs with
``+release=1.1`` together with the ``icmpv6`` run.

Release 2.0 is a layout change with the function of 1.1. Release 2.1 adds one function to 2.0:
the outer header of an encapsulated packet takes the inner packet's DSCP and ECN byte instead of
0. This is the uniform model for DSCP and the normal mode of RFC 6040 for ECN, so every ECN value
is copied, CE included. Releases 1.0, 1.1 and 2.0 keep the outer traffic class at 0. The byte
is the inner IPv4 TOS byte or the inner IPv6 traffic class, chosen by the descriptor's
``l3_type`` without a look at the version nibble, and the outer IPv4 header checksum covers it.
:doc:`interface` gives the bytes read for each L2 length and the outer header bytes.

This change also lies in ``header_builder`` alone. In S10 the byte is taken from the aligned L3
header and placed in the low byte of the outer checksum's constant word, 0x8500 (0x4500 and
0x4000 added), whose low byte the constants leave zero, so the carry-save tree of S10 gains no
operand. In S11 the byte is read again from the registered head for the outer header. The S10
register that holds the UDP flag, which only a DNAT head reads, holds the inner family for an
encapsulated head. DNAT heads, misses and heads that take no lookup leave as in 2.0, and the
ports, the latency and the throughput are those of 2.0.

Release 2.1 is made as an ECO on the 2.0 database. The build applies the 1.1 patch and
``eco/outer_traffic_class.patch`` to a copy in ``build/rtl_2_1/rtl`` (``make rtl-2-1``).
``eco/design_2_1.json`` describes the 2.1 design: the patched files, and the bench runs with
``+release=2.1``, which read the 2.1 vector files and add the ``outer_tos`` run. The two vector
files share one run there, because the sign-off bench takes twelve runs at most.

Release 3.0 is the 1.2 GHz grade of the 2.1 function, with ``clk`` at 833 ps and every other
target unchanged. It is a new layout, made from synthesis on the updated kit, with the outline,
pins and pin order of 2.1, so that either grade takes the same place in the switch. The RTL is
the 2.1 RTL, cycle for cycle, from the build's copy in ``build/rtl_2_1``, and 3.0 has no patch of
its own. ``eco/design_3_0.json`` describes the design: the 2.1 files and the 2.1 bench runs, with
``clk`` at 833 ps. ``constraints/func_3_0.sdc`` stands beside ``constraints/func.sdc``, and
`Bounds and margins`_ gives what differs. ``make flow-3-0`` lays the design out in
``build/flow_3_0`` with ``flow/config_3_0.mk`` on top of the 2.0 settings. The 1.1 GHz parts stay
releases 2.0 and 2.1.

Release 3.1 replaces 3.0 as the 1.2 GHz part. It changes one thing: the outer UDP source port of
both encapsulations is ``0xC000 | (h & 0x3FFF)`` instead of the flow hash ``h``, so that it lies
in the dynamic port range, as RFC 8085 section 5.1.1 gives for UDP tunnels (:doc:`interface`,
"Outer UDP source port"). The IPv6 flow label keeps all 16 bits of ``h``, and the outer IPv4
header checksum does not cover the UDP header, so nothing else changes. Every release before 3.1,
the 1.1 GHz parts 2.0 and 2.1 included, sends the full 16-bit hash.

The change lies in the S10 logic of ``header_builder`` that lays out the high byte of the source
port, outer byte 20 of an IPv4 header and outer byte 40 of an IPv6 header. Bits 7 and 6 of that
byte are 1 in both encapsulations, and outer byte 20 of an IPv6 header keeps its byte of
``CONFIG.ipv6_src``. The hash unit and
S10's flow hash register are untouched, because ``s10_flow_hash[15:14]`` also feeds the flow
label. Four registers of S11 change their next state: ``s11_outer`` bits 223 and 222 (byte 20,
a select between the hash and the IPv6 source address) and bits 63 and 62 (byte 40, which now
hold 1). Synthesis keeps registers that hold a constant, so these two stay in the netlist.

Release 3.1 is made as a metal-only ECO on the 3.0 database. The build applies the 1.1, 2.1 and
``eco/udp_source_port.patch`` patches to a copy in ``build/rtl_3_1/rtl`` (``make rtl-3-1``), and
``eco/design_3_1.json`` describes the design: the patched files, and the bench of
``build/tb_3_1`` (``tb/`` with ``eco/udp_source_port_tb.patch``) with ``+release=3.1``, which
reads the 3.1 vector files and adds the ``source_port`` run, with ``clk`` at 833 ps. ``checksum`` and
``families`` share one run there, so that the bench keeps the twelve runs that sign-off takes.
:doc:`layout` gives the patch on the spare cells.

Release 4.0 is the 3.1 function for the derivative switch, in its rectangle of 245 by 183.75 um
(`Derivative outline (release 4.0)`_) at 833 ps. It is a new layout of the 3.1 RTL
(``build/rtl_3_1``), synthesized with the 3.0 settings, with a new floorplan, pin plan, supply
grid feed and clock tree, and the 3.1 design description and bench (``eco/design_3_1.json``).
``make flow-4-0`` lays it out in ``build/flow_4_0`` with ``flow/config_4_0.mk`` on top of the 3.0
settings. Releases 1.0 to 3.2 keep the L.

Releases 3.2 and 4.1 are 3.1 and 4.0 with the table-write mend (`Table writes`_), laid out anew
in the L and in the rectangle.
