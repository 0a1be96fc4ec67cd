Design review
=============

The plan was reviewed before design work against the requirements alone, by working concrete
cases through it. Each finding below was fixed in the plan, and each names the bench run or
layout run that covers it. Bench runs are named by their ``+test`` argument (see
:doc:`verification`).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Two hits on different VIPs back to back, egress skid fills while the first is at the VIP macro output. A stalled macro that reads again from the stage before reads the second head's entry, so the first leaves as a miss. Pool and DIP reads fail alike, and a write slot behind it writes twice.
     - serious
     - While stopped, each macro reads from a copy of its address in its own output stage (S2, S4, S9). A slot writes once.
     - ``backpressure``
   * - R2
     - Back-to-back traffic, ``out_ready`` falls. ``in_ready`` was already loaded high, so the parser hands over a head into a frozen S0 and it is lost.
     - serious
     - One-entry ingress skid for the head offered in the first stalled cycle.
     - ``backpressure`` (sequence numbers, heads in equal heads out)
   * - R3
     - Pool write, then FLIP. With one staging buffer and the version in the macro word, FLIP toggles a weight bit of the pool entry.
     - serious
     - Valid and version of each VIP entry are flops. FLIP carries only way, index and version and writes one flop.
     - ``flip``
   * - R4
     - IPv6 TCP DNAT behind 14 bytes of L2. The TCP checksum lies beyond the 64-byte head and leaves stale.
     - serious
     - ``out_desc`` carries the ones' complement adjustment, its offset and a flag.
     - ``vectors``, ``checksum``; the model's whole-packet check
   * - R5
     - Pool count above ``MEMBERS`` or 17 to 31. The total weight is read from a member that does not exist.
     - serious
     - Count 0, count above ``MEMBERS`` or total weight 0 gives no backend.
     - ``members``, on RTL and netlists (gate simulation)
   * - R6
     - Write A captured while the egress is stalled, APB reset, software issues B. The core acknowledges A while B's request is high, so B is never written.
     - serious
     - Capture on the synchronized request, commit three cycles later, acknowledge only the captured request. After an APB reset BUSY stays 1 until the core is idle.
     - ``apb_reset``
   * - R7
     - IPv6 DNAT with the DIP in the far bank: read, bank select, reduction of nine or more operands and the end-around add take about 935 ps.
     - serious
     - S10 does bank select and the carry-save reduction, S11 the end-around add.
     - placed timing of S10 and S11: +6.6 ps in r03, +45.3 ps from r06 on (``runs/r06_synthesis_margin.rst``)
   * - R8
     - Every fakeram input needs about 50 ps of hold. The area estimate left out the 4,500 to 7,500 buffers this takes, and the macro channels were to stay empty.
     - minor
     - Channels open for logic and buffers, soft blockages only on wire-only gaps, 5,000 hold buffers counted.
     - hold repair counts after the clock tree, runs r07 to r11: with the SRAMs clocked ahead of the registers, none at their inputs in r11
   * - R9
     - Unclear whether a head leaves after 12 or 13 cycles.
     - minor
     - Latency counts from the accepting edge to the edge that loads the egress register: 12.
     - ``FIGURE latency_cycles`` in every run
   * - R10
     - The kit's macro models OR a write into the old word, so re-keyed entries keep old bits in simulation.
     - minor
     - Own overwrite models of all three macros for every simulator.
     - ``flip`` (DIP rewrite and VIP re-key in mid-traffic)
   * - R11
     - Nothing says for how many edges the ports still accept after the reset pin falls.
     - minor
     - :doc:`interface` gives the counts.
     - ``core_reset``, ``apb_reset_traffic``
   * - R12
     - GO before any staging write drives an unknown index into a macro.
     - minor
     - Staging registers reset with the APB domain.
     - ``apb_reset`` (GO first), four-state simulation after reset (``make x-check``)

