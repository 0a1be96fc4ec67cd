r25: release 2.0 clock structure, trials T1 to T9
=================================================

Each trial below started from the 1.1 RTL on the updated kit, as the baseline r24 did, and changed one
thing whose cause the hold paths of the run before gave. Each was judged after the tree by the hold cells
that repair added there and by the hold slack before repair (``make flow-2-0 REL20_TARGET=hold-slack``),
and the ones kept went on through routing, where the routed ECO reports hold and transitions on extracted
parasitics. The trials ran in build folders of their own at the settings of the uncommitted tree at the
time. The settings they led to are those of ``flow/config_2_0.mk``. The trials placed the pins anew, so
their figures are not those of the committed settings, which keep the frozen database's pins and clock the
SRAMs ahead of the registers again. Run r26 gives those trials (T10 to T13) and the 2.0 database.

======  ===================================================================  ============  ============
Trial   Change against the trial before                                      After tree    Routed
======  ===================================================================  ============  ============
r24     baseline, margin 10 ps after the tree and at global route            10,083        11,834
T1      clock gate copies by tile, gathered at their registers               7,658
T2      T1 with one buffer driving each tile's copies                        10,107
T3      T1 with RVT scan flops where setup allows                            5,880
T4      T3 with ``pclk`` delayed to ``clk``'s latency                        5,203
T5      T4 with the stage 0 and skid copies one tree level up                3,122
T6      T5 with an LVT tree, margin 5 ps after the tree, ECO 6 ps, spares    1,839         3,347
T7      T6 without hold repair at global route, skid copies two levels up    1,317         1,319
T8      T7 with buffered early branches, level nearest a target              2,089
T9      early branches grown from the root buffer, nearest the advance       1,145         1,156
======  ===================================================================  ============  ============

T1, clock gate copies
    r24's flop-to-flop paths between stages diverge at the root buffer. With one copy of each gate per
    tile, endpoints between gates under 8 ps of slack before repair fell from 3,114 to 972. The tree
    builder still hung the copies of one tile on different leaves of the upper tree, so for
    ``s3_fields[5]`` to ``s4_fields[5]`` the common point was ``clkbuf_1_0__f_clk`` and 8.9 ps of
    pessimism was credited.
T2, one buffer a tile
    A buffer driving each tile's copies should have made them share one net. The tree builder cloned the
    buffer once for each gate copy and the insertion delay rose to 396 ps, so hold cells rose again. Not
    kept.
T3, RVT scan flops
    An RVT scan flop's clock to output is 34.6 ps against LVT's 28.8 ps at FF (rise, smallest load), and
    13,577 of the 13,958 flops had 100 ps of setup slack on both sides. No endpoint between gates was left
    below 0 ps. The ingress ports were now most of what remained: 1,581 endpoints short of hold, 934 of
    them by more than 20 ps.
T4, ``pclk``
    The staged write entry (``wr_data`` to ``w_data``) missed by up to 50 ps in shift mode. Four buffers at
    ``pclk``'s root brought its registers from 204 to 332 ps at SS, against ``clk``'s mean of 345 ps, and
    the class had no endpoint below 0 ps afterwards.
T5, early ingress
    The skid registers at the ports missed by 10 to 20 ps at FF. One tree level up for the stage 0 and
    skid copies cut the inputs under 0 ps from 1,582 to 1,000 endpoints, while the stage 0 to stage 1 paths
    lost their level's delay: 124 endpoints between gates under 0 ps.
T6, tree and margins
    r24's routed ECO read hold 9.0 ps on extracted parasitics after repair to 10 ps on the estimate, so
    the estimate after the tree is accurate enough for a margin of 5 ps. The LVT tree took the insertion
    delay at SS from 361 to 268 ps. Global routing then added 1,495 hold cells of its own, and the routed
    database still read +9.1 ps, so global routing's parasitics read hold short of extraction.
T7, no hold repair at global route
    With hold left to the routed ECO on extracted parasitics, the ECO found hold at +2.5 ps and added two
    cells. Hanging the copies straight on higher nets broke the clock transition limit at seven pins, up
    to 111 ps against 80 ps, on the nets that took the long wires to the gates. Not kept.
T8, buffered early branches
    A buffer beside the higher net's driver kept that net's load, but it cost about 20 ps, and the tree's
    levels left advances of 0 to 18 ps one level up and 28 to 93 ps above that. Not kept.
T9, chains from the root
    Each early copy gets a chain of LVT BUFx4 from the root buffer's output, grown until its clock comes
    nearest the advance asked for: 30 ps for stage 0 and 50 ps for the skid. The copies came 15 to 48 ps
    and 21 to 65 ps early. The routed ECO found hold at +1.4 ps on extracted parasitics, added one cell
    and ended at +6.7 ps, with setup at +114.2 ps and no pin over a transition limit. Kept.

The routed hold cells of T9 by destination, as counted in r24: 834 between clock gates, 250 from the
ingress ports, 40 at scan inputs, 1 at an SRAM input and 31 on logic that reaches no register.

What was not checked
--------------------

The trials were not signed off, and only T9 went through the project's own scripts (floorplan and scan,
scan shift, four-state check and Vt share, all passing). Each count includes the stage 1 padding that the
trial's early clocks cost. A trial with buffered early branches grouped by net was stopped after the tree
and is not in the table.
