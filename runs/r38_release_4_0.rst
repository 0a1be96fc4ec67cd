r38: the release 4.0 database
=============================

r38 is the 4.0 database made by ``make flow-4-0`` with the floorplan of trial T4 and the hold repair of
trial T18 (``runs/r37_trials_4_0.rst``): the 3.1 netlist at 833 ps in the rectangle of 245 by 183.75 um,
the pools facing east beside the VIP group, the DIP row at the north edge, the 3.0 clock structure, and
the hold repair left to the routed ECO past 10 ps short after the tree. Its DEF is byte for byte that of
T18. The whole sign-off run (``signoff run signoff/l4lb_rewrite_4_0.toml --record``) ended::

    PASS  slack        36 of 36 items passed
    PASS  frozen       1 of 1 items passed
    PASS  goals        7 of 7 items passed
    PASS  ir           2 of 2 items passed
    figures: ... die_area_um2=45019 cell_area_um2=8782.9 wire_length_um=4.3697e+05 power_mw=103.36
             period_ns=0.833 setup_slack_ns=0.043416 hold_slack_ns=0.009016 ...
    SIGNOFF PASS l4lb_rewrite_4_0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

It wrote the 4.0 rows of ``runs/signoff.csv``. Some of its report lines::

    setup/func/SS: 0.043416 ns (at least 0), out_ready to u_egress_stage.u_output_gate.u_icg_tile_2_0/ENA
    hold/func/SS: 0.012479 ns (at least 0), in_head[87] to u_ingress_stage.skid_head[87]$_DFF_P_/D
    hold/func/FF: 0.009016 ns (at least 0), u_ingress_stage.s0_head[12]$_DFF_P_/QN to u_head_pipe.s1_fields[40]$_DFF_P_/D
    slew/func/SS: 0 pins over; worst u_pool_array.u_pool_v1.u_macro/wd_in[167] 0.1015 ns (at most 0.15)
    port_skew/func/SS/clk: 0.0114 ns (at most 0.04165), ... 0 of 1959 port registers over
    drop/VDD: 1.2993 % (at most 3), 9.09 mV; drop/VSS: 1.4571 % (at most 3), 10.2 mV
    frozen ports: 0 changes
    die_area_um2: 45019 (at most 45020); cell_area_um2 8782.9 (at most 9250); power_mw 103.36 (at most 110)

The bench of record is sign-off's ``bench`` on this configuration: the twelve 3.1 runs of ``build/tb_3_1``
on the 3.1 RTL with ``clk`` at 833 ps, latency 12 cycles in every run and 1,000 heads a kilocycle.

Before and after
----------------

The 3.1 column is the 3.1 database of r35, whose figures r36 repeated; the first 4.0 column is the same
floorplan with 3.0's hold margin (r37, "The first 4.0 database").

=====================================  =====================  ====================  =====================
Figure                                 3.1 (r35)              4.0, 3.0's margin     4.0 (r38)
=====================================  =====================  ====================  =====================
Outline                                L, 45,018.75 um2       rectangle, 45,018.75  rectangle, 45,018.75
Setup at SS, TT, FF (ps)               +56.0, +153.3, +194.6  +57.1 at SS           +43.4, +136.6, +185.8
Hold at FF, SS, TT (ps)                +9.5, +20.6, +14.0     +9.2                  +9.0, +12.5, +11.8
Worst data transition at SS (ps)       113.1                  not read              101.5
Power on the workload at TT (mW)       103.74                 103.48                103.36
Static IR drop, VDD and VSS            1.56% worst rail       passed                1.30%, 1.46%
Cell area (um2)                        8,818.0                8,830.8               8,782.9
Utilization at placement (own script)  48.8% of the L         49.0%                 49.0%
Hold cells, routed                     1,930, 156 um2         2,306, 180 um2        1,498, 124 um2
Wire length (um)                       445,311                437,670               436,971
Global route: edges over capacity      15 (3.0's layout)      not read              2
Vt mix (LVT, RVT, SLVT)                20.3%, 78.5%, 1.1%     not read              18.8%, 79.9%, 1.2%
Clock latency, mean at SS (views)      204.4 ps               not read              217.7 ps
Spare gates                            960 in 32 bundles      960 in 32 bundles     960 in 32 bundles
=====================================  =====================  ====================  =====================

Setup by stage after the tree (ps, worst endpoint, placement parasitics; ``make flow-4-0
REL40_TARGET=stage-report STAGES_DB=4_cts.odb``), against 3.0's worst stages of r32 (S2 49.3, S6 42.0,
S8 42.3, S10 36.5)::

    Class          Endpoints Worst (ps)  Failing   TNS (ps)
    S2                  3851       54.7        0        0.0
    S5                  1656       55.9        0        0.0
    S6                  1742       40.9        0        0.0
    S10                 2073       39.8        0        0.0
    S11                 1980       42.2        0        0.0
    S12                 4235       39.8        0        0.0
    all                30687       39.8        0        0.0

Setup at SS is 12.6 ps under 3.1's. The first 4.0 database, with 3.0's hold margin, read +57.1 ps; the
routed ECO, which now pads most of the hold, places its cells on extracted parasitics beside paths that
the repair after the tree had left alone, and the worst path moved to ``out_ready`` into the egress clock
gate of tile (2, 0), +43.4 ps, which the aim of +16.7 ps holds with room. Hold at FF is +9.0 ps, on the
stage 0 to stage 1 pass-through. The drop is 1.30% and 1.46%, under the plan's 1.6 to 1.8% and the review's
2.3 to 2.7% for the top strip (design review H14), so the M8 straps were not doubled.

Hold cells
----------

Counted by ``make hold-cells-4-0`` (``scripts/hold_cells.py --max 2000``), which also holds the count to a
limit one below it and sees that fail::

    hold cells: 1498
    hold_cells: PASS 1498 hold cells, at most 2000
    hold_cells: FAIL 1498 hold cells, more than 1497

=================================  ===============
Destination                        Cells, um2
=================================  ===============
Register D, other clock gate       519, 44.6
Register D, from an input port     963, 78.2
Scan input                         10, 0.7
Other                              6, 0.5
Total                              1,498, 124.0
=================================  ===============

The project's scripts and the views
-----------------------------------

On the 4.0 database the floorplan and scan check on the rectangle's settings (26 of 26 on the routed DEF,
27 of 27 on the placement, utilization 49.0% at placement), the scan shift through all 24 chains (581 and
582 flops), the four-state check after each reset on the RTL and on the final netlist and the Vt share
(SLVT 1.2% of 60,869 instances) passed. The views were written and checked (``make views-4-0
check-views-4-0``, CHECK VIEWS PASS), and ``make view-arcs-4-0`` compares their Liberty arcs with 3.1's
(``doc/integration.rst``). The picture ``doc/layout_4_0.png`` is drawn from this database's DEF
(``make doc-picture-4-0``).

What failed or went unchecked
-----------------------------

* The DIP banks take the edge 6.4 ps ahead of (bank 0) and 14.2, 36.7 and 45.0 ps after (banks 1 to 3) the
  mean register latency at SS by the estimate after the tree, against the specification's lead of about
  50 ps: with the DIP row at the north-east corner no net of the tree comes earlier there. S10 keeps 39.8
  ps after the tree and the block +43.4 ps at sign-off.
* Setup at SS is +43.4 ps, under 3.1's +56.0 ps (above).
* The drop is analysed with the bumps on the block's own 50 um grids; the offsets at which other pipelines
  would see a common bump grid are not analysed (design review H15).
* DRC is checked in the windows that the sign-off run draws.
* Figures that involve the SRAM macros are estimates on their typical-only views.
