r26: the release 2.0 database
=============================

r26 is the 2.0 database made by ``make flow-2-0`` at commit ab44eb6, in ``build/flow_2_0``, with the
settings of ``flow/config_2_0.mk`` that trials T1 to T9 (r25) led to, the frozen database's pin places,
the SRAM clock change that the review of the 2.0 clock structure asked for and a routed hold margin of
9 ps. Its whole sign-off run
(``signoff run signoff/l4lb_rewrite_2_0.toml --record``) ended::

    figures: ... cell_area_um2=8756.3 wire_length_um=4.4283e+05 power_mw=96.585 period_ns=0.909
             setup_slack_ns=0.078046 hold_slack_ns=0.009139 ...
    SIGNOFF PASS l4lb_rewrite_2_0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Trials after r25
----------------

The trials of r25 ran before the pins were held to the frozen database. These went on from T9 and were
judged after the tree by the hold cells that repair added and after routing by sign-off.

======  ===================================================================  ============  ============
Trial   Change against the trial before                                      After tree    Routed
======  ===================================================================  ============  ============
T10     T9 with the frozen database's pin places (``flow/pins_frozen.tcl``)  1,574         1,676
T11     T10 with the SRAMs on the net nearest a 50 ps lead, BUFx12f copies   2,397
T12     T11 with one BUFx4 copy shared by the SRAMs of a net                 1,796
T13     T11 with a BUFx4 copy for each SRAM                                  1,776         1,839
T14     T13 with the routed ECO's hold margin at 7.5 ps against 6            1,776         1,884
T15     T13 with the routed ECO's hold margin at 9 ps                        1,776         1,942
======  ===================================================================  ============  ============

T10, frozen pins
    The first whole sign-off of T9 failed its ``frozen`` check, with 2,042 pins moved and 1,985 pin orders
    changed: the pin placer followed the new placement. The pins are now placed as in the frozen flow
    before the placement. The placement changed with them, and more paths between gates needed padding
    (1,380 cells against 834 of T9, with 208 from the inputs against 250). Sign-off read hold +6.45 ps at
    FF and setup +77.3 ps at SS, and failed ``clocks``:
    ``port_skew/func/SS/clk: 0.054264 ns (at most 0.04545), u_ingress_stage.skid_desc[299]$_DFF_P_/CLK
    at 0.1737, mean 0.228``. The review of the 2.0 clock structure (``doc/design_review.rst``, C1 to
    C3) found that and that five SRAMs took the edge after the registers, against the specification.
T11, SRAM clocks
    Each SRAM was tried on every net from its nearest gate feed up to the root, each time with a BUFx12f
    copy of the net's driver, repeaters and a buffer at its pin, and kept the net nearest 50 ps ahead of
    the mean register latency at SS. The SRAMs came within 37 ps of the lead, but the ten BUFx12f inputs
    (2.7 fF each) slowed the upper tree: at FF ``clkbuf_2_0__f_clk`` took 28.8 ps against 19.9 ps for
    its sibling, and hold repair added 2,397 cells. Not kept.
T12, a shared copy
    A BUFx4 (0.6 fF) copy shared by the SRAMs of one net took the tree back to 1,796 cells, but the copy
    on the root net drove six trunks and DIP bank 3 came only 4 ps ahead of the mean. Not kept.
T13, a copy for each SRAM
    Every SRAM leads the mean register latency at SS by 14 to 67 ps (DIP bank 3 14 ps, the rest 19 ps or
    more), and hold repair pads no SRAM input. Sign-off passed with hold +7.7 ps at FF, short of the
    frozen database's +8.5 ps that release 2.0 aims at.
T14, routed hold margin 7.5 ps
    The ECO read +7.6 ps after repair, but sign-off's worst hold path at FF stayed at +7.8 ps:
    ``u_pipe_ctrl.cfg_ipv6_src[5]`` (ungated) to ``u_header_builder.s10_ipv6_src[5]`` behind a copy of the
    stage 10 gate, with 14.1 ps of pessimism credited. The ECO's timing put that path above its margin.
    Not kept.
T15, routed hold margin 9 ps
    The ECO added or resized 152 cells and read +8.9 ps, and sign-off +9.1 ps at FF. Kept.

Sign-off lists the ingress skid registers as registers clocked apart for pin timing, since they are
clocked early on purpose and their offset reaches the timing views. The stage 0 registers stay within the
bar (``port_skew/func/SS/clk: 0.038277 ns (at most 0.04545), u_ingress_stage.s0_head[511]``).

Hold cells
----------

Counted as in r24 (``make flow-2-0 REL20_TARGET=hold-cells HOLD_CELL_POWER=...``), with power from the
sign-off run's ``instances.tsv``::

    hold cells: 1942
    hold cell area um2: 151.78
    hold cell power mW: 0.485 of 70.585 (0.69%)

=================================  ===============  ======================================
Destination                        After the tree   Routed (cells, um2, uW)
=================================  ===============  ======================================
Register D, other clock gate       1,377            1,382, 110.9, 412
Register D, same clock gate        0                0
Register D, from an input port     370              514, 37.5, 73
Scan input                         44               46, 3.4, 1
SRAM input, output port, other     0                0
Total                              1,791            1,942, 151.8 um2, 0.49 mW
=================================  ===============  ======================================

