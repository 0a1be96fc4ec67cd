r24: baseline for release 2.0, the 1.1 RTL laid out on the updated kit
======================================================================

Release 2.0 lays the 1.1 function out again on the updated kit, to recover the hold padding that every
database so far carries. Before anything changes, r24 lays out the 1.1 RTL with the 1.0 flow, settings and
clock structure, from synthesis on the updated kit's Liberty, LEFs, wire RC and extraction rules, with the
banned cells barred (``make base-2-0``, in ``build/base_2_0``). The 1.1 database cannot serve as the
baseline, because the kit update folded 4,356 hold buffers into the inverters ahead of them, so its cells no
longer tell padding from needed inversion.

The run went through routing, the routed hold ECO and the GDS without a stop. The ECO found nothing to do on
extracted parasitics::

    eco: before, hold WNS 9.0 ps at fast, setup WNS 38.9 ps at slow
    eco: 0 cells added or resized

Hold cells
----------

``make base-2-0 BASE20_TARGET=hold-cells`` counts the cells that hold repair inserted (named ``hold*``) in
the netlist after the tree and in the final one, and follows each chain to the pin it pads
(``scripts/hold_cells.py``). A chain that feeds logic is followed to the register that the logic reaches.
The launch side is the set of registers and ports in the fan-in of the chain's first cell. Power is each
cell's share in the sign-off power check's ``instances.tsv`` on the workload at TT.

=================================  =======================  ===============================================
Destination                        After the tree           Routed (cells, um2, uW)
=================================  =======================  ===============================================
Register D, other clock gate       5,239                    6,841, 538.3, 1,609
Register D, same clock gate        0                        0
Register D, from an input port     4,619                    4,673, 398.5, 1,279
Scan input                         252                      320, 23.4, 32
SRAM input, output port, other     0                        0
Total                              10,110 (800.5 um2)       11,834, 960.2 um2, 2.92 mW
=================================  =======================  ===============================================

The routed cells are 8,490 BUFx2 and 3,344 BUFx4, all RVT. Global routing's repair added the 1,724 cells
between the two counts, at the same 10 ps margin as the tree's. "Other clock gate" includes the launches from
registers on no gate or on ``pclk`` (the staged write entry, ``wr_data`` to ``w_data``).

Sign-off's own figures on the routed baseline (``signoff run signoff/l4lb_rewrite_2_0.toml --only
placement,power -D layout=build/base_2_0``, in its own folder)::

    figures: die_area_um2=60025 core_area_um2=58944 cell_area_um2=9445.1 power_mw=100.55

The hold cells are 10.2% of the standard-cell area and 2.9% of the block's power.

Why they are there
------------------

``make base-2-0 BASE20_TARGET=hold-slack`` takes the hold cells out of the database after the tree again and
lists every endpoint under 12 ps of hold slack at FF, as repair saw it (``flow/report_hold_slack.tcl``,
``scripts/hold_slack_table.py``)::

    endpoints by start                   < -20   < -10     < 0     < 4     < 8    < 12   total
    from an input port                     824     347     483       4       0       0    1658
    from an ungated or pclk register        76     158     128      91      74      92     623
    other clock gate                         0       0     270    1124    1720    1788    4919
    scan input                               0       0       1      10      60     216     293

Three causes stand out.

* Between clock gates, only 270 endpoints miss hold at all. The other 4,649 under 12 ps are padded for the
  layout's own 10 ps hold margin. A typical case is ``u_head_pipe.s6_fields[460]`` to ``s7_fields[460]``,
  with no logic between. The two gates hang on different branches from the root buffer
  ``clkbuf_0_clk``, which is the common point, and each gate has a tree of three levels below it. The
  launch clock arrives at 168.4 ps and the capture clock at 202.3 ps at FF with the derates, of which
  5.0 ps is given back as common path pessimism. Without derates the capture is 15 ps later. The launch
  gives 38.7 ps (clock to output 33.6, inverter 5.1), against 8.0 ps of uncertainty, 5.8 ps of hold time
  and the 29 ps clock difference, so the path is 4 ps short and repair adds two BUFx2 for 10 ps of margin.
* The inputs change at the mean clock arrival. For ``in_head[100]`` to ``u_ingress_stage.skid_head[100]``
  the reference register's clock arrives at 167.4 ps with the early derate and the skid register's at
  192.8 ps with the late one, and no common path is credited. With 8 ps of uncertainty and 6.8 ps of hold
  time the path needs 33 ps, and the input buffer gives 13. Every bit of ``in_head`` and ``in_desc`` needs
  two or three cells, in front of both the skid and the stage 0 register.
* In shift mode ``pclk`` and ``clk`` come from the tester in phase, and the staged write entry crosses from
  the short ``pclk`` tree into the long ``clk`` tree: ``wr_data[204]`` launches at 119.6 ps and
  ``w_data[204]`` captures at 184.9 ps at FF.

Goals for release 2.0
---------------------

The 2.0 configuration (``signoff/l4lb_rewrite_2_0.toml``) takes its area and power goals from this run,
before any change to the clock structure. The hold cells average 0.0811 um2. Holding them to 2,000 removes
9,834 cells and 797.9 um2, of which at least three quarters (598.4 um2) must come off the area. The spare
cells for metal-only changes add 84.9 um2, 1.03% of the 8,260.5 um2 of standard cells that the placement
holds when they are created. So ``cell_area_um2`` is at most 9,445.1 - 598.4 + 84.9 = 8,931.5, and
``power_mw`` at most 100.5, below the baseline's 100.55.

What was not checked
--------------------

The baseline had no whole sign-off run. Its timing and supply checks (``--only slack,clocks,electrical,ir``)
passed except ``electrical``, which found ``scan_in[0]`` meeting logic with no buffer between.