Every bench run named in these tables passes on the RTL, and on the synthesized and final
netlists in gate-level simulation, in the whole sign-off run r12.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - IPv6 UDP DNAT, checksum 0x0001, DIP one above the old address in its last word. The update gives 0x0000, which UDP must send as 0xFFFF. Behind 18 or 22 bytes of L2 the deparser could not tell the checksum is UDP.
     - serious
     - A computed UDP checksum of 0x0000 is sent as 0xFFFF. ``out_desc`` has a ``csum_udp`` bit.
     - ``vectors``, ``checksum``
   * - S2
     - FLIP toggles the version. After an APB reset during a FLIP, software can't tell whether it was performed, and repeating it can undo it.
     - serious
     - FLIP sets the version to a given value, so a repeat is harmless.
     - ``flip`` (repeated FLIP)
   * - S3
     - DNAT of IPv4 with options (IHL 6): the TCP checksum at byte 54 is neither updated in place nor adjusted.
     - serious
     - The L4 offset follows IHL. A checksum beyond the head is adjusted through ``out_desc``. IPv6 with extension headers leaves the head unchanged with reason EXT_HEADERS.
     - ``vectors``, ``checksum``
   * - S4
     - Short core reset during the acknowledge. The core captures the still-high request again, BUSY falls, and the next write replaces the data under the waiting slot.
     - serious
     - The write register never changes while a write is pending. A request that fell while pending gets no acknowledge. BUSY includes the core's pending state.
     - ``core_reset``

Not found faulty
----------------

These figures were recomputed and held: macro area of 12,944 um2 and an L near 240 by 240 um at
46%, the ten macros in their regions with pins facing their logic, 900 west, 1,090 south and
133 east-leg pins, S3 near 640 ps, member select always finding a member for a count from 1 to
``MEMBERS`` with a non-zero total, and the longest output of 112 bytes.

Release 2.0 clock structure
---------------------------

The clock change of release 2.0 (:doc:`layout`, "Release 2.0 layout") was reviewed against the
requirements, the specification and the 2.0 plan by working concrete cases through the first 2.0
database, at commit 16d1f63. Each row below is fixed in the layout or its documents and names the run
that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - ``in_desc[299]`` into ``u_ingress_stage.skid_desc[299]`` at SS. The skid gate's copies take their clock about 50 ps early, which is already beyond the 45.45 ps (5% of the period) within which sign-off holds port registers to their clock's mean. 265 of 2,787 port registers lie outside it, up to 54.3 ps.
     - serious
     - The skid registers are listed as registers clocked apart for pin timing, with the reason, in the 2.0 configuration. The timing views carry the offset.
     - sign-off ``clocks`` (run r26)
   * - C2
     - ``u_dip_table.u_dip_bank3.u_macro`` at SS. The SRAMs hang on the nearest net that feeds a clock gate, which with the copies is a leaf, so five SRAMs take the edge after the registers (DIP bank 3 by 52.9 ps) against the specification's lead of about 50 ps. The S3 read path loses 67 ps of setup slack and hold repair pads 33 SRAM inputs.
     - medium
     - Each SRAM is tried on every net from its nearest gate feed up to the root and keeps the one nearest 50 ps ahead of the mean register latency, behind a BUFx4 copy of that net's driver (``flow/sram_clock_2_0.tcl``).
     - SRAM leads of the tree stage and sign-off ``slack`` (run r26)
   * - C3
     - Registers of ``g_stage_gate[5]``'s copy in tile 0_1 lie in another tile, the copies of one tile hang on up to seven leaves, and one copy has three levels below it, where the plan said that every register lies in its copy's tile, that consecutive stages share the path down to the tile's gates and that a copy has one or two levels. r25 gave figures of a build before the frozen pins, and the integration guide gave the 1.1 clock arrivals.
     - low
     - The plan states what the layout does. r26 gives the figures of the final database, and the integration guide its clock arrivals.
     - run r26

Release 2.1 outer traffic class
-------------------------------