The routed cells are 1,592 BUFx2 and 350 BUFx4, all RVT. The routed ECO added the 151 between the
counts, most of them in front of the ingress registers, on extracted parasitics with a 9 ps margin::

    eco: before, hold WNS -0.8 ps at fast, setup WNS 77.7 ps at slow
    eco: 152 cells added or resized
    eco_check: hold WNS 8.9 ps at fast, setup WNS 77.7 ps at slow

"Other clock gate" includes launches from SRAMs, which now lead the registers again, and the pass-through
paths between copies of consecutive stages that hang on different leaves of the upper tree.

Before and after
----------------

The baseline is r24 (sign-off's placement, slack, corners, clocks, electrical, IR and power checks on
its database, ``-D layout=build/base_2_0``). The 1.1 column is the 1.1 database rebuilt by
``make eco-1-1`` with the same checks. Its figures equal those of r22 and r23 to the last digit.

===============================  ===================  ===================  ===================
Figure                           Baseline (r24)       2.0 (r26)            1.1 (r22, r23)
===============================  ===================  ===================  ===================
Hold cells, routed               11,834               1,942                not separable [1]_
  between clock gates            6,841                1,382
  from input ports               4,673                514
  at scan inputs                 320                  46
Hold cell area                   960.2 um2            151.8 um2
Cell area                        9,445.1 um2          8,756.3 um2          9,028.5 um2
Placed cells, taps               61,373, 8,301        52,962, 8,301        56,343, 8,301
Power, workload at TT            100.55 mW            96.59 mW             99.23 mW
  clock tree                     8.24                 7.43                 8.22
  registers                      23.73                22.36                24.46
  logic                          11.52                9.73                 9.48
  SRAMs                          57.07                57.05                57.09
  leakage                        1.35                 1.31                 1.35
Setup, SS, TT, FF (ps)           +39.3, +158.8,       +78.0, +189.2,       +39.4, +151.2,
                                 +218.5               +242.0               +208.7
Hold, SS, TT, FF (ps)            +19.4, +13.3, +9.0   +13.0, +12.0, +9.1   +18.4, +10.3, +5.1
Worst data edge, SS, TT, FF      121.9, 93.2, 85.5    114.6, 95.4, 87.8    145.5, 123.1, 115.4
Clock latency, mean at SS        302.9 ps             237.4 ps             281.0 ps
Register skew at SS              20.9 ps              75.5 ps [2]_         15.7 ps
Port register spread at SS       11.4 ps              38.3 ps [2]_         8.5 ps
Worst clock edge, TT             40.9 ps              43.7 ps              41.4 ps
Static IR drop                   1.28% (8.98 mV)      1.27% (8.88 mV)      1.38% (9.65 mV)
Wire length                      421,449 um [3]_      442,825 um           417,847 um
===============================  ===================  ===================  ===================

.. [1] The kit update folded 4,356 hold buffers of the 1.1 database into the inverters ahead of them
   (r18), so its cells no longer tell padding from needed inversion.
.. [2] The ingress skid and stage 0 registers are clocked early on purpose. The skid registers are left
   out of the port register figure.
.. [3] The router's figure. Sign-off's routing check, which gives the others, did not run on the
   baseline.

The shift mode gives the same hold slack at each corner. Setup and hold are sign-off's worst over both
modes. The area goal of 8,931.5 um2 and the power goal of 100.5 mW hold with 175.2 um2 and 3.9 mW to
spare. Hold at FF, +9.1 ps, is above the 1.1 database's +5.1 ps and the frozen database's +8.5 ps.

The wire length grows by 5% over the baseline. The gate copies, the early chains, the SRAM trunks and a
scan order by copy add wires, while 10,000 fewer hold cells take some away.

Spare cells
-----------

``spare_cells.tcl`` placed 28 bundles of 28 gates and a tie cell on the 15 um grid, 84.9 um2 against
8,284.7 um2 of standard cells (1.02%). ``make flow-2-0 REL20_TARGET=spare-coverage`` gives each gate of
the 1.1 patch the nearest free spare of its function, with the patch moved to where the 20 changed
registers lie in the 2.0 database::

    patch gates: 268
    with a spare of their function: 242
      within 20 um: 52
      within 40 um: 183
      within 80 um: 242
      farthest: 58.5 um
    without a spare of their function: 26

The 26 others are AND3 to AND5, OR4 and OR5, AO22, AO331, OA33, OA222, AOI211, AOI22 and OAI21 gates,
which a metal-only change would build from the spares that are there.

What failed or went unchecked
-----------------------------

* The register-by-register proof of the placed 2.0 netlist against the RTL (``equiv-place``) ended
  without an answer after 16 minutes, because the checker pairs no gate copy with its gate. CI proves the
  synthesized netlist equal to the 1.1 netlist register by register (``compare-2-0``) and to the RTL
  with free registers, and the placed netlist equal to the synthesized one with free registers
  (``equiv-place-synth``). Sign-off's ``equiv`` proves the final netlist against the synthesized one
  with each register's clock.
* The hold cells are 58 below their limit of 2,000, since the 9 ps margin of the routed ECO took 103
  more than T13's 6 ps.
* No metal-only change was made with the spares, and their reach is estimated from distances alone.
* The 1.0 and 1.1 databases of r21 and r23 were not kept, so the rebuilds here were compared with them by
  sign-off's figures, not byte for byte.
