r31: release 3.0 trials at 833 ps, T1 to T14
=============================================

Every trial laid the 2.1 RTL out at 833 ps from synthesis on the updated kit (``make flow-3-0`` with
``REL30_BUILD`` naming a build folder of its own), with the settings of the uncommitted tree at the time.
Each changed one thing whose cause the run before showed, and was judged at placement and global route by
the setup table by stage (``make flow-3-0 REL30_TARGET=stage-report``) and after the tree by the hold cells
that repair added and the hold slack before repair by class (``REL30_TARGET=hold-slack``). The kept ones
went on through routing. The settings they led to are those of ``flow/config_3_0.mk``, and run r32 is the
database they make.

First trial: the 2.0 flow at 833 ps
-----------------------------------

T1 is the 2.1 RTL through the 2.0 floorplan, settings and spares with the 833 ps constraints alone. Synthesis
estimated the clock missed by 45 ps inside its 37 ps margin, on ``u_core_reset_sync.stage2_q`` to
``out_valid``. At placement (SS, ideal clocks, placement parasitics, scan flops, clock gates, OCV and
uncertainty in), before any change, no endpoint failed::

    Class          Endpoints Worst (ps)  Failing   TNS (ps)
    S0                  3312      117.5        0        0.0
    S1                  1466      116.6        0        0.0
    S2                  3852       49.2        0        0.0
    S3                  1134       90.9        0        0.0
    S4                  1667      236.7        0        0.0
    S5                  1656      108.0        0        0.0
    S6                  1742       85.2        0        0.0
    S7                  1656      223.7        0        0.0
    S8                  1146       76.9        0        0.0
    S9                  1698       77.5        0        0.0
    S10                 2073       49.4        0        0.0
    S11                 1982       90.6        0        0.0
    S12                 4235       92.7        0        0.0
    ports               1148       94.8        0        0.0
    crossings            284      469.8        0        0.0
    all                30691       49.2        0        0.0

The APB, write capture and control classes kept 226 ps and more. The worst ten paths, with the cells and
wire of the data path after the launch pin:

=========  =====  ===============================================  ==========================  =====  ======  ==============
Slack      Stage  From                                             To                          Cells  Wire    LVT, RVT, SLVT
=========  =====  ===============================================  ==========================  =====  ======  ==============
49.2 ps    S2     ``u_hash_unit.s1_index[4]``                      ``u_vip_match.s2_version``  15     6%      5, 7, 3
49.4 ps    S10    ``u_dip_bank1`` ``rd_out[75]``                   ``s10_l4_sum[12]``          11     2%      9, 2, 0
51.1 ps    S10    ``u_dip_table.s9_dip_index[9]``                  ``s10_l4_sum[8]``           18     1%      8, 2, 8
54.5 ps    S2     ``u_hash_unit.s1_index[4]``                      ``u_vip_match.s2_live``     15     5%      6, 6, 3
54.5 ps    S10    ``u_dip_bank3`` ``rd_out[115]``                  ``s10_l4_carry[5]``         15     7%      7, 2, 6
55.3 ps    S10    ``u_dip_bank3`` ``rd_out[112]``                  ``s10_l4_sum[1]``           14     8%      5, 2, 7
57.4 ps    S10    ``u_head_pipe.s9_outcome[4]``                    ``s10_ip_carry[10]``        16     3%      4, 9, 3
57.6 ps    S10    ``u_dip_bank1`` ``rd_out[91]``                   ``s10_l4_sum[11]``          15     3%      9, 1, 5
58.4 ps    S10    ``u_dip_bank1`` ``rd_out[23]``                   ``s10_l4_sum[7]``           12     2%      9, 2, 1
59.0 ps    S10    ``u_head_pipe.s9_fields[24]``                    ``s10_l4_sum[2]``           17     1%      7, 4, 6
=========  =====  ===============================================  ==========================  =====  ======  ==============

Wire is at most 8% of a data path's delay, so the stages are bound by logic: the S2 path is the VIP state
flops' 256-entry read mux, and the S10 paths are the checksum carry-save trees from the DIP read and the
head fields. With no failing cone, the 11 endpoints within 60 ps stand for it: their paths hold 160 cells,
46% LVT, 24% RVT and 30% SLVT, and the block 1.1% SLVT. After the tree the worst was +52.4 ps (S10), global
route +33.2 ps, the routed ECO +43.4 ps, and sign-off's slack, electrical and clock checks passed with
setup +43.5 ps at SS and hold +8.6 ps at FF. Timing was therefore met by the 2.0 layout alone, and SLVT,
restructuring and a new macro or region placement were not needed. What did not hold was the hold recovery:
repair added 3,363 hold cells after the tree, against 2,000 allowed in the routed database.

Trials
------

======  ==================================================================  ==========  ========  ========
Trial   Change against the trial before                                     Hold cells  Setup at  Setup at
                                                                            after tree  tree (ps) GRT (ps)
