r32: the release 3.0 database
=============================

r32 is the 3.0 database made by ``make flow-3-0`` at commit da3d288 with the settings that trials T1 to
T14 led to (``runs/r31_trials_3_0.rst``): the 2.1 RTL at 833 ps on the updated kit, with the 2.0 floorplan,
pins and clock structure, the early ingress chains spread from the clock port, hold padded to 2 ps after the
tree and the re-planned spare cells. Its DEF is byte for byte that of trial T14. The whole sign-off run
(``signoff run signoff/l4lb_rewrite_3_0.toml --record``, commit a47d7fc) ended::

    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    PASS  frozen       4 of 4 items passed
    PASS  goals        6 of 6 items passed
    figures: ... synth_cells=40629 cell_area_um2=8818 wire_length_um=4.4531e+05 power_mw=103.74
             period_ns=0.833 setup_slack_ns=0.056005 hold_slack_ns=0.009492 ...
    SIGNOFF PASS l4lb_rewrite_3_0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The run wrote the 3.0 row of ``runs/signoff.csv``. Some of its report lines::

    slew/func/SS: 0 pins over; worst rebuffer3353/A 0.1131 ns (at most 0.15)
    port_skew/func/SS/clk: 0.028176 ns (at most 0.04165), u_ingress_stage.s0_head[8]$_DFF_P_/CLK at 0.2052, mean 0.2334
    slew/func/TT: 39.019 ps (at most 60), u_header_builder.s11_desc[29]$_DFF_P_/CLK
    lines: 99.158 % (at least 90), 471 of 475 covered
    branches: 98.361 % (at least 90), 180 of 183 covered
    all: 96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent, 2 set aside)
    control: 100 % (at least 70), 20 of 20 caught (1 others proved equivalent, 1 set aside)
    frozen ports, pins, pin_order, outline: 0 changes
    period_ns: 0.833 (at most 0.833); cell_area_um2: 8818 (at most 9250); power_mw: 103.74 (at most 110)

The bench of record is sign-off's ``bench`` on this configuration: the twelve 2.1 runs on the 2.1 RTL with
``clk`` at 833 ps, latency 12 cycles in every run and 1,000 heads a kilocycle.

Before and after
----------------

The 2.1 column is the 2.1 database of r29, whose figures r30 repeated.

=========================================  =========================  =========================
Figure                                     2.1 (r29)                  3.0 (r32)
=========================================  =========================  =========================
Core clock                                 909 ps                     833 ps
Setup at SS, TT, FF (ps)                   +44.2, +188.5, +241.5      +56.0, +153.3, +194.6
Hold at FF, SS, TT (ps)                    +9.1, +13.2, +11.9         +9.5, +20.6, +14.0
Worst data transition at SS, TT, FF (ps)   130.8, 95.4, 87.8          113.1, 91.7, 82.9
Power on the workload at TT (mW)           96.99                      103.74
  clock tree, registers, logic             7.44, 22.50, 10.00         8.63, 24.58, 10.72
  SRAMs, leakage                           57.05, 1.31                59.82, 1.31
Static IR drop, worst rail                 1.27% (8.9 mV)             1.56% (10.9 mV)
Cell area (um2)                            8,777.1                    8,818.0
Vt mix of instances (LVT, RVT, SLVT)       19.5%, 79.7%, 0.8%         20.3%, 78.5%, 1.1%
                                           of 61,491                  of 61,579
Hold cells, routed                         1,942, 152 um2             1,930, 156 um2
Wire length (um)                           449,001                    445,311
Clock latency, mean at SS                  237.6 ps                   233.4 ps
Register skew at SS                        76.2 ps                    72.7 ps
Port register spread at SS                 38.5 ps (of 45.45)         28.2 ps (of 41.65)
Worst clock edge, TT                       43.9 ps                    39.0 ps
Synthesized cells, placed cells            41,311, 53,180             40,629, 53,268
Spare gates                                784 in 28 bundles          960 in 32 bundles
=========================================  =========================  =========================

Setup at SS is 11.8 ps above 2.1's although the period is 76 ps shorter, because synthesis aimed at
833 ps and the layout is new, where 2.1's checksum cones were added into 2.0's placement. The TT and FF
setup fall by about the period's difference. Power rises by 7%, less than the 9% that the clock alone
gives, since the layout has fewer cells on the checksum paths. The drop rises with the power. The worst
transition, 113.1 ps at ``rebuffer3353/A``, is inside the 135 ps aim, and the hold at FF inside the
+9 ps aim.

The worst setup paths after the tree are the S10 checksum trees from the head fields, at 36.5 ps on
placement parasitics, and sign-off gives +56.0 ps at SS on the extracted ones::

    Class          Endpoints Worst (ps)  Failing   TNS (ps)
    S2                  3852       49.3        0        0.0
    S6                  1742       42.0        0        0.0
    S8                  1146       42.3        0        0.0
    S10                 2073       36.5        0        0.0
    all                30691       36.5        0        0.0

Hold cells
----------

Counted as in r26 (``make flow-3-0 REL30_TARGET=hold-cells``)::

    hold cells: 1930
    hold cell area um2: 156.47

=================================  ===============  ======================
Destination                        After the tree   Routed (cells, um2)
=================================  ===============  ======================
Register D, other clock gate       1,332            1,333, 112.8
Register D, from an input port     512              540, 39.4
Scan input                         49               57, 4.2
SRAM input, output port, other     0                0
Total                              1,893            1,930, 156.5 um2
=================================  ===============  ======================

The routed ECO found hold at +5.2 ps on extracted parasitics and added or resized 37 cells::

    eco: before, hold WNS 5.2 ps at fast, setup WNS 55.9 ps at slow
    eco: 37 cells added or resized
    eco_check: hold WNS 9.1 ps at fast, setup WNS 55.9 ps at slow

The project's scripts and the views
-----------------------------------

On the 3.0 database the floorplan and scan check (28 of 28), the scan shift through all 24 chains (581 and
582 flops), the four-state check after each reset on the RTL and on the final netlist, both at 833 ps, and
the Vt share (SLVT 1.12% of 61,579 instances) passed. The views were written and checked (``make views-3-0
check-views-3-0``, CHECK VIEWS PASS). ``make view-arcs-3-0`` compares their Liberty arcs with 2.1's
(``doc/integration.rst``). The 3.0 netlist is equal to the 2.1 netlist register by register
(``make compare-3-0``, the checker's verdict EQUIVALENT), and the same comparison finds the register that
``make compare-3-0-bad`` ties low.

What failed or went unchecked
-----------------------------

* DIP banks 2 and 3 take their clock 0.9 ps ahead of and 4.5 ps after the mean register latency at SS by
  the estimate after the tree, against the specification's lead of about 50 ps: no net of the tree comes
  earlier at the far end of the die. S10's budget at these leads is 493 ps, and its paths keep setup slack.
* The hold cells are 70 below their limit of 2,000 and follow the placement closely (run r31).
* After the tree the flow reported 1,873 cells added by hold repair, and ``hold_cells.py`` counts 1,893
  cells that pad hold on the database after the tree, since it follows chains that setup repair then
  extended. Run r31 gives the flow's counts.
* DRC is checked in the 125 of 625 windows that the sign-off run draws.
* Figures that involve the SRAM macros are estimates on their typical-only views.
* Global routing ended with 15 gcell edges over capacity, which detailed routing cleared.
