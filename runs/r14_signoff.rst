r14: whole sign-off from clean after the grid and hold fixes
============================================================

``make signoff SIGNOFF_FLAGS=--record`` emptied the build folder at commit aefa0a2, rebuilt the
design from the frozen RTL to GDS with r13's grid and the hold ECO stage, wrote the hand-off
views, ran the whole sign-off and then the project's own scripts. It took 29 minutes on eight
cores. Every check passed but one::

    FAIL  record       0 of 1 items passed
            fail pending/*: nothing fails under the pending row l4lb_rewrite:record: remove the row
            note: 16 figures were written to runs/signoff.csv, not compared

The record row had been listed while ``runs/signoff.csv`` did not exist. The run wrote the file,
so the row was removed and the file committed. The floorplan check, the scan shift through all
24 chains, the four-state check after each reset and the Vt share passed on the final netlist
and DEF.

==============================  ===================  ===================
Figure                          r12                  r14
==============================  ===================  ===================
Setup WNS, func, SS/TT/FF       +76.3/+181.9/+235.8  +58.3/+169.7/+227.0
Hold WNS, func, SS/TT/FF        +17.0/+14.0/-0.4     +22.0/+15.4/+4.3
Hold WNS, shift, SS/FF          +6.0/-0.4            +11.8/+4.3
Static drop, worst rail         6.29%                1.47%
DRC markers judged              5,181                0
Clock skew, latency             17.6 ps, 258 ps      18.8 ps, 256 ps
Power, workload at TT           98.3 mW              97.8 mW
Placed cells, taps              56,903, 8,305        56,672, 8,301
Wire length                     410 mm               407 mm
==============================  ===================  ===================

Setup at SS lost 18 ps against r12, because the M7 straps take 4% of M7's tracks. The margin
left for the kit update is therefore 58 ps at SS before its 12% rise in M1 to M4 capacitance.

Verdict run
-----------

With the record written and the stale row removed, ``signoff run signoff/l4lb_rewrite.toml`` ran
again, whole, on r14's layout at commit b7498ec. Its figures matched the record::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS l4lb_rewrite: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
