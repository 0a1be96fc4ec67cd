Results by database
===================

This page gives every target and result of the three databases of releases 1.0 and 1.1 and of the
2.0, 3.0, 2.1, 3.1, 3.2 and 4.1 databases, the status of each release and its open points, and what each
release holds. The README gives the main figures of 3.2 and 4.1, the databases with the table-write mend.
The frozen database is the design as signed off on the installed kit. The ECO database is the same
layout after the late kit update, which bans the inverters and buffers below x2 and the SLVT scan flops and raises the M1 to M4 wire
capacitance by 12%, applied by a scripted ECO. Those two are release 1.0. The 1.1 database is the
ECO database with one functional change, the ICMPv6 checksum update after an IPv6 DNAT, applied
by a functional ECO. ``doc/integration.rst`` says which to integrate and how.

The frozen and ECO figures are those of the release run r21 at commit c7af852, which rebuilt the
databases of run r15 (commit ecf8624) and run r18 (commit 2392a9a) byte for byte. The 1.1 figures
are those of run r22 at commit e63584f, which its release run r23 at commit aa04480 rebuilt byte
for byte.

.. list-table:: Targets and results by database
   :header-rows: 1

   * - Target
     - Limit
     - Frozen database
     - ECO database
     - 1.1 database
   * - Setup, ``clk`` at 909 ps, SS with 5% OCV
     - slack at least 0
     - +40.9 ps (TT +151.3, FF +210.7)
     - +40.6 ps (TT +151.7, FF +210.1)
     - +39.4 ps (TT +151.2, FF +208.7)
   * - Hold, every corner
     - slack at least 0
     - +8.5 ps at FF, +21.2 ps at SS
     - +4.5 ps at FF, +18.3 ps at SS
     - +5.1 ps at FF, +18.4 ps at SS
   * - Scan shift at 10 ns
     - slack at least 0
     - setup +4.86 ns, hold +8.5 ps at FF
     - setup +4.85 ns, hold +4.5 ps at FF
     - setup +4.85 ns, hold +5.1 ps at FF
   * - Transitions
     - 150 ps on data, 80 ps on clocks
     - 105 ps on data at SS, 40 ps at the registers' clocks at TT
     - 145 ps on data at SS, 41 ps at the registers' clocks at TT
     - 145 ps on data at SS, 41 ps at the registers' clocks at TT
   * - Latency
     - at most 13 cycles
     - 12 cycles in every bench run
     - 12 cycles in every bench run
     - 12 cycles in every bench run
   * - Throughput
     - 1,000 heads per 1,000 cycles not taken by table writes
     - 1,000
     - 1,000
     - 1,000
   * - SLVT share of instances
     - at most 35%
     - 1.6% of 70,938
     - 1.8% of 64,372
     - 1.9% of 64,654
   * - Scan chains
     - 24, lengths within one
     - 24 chains of 581 and 582 flops, one lockup latch
     - the same
     - the same
   * - Utilization over the L at placement
     - 46%
     - 48.2% of 44,228 um2
     - placement kept
     - placement kept
   * - Outline
     - at most 60,025 um2, the L's bounding box
     - 60,025 um2
     - 60,025 um2
     - 60,025 um2
   * - Static IR drop
     - at most 3% per rail
     - 1.37% (9.6 mV) on the worst rail
     - 1.38% (9.6 mV) on the worst rail
     - 1.38% (9.6 mV) on the worst rail
   * - Routing layers
     - signals on M1 to M7, M8 and M9 for supply
     - M2 to M7, no router violation
     - M2 to M7, no router violation
     - M2 to M7, no router violation
   * - DRC
     - no class beyond a stock block's
     - none in the 125 of 625 windows that a sign-off run draws
     - none in that draw and in three more (``runs/r19_release.rst``)
     - none in the 125 of 625 windows that a sign-off run draws
   * - Size
     - about 50,000 placed instances, ceiling 100,000 cells
     - 42,351 synthesized cells, 62,627 placed cells and 8,301 taps
     - 56,061 placed cells and 8,301 taps
     - 41,606 synthesized cells in the 1.1 netlist, 56,343 placed cells and 8,301 taps
   * - Banned cells of the kit update
     - none left
     - 14,236 INVx1
     - none
     - none
   * - Instances unmoved by the ECO
     - at least 95%
     -
     - 95.5% by the goal's count: 3,193 of 70,938 moved
     - 3 of the ECO database's 64,372 moved (goal at most 643, 1%)
   * - Coverage
     - 90% of lines and branches
     - 99.2% of lines, 98.3% of branches
     - the same RTL and bench
     - 99.2% of lines, 98.3% of branches of the 1.1 RTL
   * - Mutants
     - 26 of 30 and 14 of 20 caught
     - 29 of 30 and 20 of 20
     - the same RTL and bench
     - 29 of 30 and 20 of 20
   * - Clock tree
     - none
     - skew 16.2 ps, mean latency 280 ps at SS
     - skew 15.9 ps, mean latency 281 ps at SS
     - skew 15.7 ps, mean latency 281 ps at SS
   * - Power on the workload, TT
     - none
     - 99.2 mW, of which 57.1 mW in the macros
     - 99.1 mW, of which 57.1 mW in the macros
     - 99.2 mW, of which 57.1 mW in the macros

Every figure is sign-off's except the SLVT share, the scan chains and the utilization, which the
project's own scripts measure. Figures that involve the SRAM macros (their timing, power and so
the drop) rest on their typical-only Liberty views with a 10% derate and on the specification's
macro power, and are estimates. The routing limit is the specification's. The layout keeps
signals off M1 and routes them on M2 to M7, as ``doc/layout.rst`` describes.