The specification change of release 2.1 (:doc:`interface`, "Inner DSCP and ECN byte") was reviewed
against the requirements, the specification and the 2.1 plan by working concrete cases through them:
outer bytes at each L2 length and family, and the outer IPv4 checksum against one computed from
scratch on 300,000 random headers. No byte value or checksum was found wrong. Each row below is
fixed in the documents and names what covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - An inner TCP packet with TOS 0x02 (ECT(0)), type 1, L = 14, to a backend that decapsulates by RFC 2003. A router marks the outer header CE, the backend drops the outer header and the mark is lost, where 2.0's Not-ECT packet would have been dropped and the loss seen. RFC 6040 asks an ingress for a compatibility mode towards such backends, and the block has no setting for it.
     - medium
     - The integration guide says that the copied ECN bits need backends that decapsulate by RFC 6040 (or RFC 3168 in full) and that 2.0 is integrated where others exist. The interface page says the same.
     - :doc:`integration`, 2.1 notes
   * - D2
     - The verification and model guides still describe releases 1.0 and 1.1 alone: no ``+release=2.1``, no ``outer_tos`` run, the model's release list of two.
     - medium
     - Both guides give the 2.1 settings, runs and vector files.
     - 2.1 bench runs (run r29)
   * - D3
     - ``T`` names both the pool's total weight (member select) and the inner DSCP and ECN byte (encapsulation), so ``0x45TT`` can be read with the wrong ``T``.
     - low
     - The byte is named ``tc`` on the interface page.
     - :doc:`interface`
   * - D4
     - "in both releases" on a page that now covers four releases, for the L4 bytes of other protocols and for EXT_HEADERS.
     - low
     - "in every release".
     - :doc:`interface`

Release 3.0 stage budgets
-------------------------

The stage budgets, bounds and margins of the 1.2 GHz grade (:doc:`spec`, "Stage budget" and "Bounds
and margins") were reviewed against the requirements, the specification, the locked limits and the 3.0
constraints, by recomputing every budget and timing the first routed 3.0 layout at SS and FF with its
sign-off parasitics where a case needed a number. The sums were found to add up as written, and
``constraints/func_3_0.sdc`` to set the plan's figures. The rows below are what the sums left out, each
fixed in the documents. 3.0 has no RTL change, so no restructuring was reviewed.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The SRAM lead was counted as exactly +50 ps in the read stages and -50 ps in the address stages, but both clock branches carry the 5% derates. With 227.4 ps of register latency and a macro at 177.4 ps, S3 gains 0.95 x 227.4 - 1.05 x 177.4 = 29.8 ps, and S2 pays 70.3 ps: S3 gets 548 ps, not 568.
     - medium
     - The budgets count a lead L as 1.05 L - 20 ps to the read stage and 0.95 L + 20 ps to the address stage, in both grades.
     - :doc:`spec`; sign-off slack at SS (run r32)
   * - E2
     - One lead of about 50 ps with no tolerance, while the first layout's leads ran from 12 to 80 ps. At the VIP way 0 low macro, clocked 23.2 ps after its capture register, S3 gets 498 ps, and the pool v0 macro's 80 ps lead leaves S4 543 ps.
     - high
     - The leads of each macro group are given as measured after the tree, and each read stage is budgeted at its group's smallest lead and each address stage at the largest (S10 493 ps at the DIP banks' -4.5 ps).
     - :doc:`spec`, :doc:`layout`; sign-off slack at SS (run r32)
   * - E3
     - At FF the lead shrinks to about 0.6 of its SS value, while the macros' 50 ps hold (typical view) does not: a flop beside a macro misses hold by 6 ps with no wire, and a macro input needs about 20 ps of path at FF that the address budget did not hold.
     - medium
     - The clocking section states the FF lead and the path that a macro input needs, taken from the address stage's budget.
     - sign-off hold at FF (run r32), no hold cell at an SRAM input
   * - E4
     - ``out_ready`` was budgeted to a flop (320 ps), but it ends at the egress clock gate enables, which take the edge about 125 ps early and need 51.5 ps of setup: 179.8 ps are left. A 250 ps cone fits the plan and fails by about 80 ps.
     - medium
     - The budget is 180 ps at 833 ps and 255 ps at 909 ps, to the gate enables.
     - :doc:`spec`; sign-off slack of ``out_ready`` (run r32)
   * - E5
     - The SDC derates the macros' delays by 10%, not their setup and hold checks, so the plan's 10% on the typical-only views does not reach the 50 ps setup.
     - low
     - The address budgets count the macro setup as 55 ps. The SDC is unchanged, and sign-off times the checks as the views give them.
     - :doc:`spec`
   * - E6
     - The synthesis margin was cut to 37 ps as a share of the period, while what it covers, the setup that the tree and repair take after placement, is wire and does not scale: 17 to 28 ps on register stages and 23 ps at the ports.
     - low
     - The margin is derived from that measured cost, which 37 ps covers.
     - run r31 (T1 at placement and after the tree)
   * - E7
     - The crossing row's worst was ``scan_in[0]`` to ``u_apb_regs.wr_data[132]/SI``, a scan path under the ``clk`` to ``pclk`` bound with 390 ps, not the 577 ps the plan gave ``scan_in``. The sign-off settings still called the scan ports' 180 ps a fifth of the period.
     - low
     - The plan names that path and its budget and gives the channel's own worst (424.9 ps). The settings' comment says 180 ps.
     - :doc:`spec`, ``signoff/l4lb_rewrite.common.toml``
   * - E8
     - The 150 ps data transition limit was kept as 3% of the period, while the layout guide derives it as a sixth of the period, 139 ps at 833 ps. A 145 ps edge passes the 3.0 SDC and breaks that rule.
     - low
     - The plan states that 3.0 keeps 150 ps and why, and the release's target holds the worst data edge to 145 ps.
     - sign-off electrical check and worst data edge (run r32)
   * - E9
     - Sign-off holds port registers within 5% of the period, 41.65 ps at 833 ps against 45.45 ps, which the plan did not list, and the plan gave the stage 0 advance as 30 ps against the 20 ps of the settings.
     - low
     - The bar and the 3.0 advance are in the plan, with the advance and its spread kept inside the bar.
     - sign-off clocks check (run r32)

