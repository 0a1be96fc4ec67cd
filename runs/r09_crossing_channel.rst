r09: crossing channel, clean clock skew and shift hold
======================================================

r09 put every fix from r08 into one run.

* The DIP row stands 8 um below the notch instead of 2 um, and the channel
  has a soft placement blockage, so the wires between the inner corner and
  the east leg cross there on M2 and M4. The VIP channel gives 4 um to the
  channel between VIP way 1 and the pools.
* The SRAM clock buffers are driven from one copy of each clock gate feed's
  driver, placed beside it, so that the feed keeps the load the tree was
  balanced for.
* The layout steps time hold between ``clk`` and ``pclk``, so the staged
  table entry is padded for shift mode.
* Every input port that meets gates directly gets a buffer before global
  routing (21 ports, ``out_ready`` among them).

The crossing channel ended the overflow at the inner corner, and the skew
between registers fell from about 50 ps to 9.4 ps::

    cts_finish: clk insertion at slow: 311.9 ps, meets the target of 360 ps
    cts_finish: clk skew at slow: 9.4 ps, meets the target of 30 ps

Sign-off's timing checks passed on the routed DEF: setup and hold in both
modes at the SS, TT and FF corners, and every electrical item.

====================================  ===========  ===========
Figure                                r08          r09
====================================  ===========  ===========
Setup WNS after CTS repair, slow      +34.2 ps     +60.2 ps
Hold cells added after CTS            9,846        8,380
Hold cells before SRAM inputs         241          23
Register skew, slow (midway)          about 50 ps  9.4 ps
Overflow at global route              82 edges     58 edges
Detailed routing violations           0            0
Sign-off setup WNS, func, SS          passed       +69.4 ps
Sign-off hold WNS, worst corner       -20.3 ps     +8.2 ps (FF)
Sign-off electrical                   1 fault      passed
Cells, taps and macros                22,258 um2   22,038 um2
====================================  ===========  ===========

The overflow that remained lay along the pool macros' pin edge and in the
member select logic beside it (x 80 to 90 um, y 140 to 160 um), one track
over on each edge, mostly on M6. Two tries at the cause changed nothing: a
2 um strip without rows along the pin edge, and a smaller reduction of M4
capacity for global routing. Mirroring pool version 0, so that its pins face
those of version 1 next to the version select, brought it to 9 edges in a
trial (r10). The clocks check had not finished when r10 replaced this layout.