Release 2.0
-----------

The 2.0 database is a new layout of the 1.1 function on the updated kit. Its figures are those of
run r26 (commit ab44eb6), which the release runs r27 (commit ae7e3c1) and r30 (commit fa41039) rebuilt
byte for byte. The hold cells are counted by the project's ``hold_cells.py``.

.. list-table:: Targets and results of the 2.0 database
   :header-rows: 1

   * - Target
     - Limit
     - 2.0 database (r26)
   * - Setup, ``clk`` at 909 ps, SS with 5% OCV
     - slack at least 0
     - +78.0 ps (TT +189.2, FF +242.0)
   * - Hold, every corner
     - slack at least 0
     - +9.1 ps at FF, +13.0 ps at SS
   * - Scan shift at 10 ns
     - slack at least 0
     - setup +4.84 ns, hold +9.1 ps at FF
   * - Transitions
     - 150 ps on data, 80 ps on clocks
     - 115 ps on data at SS, 44 ps at clock pins at TT
   * - Latency and throughput
     - at most 13 cycles, 1,000 heads per 1,000 cycles
     - 12 cycles in every bench run, 1,000
   * - SLVT share of instances
     - at most 35%
     - 0.8% of 61,273
   * - Scan chains
     - 24, lengths within one
     - 24 of 581 and 582 flops, one lockup latch
   * - Utilization over the L
     - 46% at placement
     - 49.6% of 44,228 um2 after routing
   * - Outline and pins
     - 60,025 um2
     - 60,025 um2, ports and pins of 1.1
   * - Static IR drop
     - at most 3% per rail
     - 1.27% (8.9 mV) on the worst rail
   * - Routing and DRC
     - signals on M1 to M7, no class beyond a stock block's
     - M2 to M7, no router violation, none in 125 of 625 windows
   * - Size
     - about 50,000 placed instances, ceiling 100,000 cells
     - 40,398 synthesized cells, 52,962 placed cells and 8,301 taps
   * - Hold cells, routed
     - at most 2,000
     - 1,942, 152 um2
   * - Cell area and power on the workload, TT
     - at most 8,931.5 um2, below 100.5 mW
     - 8,756.3 um2, 96.6 mW of which 57.1 mW in the macros
   * - Coverage and mutants
     - 90% of lines and branches, 26 of 30 and 14 of 20
     - 99.2% of lines, 98.3% of branches, 29 of 30 and 20 of 20
   * - Clock tree
     - none
     - mean latency 237 ps at SS, skew 75.5 ps with the early ingress registers

Release 3.0
-----------

The 3.0 database is a new layout of the 2.1 function at 833 ps on the updated kit. Its figures are
those of run r32 (commit da3d288, signed off at commit a47d7fc), which the release run r33 (commit
bccaab9) rebuilt byte for byte. Release 3.1 replaces it as the 1.2 GHz part and keeps every figure
below but the function of the outer UDP source port.

.. list-table:: Targets and results of the 3.0 database
   :header-rows: 1

   * - Target
     - Limit
     - 3.0 database (r32)
   * - Setup, ``clk`` at 833 ps, SS with 5% OCV
     - slack at least 0 (+16.7 ps, aim +25 ps)
     - +56.0 ps (TT +153.3, FF +194.6)
   * - Hold, every corner
     - slack at least 0 (+5 ps at FF, aim +9 ps)
     - +9.5 ps at FF, +20.6 ps at SS
   * - Scan shift at 10 ns
     - slack at least 0
     - setup +4.79 ns, hold +9.5 ps at FF
   * - Transitions
     - 150 ps on data (145 ps, aim 135 ps), 80 ps on clocks
     - 113 ps on data at SS, 39 ps at clock pins at TT
   * - Latency and throughput
     - at most 13 cycles, 1,000 heads per 1,000 cycles
     - 12 cycles in every bench run, 1,000
   * - SLVT share of instances
     - at most 35%
     - 1.1% of 61,579
   * - Scan chains
     - 24, lengths within one
     - 24 of 581 and 582 flops, one lockup latch
   * - Utilization over the L
     - 46% at placement
     - 49.8% of 44,228 um2 after routing
   * - Outline and pins
     - 60,025 um2
     - 60,025 um2, ports and pins of 2.1
   * - Static IR drop
     - at most 3% per rail
     - 1.56% (10.9 mV) on the worst rail
   * - Routing and DRC
     - signals on M1 to M7, no class beyond a stock block's
     - M2 to M7, no router violation, none in 125 of 625 windows
   * - Size
     - about 50,000 placed instances, ceiling 100,000 cells
     - 40,629 synthesized cells, 53,268 placed cells and 8,301 taps
   * - Hold cells, routed
     - at most 2,000
     - 1,930, 156 um2
   * - Cell area and power on the workload, TT
     - at most 9,250 um2 and 110 mW
     - 8,818.0 um2, 103.7 mW of which 59.8 mW in the macros
   * - Coverage and mutants
     - 90% of lines and branches, 26 of 30 and 14 of 20
     - 99.2% of lines, 98.4% of branches, 29 of 30 and 20 of 20
   * - Clock tree
     - none
     - mean latency 233 ps at SS, skew 72.7 ps with the early ingress registers

Releases 3.1 and 2.1
--------------------