Release 3.1 source port
-----------------------

The specification of release 3.1 (:doc:`interface`, "Outer UDP source port", and :doc:`spec`,
"Releases") was reviewed against the requirements by working 96 cases through it with the reference
model: flow hashes 0x0000, 0x0001, 0x03FF, 0x3FFF, 0x4000, 0x8000, 0xC000 and 0xFFFF, both
encapsulations, each L2 length and both inner families. Every case came out as the text says, and only
the high byte of the source port differs from 2.1. The rows below are what the text got wrong or left
open, each fixed in the documents. The RFC 7510 wording of G1 and G2 was taken from memory. Release
4.0 checked it against the texts of RFC 7510 that can be read here: they confirm the title, the date
(April 2015) and that section 3 draws the UDP source port as "Source Port = Entropy", but none shows
that section's wording on the port range. :doc:`interface` now cites only what was confirmed, and no
longer names RFC 7510 for the 14-bit form.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The text said the block follows RFC 7510 and RFC 8086, but its outer header carries the inner packet right after UDP, with no GRE header or MPLS label stack, and it has neither RFC 8086's setting for a fixed source port nor a UDP checksum over IPv6. With ``udp_port`` at 4754 or 6635 a receiver would misparse the packet.
     - medium
     - The range is taken from RFC 8085 section 5.1.1 for UDP tunnels, RFC 8086 section 3.2.1 and RFC 7510 section 3 are named as the same form for their encapsulations, the header is called plain IP-in-UDP with no claim of conformance, and the integration notes warn against those ports.
     - :doc:`interface`, :doc:`integration`
   * - G2
     - RFC 7510 was said to recommend the range, while its section 3 gives the 14-bit form only for an encapsulator that must keep the port in the range.
     - low
     - RFC 7510 is cited as describing the form.
     - :doc:`interface`
   * - G3
     - The 3.1 bench was said to add a ``source_port`` run to the twelve of 2.1, which would be thirteen, and sign-off takes twelve at most.
     - medium
     - ``checksum`` and ``families`` share one run, and the documents say so.
     - ``eco/design_3_1.json``, :doc:`verification`
   * - G4
     - The integration notes still named 3.0 as the 1.2 GHz part and listed six databases.
     - medium
     - They list the 3.1 database and its views, name 3.1 as the 1.2 GHz part, and say that no 1.1 GHz release carries the new port.
     - :doc:`integration`
   * - G5
     - "Releases 2.0 and 2.1 keep the full source port" left 1.0, 1.1 and 3.0 to the reader, and "In release 2.1 the outer header takes the inner byte" read as 2.1 alone on a page for 3.1.
     - low
     - Every release before 3.1 is named as sending ``h``, and the inner byte is taken "from release 2.1".
     - :doc:`spec`, :doc:`interface`
   * - G6
     - "Its bits 7 and 6 are 1 in both" could be read as outer byte 20 in both encapsulations. With ``CONFIG.ipv6_src`` = fd00::1, byte 20 of an IPv6 header must stay 0x00.
     - low
     - The text names the source port's high byte in each encapsulation and keeps byte 20 of an IPv6 header as the address byte.
     - :doc:`spec`; ``source_port`` run (IPv6 heads at each L2 length)
   * - G7
     - "14 bits of entropy" left out where the loss falls: each backend takes a contiguous range of ``h``, so only a backend with more than a quarter of its pool's weight loses bits (a one-member pool goes from 65,536 ports to 16,384).
     - low
     - The interface page states it.
     - :doc:`interface`
   * - G8
     - The IPv6 flow label and the source port now share ``h[13:0]``, so a router hash that folds the two by XOR sees only ``h[15:14]`` from them, as it saw nothing in 3.0.
     - low
     - The integration notes ask for ECMP on the flow label or the ports, not both folded together.
     - :doc:`integration`

