r07 and r08: clock tree and hold repair
=======================================

The clock trees were built on the r06 placement with the clock wires
estimated on M5 and the tree's skew bounded by the 30 ps target. The SRAM
clock pins were taken off the net before the tree was built, so that the
tree builder would not give them a tree of their own, and hung on the
register tree afterwards. Timing was then repaired at both corners, setup
first and hold second, with port budgets counted from the built tree.

r07: SRAMs on the nearest register leaf
---------------------------------------

r07 hung each SRAM on the nearest leaf net whose registers are clocked by
``clk`` without a clock gate. Nearly every register sits behind a stage clock
gate, so only two such leaves existed, and the macros were wired to them from
up to 135 um away::

    cts_finish: u_vip_match.u_vip_way0_lo.u_macro on clknet_leaf_20_clk  135.2 um from its driver
    705.3 network latency u_vip_match.u_vip_way0_lo.u_macro/clk

Hold repair found 11,815 endpoints that missed and stopped at its buffer
limit after 10,639 buffers (RSZ-0508). The worst hold paths ran from a scan
flop's QN to the SI pin of its chain neighbour, where the two flops sat behind
different stage clock gates::

    174.4  174.4   clock network delay (propagated)     s6_fields[259] launches
    200.7  200.7   clock network delay (propagated)     s5_fields[194] captures
     -0.5   slack (VIOLATED)

The chains were cut by location alone, so neighbours on a chain crossed
between clock gate branches, whose arrivals differ by 20 to 30 ps once the
derates are applied.

r08: SRAMs ahead of the registers, chains kept within a clock gate
------------------------------------------------------------------

Two changes followed.

* Each SRAM is now clocked from the nearest net that feeds the stage clock
  gates, through a buffer placed beside its pin. The macros see the edge
  about 50 ps ahead of the registers at the slow corner, which their read
  paths (S3, S10) gain as setup slack and their inputs as hold slack.
* The scan stitch orders the flops of each clock gate together, and only
  then by location. The 24 chains together now pass from one clock gate's
  flops to another's about fifteen times, where before most links did.

=====================================  ==============  ==============
Figure after CTS repair                r07             r08
=====================================  ==============  ==============
Setup WNS, slow corner                 -3.1 ps         +34.2 ps
Hold WNS, fast corner                  -0.5 ps         +10.0 ps
Hold TNS, fast corner                  -71.9 ps        0
Endpoints short of hold before repair  11,815          6,138
Hold cells added                       10,639 (limit)  9,846
Hold cells before SRAM inputs          2,290           241
Hold cells before registers            3,308           9,077
=====================================  ==============  ==============

The plan estimated about 5,000 hold buffers, all at the SRAM inputs (R8).
Clocking the macros early removed nearly all of those. What remains is
padding between pipeline registers behind different clock gates, such as the
head pipe's stage-to-stage fields, which are joined by no logic at all.

r08's hold cells and the SRAM taps still cost skew. Each SRAM buffer was
wired straight to a clock gate feed, up to 116 um away, which delayed the
gates on that net and their branches: the registers spread from 310 to
362 ps at the slow corner, against 8.5 ps that the tree builder reported.
The next run drives the SRAM wires from a copy of the feed's driver, so that
the feed keeps the load the tree was balanced for (r09).