The 3.1 and 2.1 databases are the parts to integrate for the 1.2 GHz and the 1.1 GHz grade. The
3.1 figures are those of run r35 (signed off at commit 4fd08e3), which the release run r36 at
commit b02871f rebuilt byte for byte. The 2.1 figures are those of run r29 (commit 4eb8d48), which
the release run r30 at commit fa41039 rebuilt byte for byte. Every figure is sign-off's except the
SLVT share, the scan chains, the utilization and the hold cells, which the project's own scripts
measure.

.. list-table:: Targets and results of the 3.1 and 2.1 databases
   :header-rows: 1

   * - Target
     - Limit
     - 3.1 database (r35), 1.2 GHz
     - 2.1 database (r29), 1.1 GHz
   * - Setup at SS, 5% OCV
     - slack at least 0 (3.1: +16.7 ps, aim within 5 ps of 3.0's +56.0)
     - +56.0 ps at 833 ps (TT +153.3, FF +194.6)
     - +44.2 ps at 909 ps (TT +188.5, FF +241.5)
   * - Hold, every corner
     - slack at least 0 (3.1: +5 ps at FF, aim +9.5 ps)
     - +9.5 ps at FF, +20.6 ps at SS
     - +9.1 ps at FF, +13.2 ps at SS
   * - Scan shift at 10 ns
     - slack at least 0
     - setup +4.79 ns, hold +9.5 ps at FF
     - setup +4.84 ns, hold +9.1 ps at FF
   * - Transitions
     - 150 ps on data, 80 ps on clocks (3.1: data 145 ps)
     - 113 ps on data at SS, 39 ps at clock pins at TT
     - 131 ps on data at SS, 44 ps at clock pins at TT
   * - Latency
     - at most 13 cycles
     - 12 cycles in every bench run
     - 12 cycles in every bench run
   * - Throughput
     - 1,000 heads per 1,000 cycles not taken by table writes
     - 1,000
     - 1,000
   * - SLVT share
     - at most 35% of instances
     - 1.1% of 61,579
     - 0.8% of 61,491
   * - Scan chains
     - 24, lengths within one
     - 24 of 581 and 582 flops, one lockup latch
     - 24 of 581 and 582 flops, one lockup latch
   * - Utilization
     - 46% over the L at placement
     - 49.8% of 44,228 um2 after routing
     - 49.7% of 44,228 um2 after routing
   * - Outline
     - the L's bounding box, 60,025 um2
     - 60,025 um2, ports and pins of 3.0
     - 60,025 um2, ports and pins of 2.0
   * - Static IR drop
     - at most 3% per rail
     - 1.56% (10.9 mV) on the worst rail
     - 1.27% (8.9 mV) on the worst rail
   * - Routing layers
     - signals on M1 to M7, M8 and M9 for supply
     - M2 to M7, no router violation
     - M2 to M7, no router violation
   * - DRC
     - no class beyond a stock block's
     - none in 125 of 625 windows, and no new marker of the flow's deck around the patch
     - none in 125 of 625 windows
   * - Size
     - about 50,000 placed instances, ceiling 100,000 cells
     - 40,630 synthesized cells, 53,268 placed cells and 8,301 taps
     - 41,311 synthesized cells, 53,180 placed cells and 8,301 taps
   * - Banned cells
     - none of the kit update's left
     - none
     - none
   * - Change against the start database
     - 3.1: metal only, at most 50 nets rerouted. 2.1: at most 612 cells moved.
     - no cell added, removed, moved or resized, 5 nets rerouted, masks V1 to M4 alone
     - 4 cells moved (at most 612)
   * - Hold cells, routed
     - at most 2,000
     - 1,930 (3.0's), 156 um2
     - 1,942, 152 um2
   * - Cell area
     - 3.1: at most 8,818.5 um2. 2.1: at most 8,931.5 um2.
     - 8,818.0 um2
     - 8,777.1 um2
   * - Power on the workload, TT
     - 3.1: at most 110 mW. 2.1: below 100.5 mW.
     - 103.7 mW, of which 59.8 mW in the macros
     - 97.0 mW, of which 57.1 mW in the macros
   * - Coverage
     - 90% of lines and branches
     - 99.2% of lines, 98.4% of branches
     - 99.2% of lines, 98.4% of branches
   * - Mutants
     - 26 of 30 and 14 of 20 caught
     - 29 of 30 and 20 of 20
     - 29 of 30 and 20 of 20
   * - Clock tree
     - none
     - 3.0's, mean latency 233 ps at SS, skew 72.7 ps with the early ingress registers
     - that of 2.0, mean latency 238 ps at SS, skew 76.2 ps

Releases 3.2 and 4.1
--------------------

The 3.2 and 4.1 databases are the 3.1 function with the table-write mend, laid out anew in the L with the
3.0 settings (hold repair after the tree only past 10 ps short) and in the rectangle with the 4.0 settings
and pins. Their figures are those of run r40 (``runs/r40_release_3_2_4_1.rst``), signed off at commit
2883775. They replace 3.1 and 4.0.

.. list-table:: Targets and results of the 3.2 and 4.1 databases
   :header-rows: 1

   * - Target
     - Limit
     - 3.2 database (r40)
     - 4.1 database (r40)
   * - Setup, ``clk`` at 833 ps, SS with 5% OCV
     - slack at least 0
     - +50.5 ps (TT +152.9, FF +192.0)
     - +53.9 ps (TT +148.3, FF +191.8)
   * - Hold, every corner
     - slack at least 0
     - +9.2 ps at FF, +10.9 ps at SS
     - +7.7 ps at FF, +13.1 ps at SS
   * - Scan shift at 10 ns
     - slack at least 0
     - setup +4.75 ns, hold +9.2 ps at FF
     - setup +4.75 ns, hold +7.7 ps at FF
   * - Transitions
     - 150 ps on data, 80 ps on clocks
     - 116 ps on data at SS, 41 ps at clock pins
     - 110 ps on data at SS, 41 ps at clock pins
   * - Latency and throughput
     - at most 13 cycles, 1,000 heads per 1,000 cycles
     - 12 cycles in every bench run, 1,000
     - 12 cycles in every bench run, 1,000
   * - SLVT share of instances
     - at most 35%
     - 3.1% of 61,935
     - 0.8% of 60,987
   * - Scan chains
     - 24, lengths within one
     - 24 of 582 and 583 flops
     - 24 of 582 and 583 flops
   * - Utilization
     - 46% at placement
     - 48.9% of the L's 44,228 um2 at placement
     - 49.0% of the core's 44,097 um2 at placement
   * - Outline, ports and pins
     - 60,025 um2 (L), 45,020 um2 (rectangle)
     - 60,025 um2, ports, pins and order of 3.0 and 3.1
     - 45,018.75 um2, ports, pins and order of 4.0
   * - Static IR drop
     - at most 3% per rail
     - 1.31% (VDD), 1.63% (11.4 mV, VSS)
     - 1.40% (VDD), 1.51% (10.6 mV, VSS)
   * - Routing and DRC
     - signals on M1 to M7, no class beyond a stock block's
     - M2 to M7, no router violation, none in the windows drawn
     - M2 to M7, no router violation, none in the windows drawn
   * - Size
     - about 50,000 placed instances, ceiling 100,000 cells
     - 40,731 synthesized cells, 53,624 placed cells
     - 40,731 synthesized cells, 53,064 placed cells
   * - Hold cells, routed
     - at most 2,000
     - 1,822, 149 um2
     - 1,528, 116 um2
   * - Cell area and power on the workload, TT
     - at most 9,250 um2 and 110 mW
     - 8,874.8 um2, 104.5 mW
     - 8,792.0 um2, 103.6 mW
   * - Coverage and mutants
     - 90% of lines and branches, 26 of 30 and 14 of 20
     - 99.6% of lines, 98.9% of branches, 29 of 30 and 19 of 20 (r41)
     - the same RTL, bench and draw
   * - Clock tree
     - none
     - mean latency 229.2 ps at SS (views), skew 68.6 ps
     - mean latency 216.9 ps at SS (views), skew 55.7 ps

Status
------

Releases 3.2 and 4.1 are the databases to integrate at 1.2 GHz: 3.1 and 4.0 with the table-write mend,
laid out anew in the L and the rectangle (``runs/r40_release_3_2_4_1.rst``). Both ended SIGNOFF PASS in run
r40 at commit 2883775, with the table-write tests passing on the 3.2 RTL and failing on the 3.1 RTL at both
pool sizes. The release run r41 at commit 0e6a624 rebuilt both, and the 3.0 and 4.0 layouts that they are
held to, byte for byte from an empty build folder beside the locked copy, ran the table-write tests again and
ended SIGNOFF PASS under the release bars for both, with lock and record passed and the project's own
scripts and the view checks passed (``runs/r41_release_3_2_4_1.rst``). Every database of releases 1.0 to 4.0 carries the two faults that the mend removes
(``doc/design_review.rst``, M1 and M2), and none of the 1.1 GHz grade has been rebuilt with it.
``make signoff`` rebuilds and signs off all ten databases that went to integration, from the frozen database to
3.2 and 4.1, with the ECOs between them. The release run r42 at commit 0ba5abd did so from an empty build
folder beside the locked copy: every database came out byte for byte as ``runs/manifest.tsv`` holds it, the
ten view sets passed their checks, and the ten sign-off runs ended SIGNOFF PASS under the release bars, with
lock and record passed, and the project's own scripts, the 3.1 checks of the patch, the 4.0 checks and the
table-write tests passed, in 219 minutes (``runs/r42_signoff_all.rst``).

Releases 1.0, 1.1, 2.0 and 2.1 are signed off at 1.1 GHz, and releases 3.0 and 3.1 at 1.2 GHz.
Release 3.1 replaces 3.0. It puts the outer UDP source port of both encapsulations in the dynamic
range, ``0xC000 | (h & 0x3FFF)``, and it was made as the block's first metal-only ECO, on the 3.0
database's spare cells and masks V1 to M4 alone. Its database ended SIGNOFF PASS in run r35
(``runs/r35_release_3_1.rst``) with every 3.0 figure kept: setup +56.0 ps at SS at 833 ps, hold
+9.5 ps at FF, 1,930 hold cells, no cell added, removed, moved or resized, 5 nets rerouted, and the
cells, places, clock tree, pins and every layer from V4 up held to 3.0 by sign-off's frozen check.

The release run r39 rebuilt all eight databases from an empty build folder at commit 5d1996b, beside the
locked copy, held each to the manifest byte for byte, and ended SIGNOFF PASS under the release bars for
each, with lock and record passed and the project's own scripts, the view checks, the 3.1 checks of the
patch and the 4.0 checks passed, in 135 minutes (``runs/r39_release_4_0.rst``).

The release run r36 rebuilt all seven databases from an empty build folder at commit b02871f,
beside the locked copy, and held each to the committed manifest byte for byte. It ended SIGNOFF
PASS under the release bars for each, with lock and record passed, and the project's own scripts,
the view checks and the 3.1 checks of the patch passed (``runs/r36_release_3_1.rst``).

For the 1.2 GHz grade integrate the 3.1 database. For the 1.1 GHz grade integrate the 2.1 database
where every backend decapsulates by RFC 6040, and the 2.0 database otherwise. Both send the full
16-bit source port. ``doc/integration.rst`` lists the views, how to integrate them and what each
release changes.

Release 4.0 puts the 3.1 function into the derivative switch's rectangle of 245 by 183.75 um at
1.2 GHz, a new layout with its own floorplan, pins, supply feed and clock tree (``doc/layout.rst``,
"Release 4.0 floorplan" and "Release 4.0 layout"). Its database ended SIGNOFF PASS in run r38
(``runs/r38_release_4_0.rst``): setup +43.4 ps at SS, hold +9.0 ps at FF (+12.5 ps at SS), worst data
transition 101.5 ps at SS, drop 1.30% and 1.46%, 8,782.9 um2 of cells, 103.4 mW, 1,498 hold cells,
SLVT 1.2% of 60,869 instances, utilization 49.0% of the rectangle's core at placement, the 3.1 ports
kept, and the bench's 12 cycles and 1,000 heads a kilocycle. The derivative switch takes the 4.0
database; the L's switch keeps 3.1 at 1.2 GHz and 2.1 or 2.0 at 1.1 GHz. Run r37 gives the trials: four
floorplans at global route, of which only the pools facing east and the DIP row at the north edge went
under 3.0's 15 gcell edges over capacity, and the hold repair, which with 3.0's margin left 2,306 hold
cells, over the limit of 2,000.

The 3.1 patch
-------------

The 3.1 change holds bits 7 and 6 of outer bytes 20 (IPv4) and 40 (IPv6) at 1. In the 3.0 netlist
byte 20 comes from an AO32 gate whose two flow hash inputs, held at 1, give the 3.1 function, and
byte 40 comes straight from the hash, so the patch needs a constant and no logic. Three spare
inverters, whose inputs were already tied low, drive nine pins (``runs/r34_patch_3_1.rst``). The
stubs that led to those pins are cut below M4, with what lies above left hanging from its net, and
the new nets are routed on M2 and M3 with every other net's wiring kept. Routed up to M4, one new
net broke a parallel-run rule of the flow's deck that the router is not given. The sampled sign-off
DRC did not see it, the project's run of the deck around the patch did, and on M2 and M3 the patch
adds no marker.

Release 3.0 is the 2.1 function laid out anew at 833 ps (``runs/r31_trials_3_0.rst``,
``runs/r32_release_3_0.rst``). Release 2.1 copies the inner packet's DSCP and ECN byte into the
outer header, by an all-layer ECO on the 2.0 database, since no form of it closed on the spare
cells (``runs/r28_spare_patch_2_1.rst``, ``runs/r29_release_2_1.rst``).

Open points
-----------

* The databases of releases 1.0 to 4.0 carry both table-write faults: a core reset whose pin falls late in
  a write's handshake, up to BUSY's fall, loses a VIP or CONFIG write, and under slow egress an earlier
  write's empty slot performs the next write at that write's stage, ahead of heads accepted before its
  GO. The 1.1 GHz grade (2.0 and 2.1) has no mended database.
* In 3.2 and 4.1 a core reset whose pin falls within two ``pclk`` and five ``clk`` periods before BUSY
  first reads 0 may leave the write in effect or not, as :doc:`interface` states. The mend rests on the
  two-cycle APB transfer and the 10 ns ``pclk`` (``doc/design_review.rst``, M6).
* Global route left 44 gcell edges over capacity in 3.2, against 15 in 3.0, which detailed routing
  cleared with no violation; the congestion map was not studied (r40).
* ``write_hitless`` fails on the 3.1 RTL by heads accepted before the FLIP taking the new pool. The
  other failing case of the same fault, a head from before the FLIP taking the rewritten pool, did not
  arise in the rounds tried.
* Release 4.0's setup at SS is +43.4 ps, 12.6 ps under 3.1's +56.0 ps: the routed ECO now pads most of
  the hold, and the first 4.0 database, with 3.0's hold margin and 2,306 hold cells, read +57.1 ps (r38).
* Release 4.0's DIP banks take the clock 6.4 ps ahead of (bank 0) and 14.2 to 45.0 ps after (banks 1 to 3)
  the registers' mean at SS, not 50 ps ahead: at the north-east corner no net of the tree comes earlier.
  S10 keeps 39.8 ps after the tree (r38).
* Release 4.0's width of 245 um is no multiple of the
  50 um bump pitch, so if the switch has one bump grid the eight pipelines see it at different
  offsets, some with 16 VDD or 12 VSS bumps. Each stage's bumps are taken on its own grid from its
  corner, as for the L, and the other offsets are not analysed (``doc/design_review.rst``, H15).
* The 3.1 patch used three spare inverters and no spare logic gate, so the 3.0 spares' reach for a
  change of 250 to 400 gates is still planned, not measured.
* Hash bit 15's net keeps a piece on M4 to M6 that led to a register's old input and now leads
  nowhere, since cutting it would have changed V4 to M6. It adds a little capacitance to that net.
* Sign-off's frozen check counts a V1 via on M1 too, so ``[frozen] layers`` names V4 to M9 and not
  M1, although the M1 mask does not differ (``make gds-layers-3-1``).
* The outer header is plain IP-in-UDP and claims conformance to neither RFC 8086 nor RFC 7510. The
  block has no setting for a fixed source port, which RFC 8086 asks of a GRE-in-UDP encapsulator.
  The RFC 7510 wording was first cited from memory of its section 3. Its readable texts confirm
  only that section 3 carries the entropy in the UDP source port, so ``doc/interface.rst`` cites
  that alone and not the section's wording on the port range.
* DIP banks 2 and 3 of the 3.0 and 3.1 databases take the clock about at the registers' mean latency
  (0.9 ps ahead and 4.5 ps after, by the estimate after the tree) instead of about 50 ps ahead, since
  no net of the tree reaches the far end of the die earlier. S10 keeps its setup slack.
* The 3.0 and 3.1 databases' 1,930 hold cells are 70 below their limit of 2,000, and the count moved
  by up to 140 cells between 3.0 trials that changed the early clocks by a few picoseconds.
* The metal-only change of release 2.1 was not achieved. Its spare cells carry no change, and the
  masks of 2.1 differ from 2.0's from the active layer to M7.
* Setup at SS fell from +78.0 ps in 2.0 to +44.2 ps in 2.1, on the outer IPv4 checksum's new
  cones, within the 1.1 release's +39.4 ps.
* The ECN bits are copied by the normal mode of RFC 6040. The block has no setting for the
  compatibility mode that RFC 6040 asks of an ingress towards backends that do not pass ECN on.
* One mutant survives in each release's bench. It holds ``s1_lookup`` at 1 in the term of the
  way 1 valid bit and acts through a VIP word that was not read, so only four-state simulation
  sees it. No mutant of the draws on 3.1 fell in the source port logic, which the ``source_port``
  run's failure on the 2.1 RTL covers instead.
* The 1.1 patch copies 62 nets, and the 2.1 patch 12, that the database may already carry. They
  depend on more than 20 registers and ports, and the exact comparison is not run on them.
* The worst data edge of the ECO and 1.1 databases at SS is 145 ps against the 150 ps limit, and
  their hold slack at FF is +4.5 and +5.1 ps, against +8.5 ps in the frozen database. The 2.0,
  2.1, 3.0 and 3.1 databases have 115, 131, 113 and 113 ps and +9.1 to +9.5 ps.
* The 2.0 and 2.1 databases' 1,942 hold cells are 58 below their limit of 2,000.
* The placed 2.0 and 3.0 and patched 2.1 and 3.1 netlists, whose registers hang on copies of their
  clock gates, are proved equal to their synthesized netlists with the registers free, not register
  by register. Sign-off's ``equiv`` proves each final netlist register by register.
* DRC is checked in the 125 of 625 windows that each sign-off run draws, not over the whole block
  (on 3.0 in a second draw too, which may overlap the first). Around the 3.1 patch the flow's deck
  runs on three windows and is compared with 3.0's markers there.
* Figures that involve the SRAM macros (timing, power and so the drop) are estimates. They rest
  on typical-only Liberty views with a 10% derate and on the specification's macro power.
* Release 1.0 does not update the ICMPv6 checksum after an IPv6 DNAT. Release 1.1 does. Releases
  up to 2.0 send outer traffic class 0, and releases up to 3.0 send the full flow hash as the outer
  UDP source port.

Sign-off runs
-------------

The release run r21 (``make signoff SIGNOFF_FLAGS=--release`` at commit c7af852, from an empty
build folder) ended SIGNOFF PASS for the frozen database with 29 checks passed and for the ECO
database with 30, lock and record included in each. The project's own scripts passed on both
final netlists and DEFs: the floorplan and scan check, the scan shift through all 24 chains, the
four-state check after each reset and the Vt share. Both view sets were written and passed their
check (``runs/r21_release.rst``). The commits after c7af852 change nothing that the 1.0
databases are built from. They touch the 1.1 ECO's stage and scripts, the 1.1 macros of
``tools/tools.mk`` and the documents.

The 1.1 database was then made again with hold repaired 5 ps and transitions 3% inside their
limits (run r22), so that it keeps at least the ECO database's hold and transition margins at
every corner. Its release run r23 (commit aa04480, from an empty build folder) rebuilt it with
everything it rests on, wrote and checked its views, and ended SIGNOFF PASS with the release bars
and with the project's scripts passing on it (``runs/r23_release.rst``). Its checks include the
frozen check against the ECO database and the equivalence and RTL proofs against the patched
design (``runs/r20_icmpv6_eco.rst``, ``runs/r22_eco_margins.rst``).

Moved cells
-----------

The ECO database's sign-off includes the frozen check (ports, pins, pin order, outline, logic and
clock tree unchanged against the frozen database), the platform check with the updated LEFs and
the goal on moved cells. 3,193 of the frozen database's 70,938 cells and taps moved (4.5%, goal
at most 5%). The ECO removes the inverter pairs that hold a banned cell, folds each banned
inverter whose only load is a buffer into that buffer, and swaps the rest for INVx2
(``runs/r18_inverter_fold.rst``). The swap-only ECO of r16 moved 4,967 cells, and no placement
of its swaps could have moved fewer than 4,813.

