r08: first routed layout
========================

r08 took the clock tree of r07's second attempt through global and detailed
routing to a merged GDS, the first routed layout of the block. Detailed
routing ended with no violation in ten seconds, and sign-off's placement,
routing and grid checks passed on its DEF.

Global routing was short of tracks on 82 gcell edges, mostly on M6::

    M6     704571     163454     23.20%     1 /  0 / 50
    Total  5310928    774834     14.59%     4 /  2 / 82
    [INFO GRT-9011] Tightest area (126.5, 122.0) (128.8, 124.3) um: 110% ...

The congestion report put them in two places. Along the pool macros' pin
edge (x 80 to 90 um, y 140 to 160 um) the wires of 512 data pins a macro fan
out. At the inner corner the DIP row stood 2 um below the notch, and
``apb_prdata`` and other nets to the east leg crossed in that strip or over
the banks on M6, since the banks block M1 to M4. The APB unit itself was
placed at the inner corner, next to the core write register that its staged
entry feeds.

Sign-off's timing checks on the DEF found two faults::

    fail port_buffers: 1 ports meet logic with no buffer or pad between: out_ready
    fail hold/shift/FF: -0.02031 ns (at least 0), u_apb_regs.wr_data[30]$_DFFE_PP_/QN
         to u_table_write_sync.w_data[30]$_DFFE_PP_/D; 147 of 29200 endpoints miss

Repair had rebuilt the logic behind ``out_ready`` into an OR2 on the port.
The hold misses are on the staged table entry, from ``pclk`` to ``clk``. In
functional mode the two clocks are asynchronous and the SDC waives hold
between them, so the flow never padded these paths. In shift mode both clocks
come from the tester in phase, and the ``clk`` tree arrives about 90 ps after
the ``pclk`` tree.

The clocks check had not finished after 20 minutes and was stopped once r09
had replaced this layout.

=======================================  ==========
Figure                                   r08
=======================================  ==========
Setup WNS at global route, slow          +40.3 ps
Hold WNS at global route, fast           +10.0 ps
Overflow at global route                 82 edges
Detailed routing violations              0
Sign-off setup, func                     passed
Sign-off hold, shift                     -20.3 ps
Cell area (taps aside)                   9,072 um2
Signal wire length                       444,660 um
=======================================  ==========
