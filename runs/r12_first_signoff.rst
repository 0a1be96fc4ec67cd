r12: first whole sign-off
=========================

``make signoff`` emptied the build folder, rebuilt the design from the RTL of commit 48b4507
to GDS with the layout settings of r11, and ran the whole sign-off and the project's own
scripts. It took 33 minutes on eight cores. The verdict was SIGNOFF FAIL with 24 checks passed
and five failed::

    FAIL  crossings    6 of 7 items passed
    FAIL  slack        34 of 36 items passed
    FAIL  ir           0 of 2 items passed
    FAIL  drc          3 of 5 items passed
    ERROR record       0 of 1 items passed

Bench, coverage (99.2% of lines, 98.3% of branches), mutants, gate-level simulation,
equivalence, RTL match, structure, power, routing, LVS, clocks, constraints and exceptions
passed. So did the floorplan check, the scan shift through all 24 chains, the four-state check
of the control outputs and the Vt share.

Failures
--------

``crossings``: a shift-mode entry named both reset pins, but sign-off searches no crossings in
shift mode, so the entry matched nothing. It was removed, since the functional entry covers both
pins.

``slack``: one endpoint misses hold at FF by 0.4 ps in both modes::

    fail hold/func/FF: -0.000435 ns (at least 0), u_table_write_sync.w_data[82]$_DFFE_PP_/QN
        to u_dip_table.u_dip_bank3.u_macro/wd_in[82]; 1 of 29196 endpoints miss

The flow's own estimate at FF was +10 ps, so the difference lies between the flow's parasitics
and sign-off's extraction. A hold repair on the routed database, with sign-off's parasitics, is
the fix.

``ir``: both rails drop about twice the limit::

    fail drop/VDD: 6.2947 % (at most 3), 44.1 mV at clkbuf_leaf_10__015375_ (54, 62.91)
    fail drop/VSS: 6.0764 % (at most 3), 42.5 mV at clkbuf_leaf_15__015380_ (9.126, 47.52)

The worst VDD point lies 4 um from a feed point, so the drop is in the grid below M8 and in its
via stacks rather than in the distance between bumps.

``drc``: the grid's via stacks between M6 and M8 break two rules that stock blocks don't::

    fail rule/M7.W.2: 13 of 'Max. horizontal width of M7 : 640nm'
    fail rule/V6.S.1-2-3: 5168 of 'Min. spacing between V6 : 45nm'

``record``: ``runs/signoff.csv`` does not exist yet. It is written with ``--record`` once the
layout signs off.

============================  ===========================
Figure                        r12
============================  ===========================
Setup WNS, func, SS/TT/FF     +76.3 / +181.9 / +235.8 ps
Hold WNS, func, SS/TT/FF      +17.0 / +14.0 / -0.4 ps
Hold WNS, shift, SS/FF        +6.0 / -0.4 ps
Static drop, VDD / VSS        6.29% / 6.08%
Power, workload at TT         98.3 mW (57.1 mW macros)
DRC markers judged            5,181
Placed cells, taps            56,903, 8,305
Synthesized cells             41,178
Wire length                   410 mm
============================  ===========================