The kit update's goal counts moved cells, and a removed cell is not among them. That ECO removed
6,811 of the frozen database's cells (inverter pairs, and inverters folded into their buffer),
added 245, resized 13,126 in place and moved 3,193. So 60,934 of the frozen database's 70,938
cells and taps (86%) stay where they were, 13,126 of them on a new master. Sign-off's
``cells_moved`` figure is the one that the goal binds.

The 1.1 database's sign-off holds it to the ECO database with ports, pins, pin order, outline and
clock tree unchanged, and to its own goal of at most 1% of the ECO database's instances moved.
The 1.1 ECO removed 18 of the ECO database's cells, added 300, resized 13 and moved 3. The patch
is 268 cells, copied from the 1.1 netlist's cones of the 20 changed registers wherever the ECO
database had no net of the same function. It needs the base layers, since the database has no
spare cells. 62 of the copied nets depend on more than 20 registers and ports, so the exact
comparison is not run on them, and the ECO database may already carry their function.

Size
----

The pool size ``MEMBERS`` is 16, the planned value. The same synthesis with ``MEMBERS`` at 12,
the least value accepted, gave 1.4% fewer cells and missed the clock by 5 ps in its own layout
estimate. The placed count is set by the 13,958 flops, the 8,301 taps and about 10,000 hold
buffers rather than by the pool size, so the planned 16 members were kept. That puts the placed
design above the plan's estimate of about 50,000 instances and well within the locked ceiling.