======  ==================================================================  ==========  ========  ========
T1      the 2.0 settings at 833 ps                                          3,363       +52.4     +33.2
T2      T1 with the spare cells re-planned                                  2,205       +43.0     +33.0
T3      T2 with each early chain spread from the root buffer to its gate    2,192       +36.4     +33.2
T4      T3 with the chains fed from the clock port, stage 0 at 25 ps        2,207       +36.1     +51.0
T5      T4 with stage 0 at 15 ps                                            2,006       +37.1     +52.0
T6      T5 with stage 0 at 20 ps and the chain nearest its advance          1,934       +36.5     +30.8
T7      T6 with the last buffer's size chosen too                           2,073       +37.6     +35.6
T8      T7 with the stage 1, 4 and 7 copies clocked later                   3,086       +49.0     +37.1
T9      T7 with the stage 3 and 6 copies clocked later                      2,351       +35.0     +42.3
T10     T7 with each chain chosen by the hold cells it leaves               2,103       +35.5     +43.1
T11     T10 with the skid copies taken first                                1,991       +41.5     +58.6
T12     T11 in two rounds, with the stage 1 copies                          1,991       +41.5     +58.6
T13     T6, routed                                                          1,934       +36.5     +30.8
T14     T13 with hold padded to 2 ps after the tree                         1,873       +36.5     +45.3
======  ==================================================================  ==========  ========  ========

Setup is the flow's worst at SS on placement parasitics after the tree and on global-route parasitics. Every
trial ended global routing with 15 to 30 gcell edges over capacity (0.1% of the die above 100%), which
detailed routing cleared: no routed trial left a DRC violation.

T2, spares
    The bundles were re-planned from r28 (layout guide, "Release 3.0 layout") before the clock work, since
    they change the placement. The placement moved, and the early chains happened to come nearer their
    advances (stage 0 25 to 39 ps, skid 28 to 69 ps). Kept.
T3, spread chains
    In T1 one BUFx4 from the root buffer drove up to 100 um of wire to a gate copy and came 6 ps later than
    the tree to 45 ps earlier. Spreading the chain's buffers along the line keeps no buffer on the whole
    wire, but from the root buffer's output the skid copies still came only 28 ps early at one tile. Kept.
T4, port feed
    Starting the chains on the clock port's net, ahead of the root buffer, brought every skid copy 56 ps
    early or more: port endpoints under 12 ps of hold before repair fell from 954 to 335. The stage 0
    copies, 28 to 41 ps early, now led 539 paths into stage 1 below the 5 ps margin (398 of them below
    -10 ps). Kept.
T5, T6, stage 0 advance
    The copy of one tile (``u_icg_tile_0_0``) launches 325 pass-through paths into stage 1, which missed
    hold by 12.8 ps on average at 28 ps early. Asking for 15 and then 20 ps took the cells to 2,006 and
    1,934. A chain length moves the end by 15 to 30 ps, so the copies came 14.5 to 30.8 ps early. T6 kept.
T7, buffer size
    Choosing the last buffer's size as well brought every copy within 7 ps of its advance (stage 0 13 to
    26 ps, skid 43 to 54 ps), and the cells rose to 2,073: the skid copies nearer 50 ps left 172 port paths
    short, and the stage 0 paths into stage 1 still missed. The advances of 2.0 are a compromise, and
    meeting them exactly does not cut the padding. Not kept.
T8, later capture
    Delaying the stage 1, 4 and 7 copies by 17 to 25 ps took hold from every path into them (3,086 cells):
    a later capture edge loses hold, it does not gain it. Not kept.
T9, later launch
    Delaying the stage 3 and 6 copies instead lost hold on the head pipe's pass-through paths into them
    from stages 2 and 5 (2,351 cells). Not kept.
T10 to T12, balanced chains
    Each copy took the chain, or its leaf, that left the fewest 8 ps steps of hold to pad on its registers'
    inputs and outputs. In T10 the stage 0 copies were judged before the skid copies that launch into
    them. Taken in order (T11) and twice with the stage 1 copies (T12), the choice settled at 1,991 cells,
    but it moved the padding to the ports: routed, T12 held 2,114 hold cells, 1,538 of them behind input
    ports. The padding of the chain from the ports through the skid and stage 0 into stage 1 is about
    constant, since an advance gained at one end is lost at the next. Not kept.
T13, T6 routed
    2,010 hold cells in the routed database: the ECO found hold at +4.0 ps on extracted parasitics and
    added or resized 56 cells to reach 9.1 ps. Not kept.
T14, hold margin after the tree
    The routed ECO sets the final hold on extracted parasitics, so padding after the tree to 5 ps on the
    estimate only pads early what the ECO would judge again. At 2 ps, 1,873 cells were added after the
    tree, the ECO found +5.2 ps and added 37, and 1,930 hold cells stand in the routed database with the
    same +9.1 ps. Kept: this is the 3.0 database (r32).

What failed or went unchecked
-----------------------------

* The trials ran with the uncommitted settings of their time, in build folders that were not kept. T14's
  DEF is byte for byte the one that ``make flow-3-0`` makes from the committed settings.
* No trial used SLVT swaps, a macro or region change, a clock lead change for the SRAMs or RTL
  restructuring, since setup was met without them. Hold, not setup, bound the 3.0 layout.
* The hold cells follow the placement and the tree closely: T6 and T7 differ by 139 cells after the tree
  for copies a few picoseconds apart. The 3.0 database keeps 70 cells below the limit of 2,000.
* The balanced chains of T10 to T12 and the buffer sizing of T7 are not in the committed scripts.
