r40: the mended databases 3.2 and 4.1
=====================================

r40 lays the 3.2 RTL, the 3.1 RTL with the table-write mend of ``eco/table_write.patch``, out twice: in the
L with the 3.0 stages and settings (``make flow-3-2``, eight threads) and in the rectangle with the 4.0
stages, settings and pin places (``make flow-4-1``, seven threads). Each database is then signed off with
its own configuration (``signoff/l4lb_rewrite_3_2.toml``, ``signoff/l4lb_rewrite_4_1.toml``, ``--record``).

The mend
--------

Two faults of the table-write channel lost or misplaced writes with no sign at the ports
(``doc/design_review.rst``, M1 and M2). The APB side ended a request on an acknowledge that a core reset
had already cancelled, so a VIP or CONFIG write was lost to a reset late in its handshake. And any empty
slot still in the pipeline performed the write that the core held when it reached that write's stage, so
under slow egress a VIP, FLIP or pool write's slot performed the next DIP, CONFIG or pool write ahead of
heads accepted before its GO. The patch drops BUSY with the request as soon as the acknowledge is seen,
holds a GO that meets the old acknowledge in ``go_waiting``, keeps the core's busy level low in ACK, and
lets only the slot made for the open write perform it (``live_q`` in ``pipe_ctrl``). It adds 10 ``clk``
registers and 1 ``pclk`` register (13,969 scan flops against 13,958).

The tests ``write_reset``, ``write_order`` and ``write_hitless`` fail on the 3.1 RTL at ``MEMBERS`` 16 and
12 and pass on the 3.2 RTL (``make bench-mend-unmended bench-mend``, ``doc/verification.rst``).

The first 3.2 layout
--------------------

The first 3.2 layout took the patch's first form, in which BUSY also waited for the registered request to
fall, and 3.0's hold margin of 2 ps after the tree. The flow's own report after the routed ECO read setup
+44.7 ps at SS and hold +8.9 ps at FF, but it kept 2,587 hold cells, over the specification's 2,000, where
3.0 has 1,930. As for 4.0 (``runs/r37_trials_4_0.rst``, T18), the tree step now repairs only paths more than
10 ps short and the routed hold ECO, on extracted parasitics, does the rest (``flow/config_3_2.mk``). With
the final patch that gave 1,822 hold cells, setup +46.7 ps and hold +8.6 ps in the flow's report. The
4.1 layout took the 4.0 settings unchanged and kept 1,528.

Global route left 44 gcell edges over capacity in 3.2, against 15 in 3.0, and 10 in 4.1, against 2 in 4.0.
Detailed routing ended with no violation in both, and sign-off's routing, DRC and LVS checks passed.

Results
-------

Some lines of the 3.2 sign-off run::

    setup/func/SS: 0.050522 ns (at least 0), u_member_select.s5_total[8]$_DFF_P_/QN to u_member_select.s6_sum[15]$_DFF_P_/D
    hold/func/FF: 0.009187 ns (at least 0), u_ingress_stage.s0_head[44]$_DFF_P_/QN to u_head_pipe.s1_fields[72]$_DFF_P_/D
    hold/func/SS: 0.010923 ns (at least 0), in_desc[196] to u_ingress_stage.skid_desc[196]$_DFF_P_/D
    slew/func/SS: 0 pins over; worst rebuffer5169/A 0.1161 ns (at most 0.15)
    frozen: ports, pins, pin order and outline as in the 3.0 database

and of the 4.1 run::

    setup/func/SS: 0.053918 ns (at least 0), u_head_pipe.s5_outcome[21]$_DFF_P_/QN to u_member_select.s6_sum[16]$_DFF_P_/D
    hold/func/FF: 0.007726 ns (at least 0), scan_in[6] to u_header_builder.s10_hop_limit[6]$_DFF_P_/SI
    hold/func/SS: 0.013125 ns (at least 0), in_head[239] to u_ingress_stage.skid_head[239]$_DFF_P_/D
    slew/func/SS: 0 pins over; worst load_slew9065/A 0.1101 ns (at most 0.15)
    frozen: ports, pins, pin order and outline as in the 4.0 database