Release contents
----------------

The repository keeps no tags, so each release is named by its commit.

Release 1.0 is commit 2feccbe, with its release run r19 (``runs/r19_release.rst``). It holds the
frozen RTL and its testbench, the constraints, layout scripts and settings that build the frozen
database, the script that derives the updated kit and the ECO stage that applies it, both sign-off
configurations, and the documents. Release 1.1 keeps all of it. ``rtl/``, the 1.0 bench runs and
the 1.0 stages are unchanged on the current main, so you rebuild both 1.0 databases from it. The testbench was held to a locked copy from 2f19030 until release 2.1 gave it a 2.1 setting,
and the 1.0 and 1.1 settings still pass. The release run r21 at c7af852 rebuilt both 1.0 databases
byte for byte, and ``runs/manifest.tsv`` now holds every released database's hashes.

Release 1.1 is commit aa04480, with the release runs r21 and r23 (``runs/r21_release.rst``,
``runs/r23_release.rst``). It adds to release 1.0 the ICMPv6 checksum patch
(``eco/icmpv6_checksum.patch``), the 1.1 bench settings and cases, the functional ECO stage that
applies the patch to the ECO database, the third view set and the 1.1 sign-off configuration.

Release 2.0 is commit ae7e3c1, with the release run r27 (``runs/r27_release_2_0.rst``). Its RTL is
the 1.1 RTL (``rtl/`` with ``eco/icmpv6_checksum.patch`` applied in ``build/rtl_1_1``) unchanged,
because the clock change lies in the layout alone. It adds the 2.0 layout settings and scripts
(``flow/config_2_0.mk``, ``flow/rel20.mk`` and the scripts they name), the spare cells, the fourth
view set and the 2.0 sign-off configuration, whose frozen check starts from the 1.1 database.