Release 4.0 floorplan
---------------------

The release 4.0 plan (:doc:`layout`, "Release 4.0 floorplan", and :doc:`spec`, "Derivative outline
(release 4.0)" and "Release 4.0 budgets") was reviewed before the first layout by working concrete cases
through it from the requirements and the plan alone: macro and pin area against the rectangle, pins per
um on each edge, each stage's longest wire against its budget at SS with the delay of repeated wire
worked from the installed SS Liberty and wire RC, the drop per rail from the bump grid, the clock leads
from the macro clock pins' distances to the root, and hold at FF at the ingress. No case was a blocker.
The plan was changed as the Fix column says before the first layout; the last column names the run or
check that covers each row.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - H1
     - Die 245 x 183.75 um (45,018.75 um2), core 44,097 um2, macros 12,943.6 um2; every macro and its 2 um halo inside the core.
     - none
     - None needed.
     - ``check_floorplan.py`` on the 4.0 placement (r37, r38)
   * - H2
     - The macro origins in the plan lie off the row and M4 track grids, which would put the pools' pins off their tracks.
     - low
     - None in the plan: ``place_macro`` snaps each origin to the grid (the L's banks stand at y 30.528 for 30.5). The gaps are restated from the placed database.
     - ``check_macros.tcl`` listing in the floorplan log; detailed route with no pin-access error
   * - H3
     - 46% utilization holds only under OpenROAD's count, in which macros count: (7,400 + 12,944) / 44,097 = 46.1%. Standard cells alone fill 26.8% of the core outside the macros and halos.
     - none
     - The plan states the count, and ``check_floorplan.py`` uses the same one as for the L.
     - ``check_floorplan.py`` at placement
   * - H4
     - West edge 900 pins, 4.96 a um (a quarter of the M4 tracks); south 4.49 a um on M5; east 2.1 a um.
     - none
     - None needed.
     - ``place_pins`` with every pin placed; the pin check of ``check_floorplan.py``
   * - H5
     - The VIP group closes M1 to M4 beside the 12 um ingress band over 131 um, where about 650 ingress nets leave their registers. About 590 vertical tracks lead south against 650 needed, and the S1 wire from the top of the band is about 160 um, not 90.
     - high
     - The band is 18.54 um: the VIP group and the pools move 6.54 um east and the DIP banks 4.54 um, every channel keeps its width, and the pool-to-bank gap is 4 um. The S1 row is 160 um.
     - r37 congestion map at the west band and the S1 row of the stage table
   * - H6
     - The plan's 0.5 ps a um for a repeated wire at SS is low: a BUFx4 every 40 um takes 47.6 ps (1.19 ps a um, 1.54 in RVT), and the best LVT repeater 0.72 ps a um. At 1.0 ps a um five stages spend 20 to 29% of their budget on wire, not under 15%.
     - high
     - The budgets table uses 1.0 ps a um and says which stages' wires are longer than in the L.
     - r37 stage table at placement
   * - H7
     - Every other longest wire, checked against the macro pin positions, holds (S0, S2 to S5, S8 to S10, the output ports).
     - none
     - None needed.
     - r37 stage table
   * - H8
     - The S12 insertion selects fan out from the header builder to all 1,024 egress bits over 243 um, about 175 um and 525 ps at SS, a row the budgets table lacked.
     - low
     - The row is added; the selects are registered one-hot per 128-bit slice as in every release.
     - S12 in the stage table; the transition checks
   * - H9
     - The clock distances were short: from the macro clock pins the VIP macros lie 33 to 138 um from the root, the pools 94 to 176 and the DIP banks 165 to 243, 14 um farther than in the L. Scaled from 3.0, the DIP leads come to about +38, +25, 0 and -14 ps (down to -30 with a shorter tree), so S10 has 465 to 482 ps and the 50 ps lead is out of reach at banks 2 and 3.
     - high
     - The plan gives the corrected distances, budgets S10 at the far banks' lead and S9 at the near ones', and expects the DIP lead aim to be missed at banks 2 and 3 for this reason.
     - SRAM leads after the tree; S9 and S10 in the stage table and at sign-off
   * - H10
     - With a negative lead the DIP banks' write and enable inputs need hold cells at FF, about 140 to 280.
     - low
     - Counted in the hold-cell budget of 2,000.
     - hold-cell count (``make hold-cells``) and sign-off hold at FF
   * - H11
     - Ingress hold at FF with a 20 ps advance at the S0 gate copies comes to about +6 ps, under the +8 ps aim, by hand.
     - low
     - Kept at 3.0's 20 ps, which held +9.5 ps at FF in 3.0 with the flow's hold repair; the aim is judged on the routed database.
     - sign-off hold at FF; hold cells from input ports
   * - H12
     - The skid gate copies are 50 ps early, beyond the 41.65 ps window for port registers, unless sign-off lists them apart.
     - none
     - ``[[timing.offset]]`` lists the skid registers apart, as in 3.0, whose port skew passed at 28.2 ps.
     - sign-off ``port_skew``
   * - H13
     - 20 VDD and 15 VSS bumps over the rectangle; the VSS pads at x 237.5 reach 0.5 um past the die.
     - none
     - The feed points lie on the straps inside the core (``power_sources.py``).
     - ``signoff/l4lb_rewrite.bumps_4_0.toml``
   * - H14
     - No VSS bump row lies above y 137.5, so the top 46 um are fed from one side, against at most 37.5 um in the L: about 2.3 to 2.7% on that strip by hand, not 1.6 to 1.8%.
     - high
     - The drop is taken from sign-off on the first routed database; above 2.5% the M8 straps over the top strip are doubled.
     - sign-off ``ir`` on the 4.0 database (r38)
   * - H15
     - 245 um is no multiple of the 50 um bump pitch, so if the switch has one bump grid the eight pipelines see it at different offsets, some with 16 VDD or 12 VSS bumps.
     - medium
     - None in the layout: as for the L, each stage's bumps are taken on its own grid from its corner. The other offsets are not analysed and stay an open point for integration.
     - open point in :doc:`results` and :doc:`integration`
   * - H16
     - The installed wire RC gives M8 and M9 no resistance, which could leave the mesh out of the drop.
     - none
     - Sign-off's drop analysis takes its own resistance for M8 and M9, as for 3.1.
     - sign-off ``ir`` log
   * - H17
     - A chain stitched by location that ends in the west band reaches ``scan_out`` on the east edge over about 335 um, against 526 ps.
     - low
     - Judged on the functional setup of the scan ports at sign-off.
     - sign-off setup on ``scan_out``
   * - H18
     - The plan placed no ``out_ready`` pin; at an end of the south edge its wire to the egress gates would miss the 180 ps.
     - medium
     - ``out_ready`` and ``out_valid`` stand within 8 um of the south edge's middle, ``in_valid`` and ``in_ready`` within 12 um of the west edge's (``flow/pins.tcl``).
     - sign-off setup on ``out_ready``
   * - H19
     - The table-write path from the east edge to the VIP way 0 write pins is about 215 um, inside the 833 ps crossing bound.
     - none
     - None needed.
     - crossing class in the stage table
   * - H20
     - The pool-to-bank gap faces two macro backs over 29 um only; no planned net needs it.
     - none
     - None needed; the soft blockage stays.
     - placement density map
   * - H21
     - 512 pool read pins enter the member-select channel on consecutive M4 tracks, and under the DIP row about 1,150 horizontal tracks meet up to 1,760 crossings if the head crosses in several stages.
     - low
     - Judged at global route by region, held to the plan's gate of 15 edges over capacity.
     - r37 global-route overflow and congestion map

The layout then departed from the reviewed plan where global routing showed it wrong: with the pools facing
west and the DIP row low, 45 gcell edges were over capacity in two clusters (H21 had expected both), so
the pools face east and the DIP row stands at the north edge (:doc:`layout`, "Release 4.0 layout", run
r37). The drop came to 1.30% and 1.46% (H14), and the DIP banks' leads to +6 to -45 ps (H9, r38).

Release 3.2 table-write mend
----------------------------

The table-write mend of release 3.2 (:doc:`spec`, "Table writes", and :doc:`interface`, "Table writes",
"Resets" and "Requests that meet") changes the handshake between the clock domains and which slot performs a
write. It was reviewed against the requirements, the specification and the patched RTL by working cases through
both clock domains cycle by cycle, and by short simulations of the three changed modules with every crossing wire
delayed by 0 to 833 ps: a sweep of core resets against BUSY's fall, a sweep of reset phases for BUSY after a core
reset, and 16 seeds of 1,500 random writes with random stalls, core and APB resets. They found no write lost,
torn, performed out of GO order or before its GO, and no BUSY held at 1, but for the window stated below. The
first two rows are the faults that the mend removes.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - Core reset of 3 ``clk`` cycles whose pin falls 23.6 ns after a VIP write's GO, after the APB side has synchronized the acknowledge: the request still ends on that acknowledge, the core drops the request that it captures again after the reset, and BUSY falls with the VIP entry invalid. A CONFIG write is lost the same way.
     - high
     - BUSY falls as soon as the acknowledge is seen, with the request, and a GO that meets the old acknowledge waits for it to clear. The core's busy level is low in ACK.
     - ``write_reset``, which fails on the 3.1 RTL
   * - M2
     - ``out_ready`` high at one edge in 50: a VIP write's empty slot is still near the front of the pipeline when a DIP write is committed, reaches S8 first and performs the DIP write ahead of a head accepted 384 cycles before its GO.
     - high
     - Only the slot made for the open write carries the live marker, which clears once the write is performed.
     - ``write_order`` and ``write_hitless``, which fail on the 3.1 RTL
   * - M3
     - Core reset whose pin falls 24.0 ns before BUSY's first 0, with the ``rst_n`` wire and the acknowledge's wire each at their 833 ps bound: the write is lost, while the window first stated (two ``pclk`` and three ``clk`` periods, 22.5 ns) called it safe.
     - medium
     - The window is stated as two ``pclk`` periods and five ``clk`` periods (24.2 ns).
     - the review's reset sweep; ``write_reset`` accepts either outcome inside 30 ns
   * - M4
     - Core reset with no write open and a ``core_busy`` wire of 400 to 833 ps, or a metastable first flop: BUSY first reads 0 at the fourth ``pclk`` edge after ``clk`` edge ``r + 4`` for some phases, where the third was stated.
     - medium
     - The figure is stated as the fourth edge, with 0 possible at the third.
     - the review's phase sweep
   * - M5
     - The specification named S10 as the configuration's write stage, while the slot performs it in S9, from which the head reads the configuration into the S10 registers.
     - low
     - Corrected to S9.
     - none needed
   * - M6
     - A minimum core reset between the two samples of the acknowledge makes the core redo a VIP or FLIP write in 12 ``clk`` cycles (9.996 ns), which can end a GO that lands at BUSY's fall. That GO can only carry the same staging, because an APB transfer takes two ``pclk`` cycles.
     - none
     - None needed. The safety rests on the two-cycle APB transfer and on the 10 ns ``pclk`` of the specification, which the three-cycle capture check also needs.
     - reasoning only; no test
   * - M7
     - Sign-off coverage of the first 3.2 bench: no run sends a GO while the previous acknowledge is still seen, so the path in which that GO waits (``go_waiting``) was never taken. Only a GO in the first access after BUSY's first 0 reaches it, and it can only repeat the staged write.
     - low
     - A case of ``write_reset`` repeats a VIP write that way, with a core reset between the two GOs so that only the repeated write can make the probe head hit.
     - ``write_reset``; sign-off coverage reaches the path