=====================================  =====================  =====================  =====================  =====================
Figure                                 3.1 (r35)              3.2 (r40)              4.0 (r38)              4.1 (r40)
=====================================  =====================  =====================  =====================  =====================
Outline                                L                      L                      rectangle              rectangle
Setup at SS, TT, FF (ps)               +56.0, +153.3, +194.6  +50.5, +152.9, +192.0  +43.4, +136.6, +185.8  +53.9, +148.3, +191.8
Hold at FF, SS, TT (ps)                +9.5, +20.6, +14.0     +9.2, +10.9, +11.1     +9.0, +12.5, +11.8     +7.7, +13.1, +10.4
Worst data transition at SS (ps)       113.1                  116.1                  101.5                  110.1
Power on the workload at TT (mW)       103.74                 104.50                 103.36                 103.60
Static IR drop, VDD and VSS            1.56% worst rail       1.31%, 1.63%           1.30%, 1.46%           1.40%, 1.51%
Cell area (um2)                        8,818.0                8,874.8                8,782.9                8,792.0
Utilization at placement (own script)  48.8%                  48.9%                  49.0%                  49.0%
Hold cells, routed                     1,930, 156 um2         1,822, 149 um2         1,498, 124 um2         1,528, 116 um2
Wire length (um)                       445,311                472,236                436,971                452,518
Global route: edges over capacity      15 (3.0's layout)      44                     2                      10
SLVT share (own script)                1.1% of 61,579         3.1% of 61,935         1.2% of 60,869         0.8% of 60,987
Clock latency, mean at SS (views)      204.4 ps               229.2 ps               217.7 ps               216.9 ps
Scan chains                            581 and 582 flops      582 and 583 flops      581 and 582 flops      582 and 583 flops
=====================================  =====================  =====================  =====================  =====================

Hold cells by destination (``make hold-cells-3-2 hold-cells-4-1``):

=================================  ===============  ===============
Destination                        3.2, um2         4.1, um2
=================================  ===============  ===============
Register D, other clock gate       1,055, 92.5      597, 46.5
Register D, from an input port     752, 55.8        904, 67.1
Scan input                         15, 1.2          25, 1.9
Other                              0                2, 0.2
Total                              1,822, 149.5     1,528, 115.6
=================================  ===============  ===============

Setup at SS is 5.5 ps under 3.1's in 3.2, on the multiply of S6, and 10.5 ps over 4.0's in 4.1. Both worst
paths end in the member select's S6 adder, away from the changed registers. 3.2's ``clk`` tree comes 24.8 ps later than 3.0's on average at SS, and its wires are 6% longer;
its SLVT share rose from 1.1% to 3.1%, well within the 35% limit.

The project's scripts and the views
-----------------------------------

On both databases the floorplan and scan check (28 of 28 on the routed 3.2 DEF, 26 of 26 on the routed 4.1
DEF; 30 of 30 and 27 of 27 at placement), the scan shift through all 24 chains, the four-state check after
each reset on the RTL and on the final netlist and the Vt share passed. The views were written and checked
(``make views-3-2 check-views-3-2 views-4-1 check-views-4-1``, CHECK VIEWS PASS), and the abstracts equal
those of 3.0 and 4.0, 2,125 pins with no difference, while the same check fails on an abstract with one pin
moved (``make view-arcs-3-2 view-arcs-4-1``). The pictures ``doc/layout_3_2.png`` and ``doc/layout_4_1.png``
are drawn from the two DEFs (``make doc-picture-3-2 doc-picture-4-1``).

What failed or went unchecked
-----------------------------

* The first sign-off run of 3.2 failed ``design``: the bench held 15 runs, against at most 12. The
  table-write tests now share the runs of ``backpressure``, ``flip`` and ``core_reset``. In CI the combined
  ``flip,write_hitless`` run then failed, since ``flip`` leaves the bench taking the first edge with
  ``in_ready`` low as a write's slot, which back-pressure makes wrong; each table-write test now clears
  that setting.
* Global route left 44 edges over capacity in 3.2 (above), which detailed routing cleared. The congestion
  map was not studied.
* DRC is checked in the windows that the sign-off run draws.
* Figures that involve the SRAM macros are estimates on their typical-only views.