Release 2.1 is commit fa41039, with the release run r30 (``runs/r30_release_2_1.rst``). It adds to
2.0 the patch ``eco/outer_traffic_class.patch``, applied after the 1.1 patch in ``build/rtl_2_1``,
its bench setting and cases, the ECO stage that applies it to the 2.0 database
(``flow/func_eco_2_1.mk``), the sizing of the spare-cell patch that was not taken
(``flow/spare_eco.mk``), the fifth view set, the 2.1 sign-off configuration, whose frozen check
starts from the 2.0 database, and the manifest of the five databases.

Release 3.0 is commit bccaab9, with the release run r33 (``runs/r33_release_3_0.rst``). It adds the
833 ps constraints (``constraints/func_3_0.sdc``, ``constraints/synthesis_3_0.sdc``), the 3.0 layout
settings (``flow/config_3_0.mk``, ``flow/rel30.mk``) with the early clock chains and the re-planned
spares, the setup table by stage, the sixth view set, the 3.0 sign-off configuration, whose frozen
check starts from the 2.1 database, with the modes of the earlier five moved to
``signoff/l4lb_rewrite.modes.toml``, and the manifest of the six databases.

Release 3.1 is commit b02871f, with the release run r36 (``runs/r36_release_3_1.rst``). It adds the
RTL patch ``eco/udp_source_port.patch`` and its list of changed registers, the 3.1 bench patch
``eco/udp_source_port_tb.patch`` with the model's 3.1 setting and vector files, the patch on the
3.0 database (``eco/udp_source_port.eco``, ``scripts/pin_patch.py``), the stub cut and the ECO
routing of the new nets (``scripts/def_stub.py``, ``flow/eco_route.tcl``), the build of the 3.1
database and its checks (``flow/rel31.mk``), the seventh view set, the 3.1 sign-off configuration,
whose frozen check starts from the 3.0 database, and the manifest of the seven databases.

Release 4.0 is commit 5d1996b, with the release run r39 (``runs/r39_release_4_0.rst``). It adds the
rectangle's settings, macro and pin plans (``flow/config_4_0.mk``, ``flow/macro_plan_4_0.tcl``,
``flow/rel40.mk``), its bump sites, the eighth view set, the 4.0 sign-off configuration and the manifest of
the eight databases. ``make signoff`` at that commit rebuilds and signs off every database of releases
1.0 to 4.0, with their ECOs.

Releases 3.2 and 4.1 are commit 0e6a624, with the release run r41 (``runs/r41_release_3_2_4_1.rst``). They add
the RTL patch ``eco/table_write.patch``, applied after the 3.1 patches in
``build/rtl_3_2``, the bench patch ``eco/table_write_tb.patch`` with its make include
(``flow/bench32.mk``), the 3.2 and 4.1 layout settings (``flow/config_3_2.mk``, ``flow/config_4_1.mk``,
``flow/rel32.mk``, ``flow/rel41.mk``) with the 4.0 pin places (``flow/pins_4_0.tcl``), the two view
sets, the two sign-off configurations and the manifest rows of the two databases.

Build targets
-------------

``make signoff`` builds the ten databases from an empty build folder and holds each to the manifest
``runs/manifest.tsv``: the frozen database, the kit update ECO on it and the 1.1 ECO on that, the 2.0 layout
and the 2.1 ECO on it, the 3.0 layout and the 3.1 ECO on it, the 4.0 layout, and the 3.2 and 4.1 layouts. It
writes and checks the ten view sets, runs the checks of the 3.1 patch, the 4.0 checks and the table-write
tests, and signs off each database with the sign-off command, under the configuration whose figures
``runs/signoff.csv`` records, and with the project's own scripts. ``make signoff-2-0`` to ``make
signoff-4-1`` run one release's part alone; ``signoff-3-2`` and ``signoff-4-1`` hold the 3.0, 4.0, 3.2 and 4.1
layouts to their part of the manifest (``make manifest-check-layouts``). The parts can also be built alone:

.. list-table:: Build targets
   :header-rows: 1

   * - Target
     - Result
   * - ``make finish``
     - the frozen database, from synthesis to GDS, in ``build/flow``
   * - ``make kit``
     - the updated kit in ``build/kit``, derived from the installed one
   * - ``make check-kit``
     - the updated kit against the installed one
   * - ``make kit-eco``
     - the ECO database in ``build/eco``, with its record
   * - ``make equiv-1-1``
     - the 1.1 netlist proved equal to the patched RTL
   * - ``make patch-1-1``
     - the 1.1 patch, held against the 1.1 netlist
   * - ``make eco-1-1``
     - the 1.1 database in ``build/eco_1_1``, with its record
   * - ``make base-2-0``
     - the baseline of release 2.0 in ``build/base_2_0``
   * - ``make flow-2-0``
     - the 2.0 database, from synthesis to GDS, in ``build/flow_2_0``
   * - ``make rtl-2-1``
     - the 2.1 RTL in ``build/rtl_2_1``
   * - ``make changed-2-1``
     - the registers whose next state 2.1 changes against the 2.0 netlist
   * - ``make patch-2-1-all``
     - the 2.1 patch, proved equal to the 2.1 netlist
   * - ``make eco-2-1-all``
     - the 2.1 database in ``build/eco_2_1_all``, with its record
   * - ``make spare-patch-2-1``
     - the 2.1 patch on the spare cells, not taken (r28)
   * - ``make flow-3-0``
     - the 3.0 database, from synthesis to GDS, in ``build/flow_3_0``
   * - ``make compare-3-0``
     - the 3.0 netlist against the 2.1 netlist register by register
   * - ``make rtl-3-1``
     - the 3.1 RTL in ``build/rtl_3_1``
   * - ``make tb-3-1``
     - the 3.1 bench in ``build/tb_3_1``
   * - ``make changed-3-1``
     - the registers whose next state 3.1 changes against the 3.0 netlist
   * - ``make patch-3-1``
     - the 3.1 patch on the 3.0 database
   * - ``make compare-3-1``
     - the proof of the 3.1 patch
   * - ``make estimate-3-1``
     - the timing of the paths through the patch before routing
   * - ``make eco-3-1``
     - the 3.1 database in ``build/eco_3_1``
   * - ``make gds-layers-3-1``
     - the mask layers of 3.1 that differ from 3.0, against the prediction
   * - ``make patch-drc-3-1``
     - the flow's DRC deck around the patch, against 3.0
   * - ``make flow-4-0``
     - the 4.0 database, from synthesis to GDS, in ``build/flow_4_0``
   * - ``make rtl-3-2``
     - the 3.2 RTL in ``build/rtl_3_2``
   * - ``make tb-3-2``
     - the 3.2 bench in ``build/tb_3_2``
   * - ``make bench-mend``
     - the table-write tests on the 3.2 RTL at 16 and 12 members
   * - ``make bench-mend-unmended``
     - the same tests on the 3.1 RTL, which must fail each
   * - ``make flow-3-2``
     - the 3.2 database, from synthesis to GDS, in ``build/flow_3_2``
   * - ``make flow-4-1``
     - the 4.1 database, from synthesis to GDS, in ``build/flow_4_1``
   * - ``make views``
     - the hand-off views of the 3.0, 4.0, 3.2 and 4.1 databases in ``build/views``
   * - ``make check-views``
     - each view set against its database
   * - ``make manifest-check``
     - the databases against ``runs/manifest.tsv``
   * - ``make manifest``
     - ``runs/manifest.tsv``, written from the databases

``build`` may be a link to a folder elsewhere, and nothing under it is committed. The folders of
the repository are listed in ``doc/integration.rst``.

Layout pictures
---------------

.. image:: layout_3_0.png
   :width: 480
   :alt: 3.0 database of l4lb_rewrite, cells shaded by unit

The picture is the 3.0 database of run r32 (commit da3d288), whose cells and places the 3.1
database keeps. It shows the L outline, the ten SRAM macros, the pins on their edges, the standard
cells shaded by the unit they belong to and the spare cell bundles as grey squares.
``make doc-picture`` draws it (``PICTURE_DEF`` and ``PICTURE_PNG`` name the database and the
file). ``doc/layout_3_1.png`` shows the 3.1 patch of run r35 (``make doc-picture-3-1``), the metal
it added and removed over the 3.0 cells. ``doc/layout_2_1.png`` is the 2.1 database,
``doc/layout_2_0.png`` the 2.0 database and ``doc/layout.png`` the 1.1 database.
``doc/layout_3_2.png`` and ``doc/layout_4_1.png`` are the 3.2 and 4.1 databases of run r40 (``make
doc-picture-3-2 doc-picture-4-1``), and ``doc/layout_4_0.png`` the 4.0 database of run r38.
