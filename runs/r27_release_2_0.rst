r27: release run of the 2.0 database from an empty build folder
================================================================

Release 2.0 was signed off at commit ae7e3c1 in a fresh checkout with an empty build folder. ``make
signoff-2-0 SIGNOFF_FLAGS=--release`` rebuilt the frozen database, the updated kit, the ECO database,
the patched RTL and the 1.1 database (``make eco-1-1``), laid release 2.0 out from synthesis
(``make flow-2-0``), wrote and checked the 2.0 views, signed the 2.0 database off with the release
bars and ran the project's own scripts on it. It took 30 minutes and ended with status 0::

    CHECK VIEWS PASS
    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        36 of 36 items passed, 200 s
    PASS  frozen       4 of 4 items passed, 229 s
    PASS  equiv        6 of 6 items passed, 290 s
    PASS  clocks       16 of 16 items passed, 1017 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    figures: ... cell_area_um2=8756.3 wire_length_um=4.4283e+05 power_mw=96.585 period_ns=0.909
             setup_slack_ns=0.078046 hold_slack_ns=0.009139 ...
    SIGNOFF PASS l4lb_rewrite_2_0: 30 passed; not applicable: antenna, rebuilt, levels, faults

The figures are r26's, which the ``record`` check compared with ``runs/signoff.csv``. The frozen
DEF, the ECO DEF, the 1.1 DEF and netlist, and the 2.0 DEF and netlist came out byte for byte equal
to those of the working build that r26 signed off. In that build a partial sign-off of the 1.1
database (placement, parasitics, slack, corners, clocks, electrical, IR and power) gave the cell
area, power, setup and hold of r22 and r23 to the last digit.

On the 2.0 database the floorplan and scan check (28 of 28), the scan shift through all 24 chains,
the four-state check after each reset on the RTL and on the final netlist, and the Vt share (SLVT
0.79% of 61,273 instances) passed.

CI (``.ci/run``) passed from a clean clone at ae7e3c1 with no ``HOME`` in 668 s while this run
shared the machine.

An earlier release run at commit 2330a83, with the routed hold margin of 6 ps, also ended SIGNOFF
PASS with the release bars (hold +7.7 ps at FF, 1,839 hold cells). The margin was then raised to
reach the frozen database's hold (r26, T15).

Not run: ``make signoff`` as a whole, which would also have repeated the frozen, ECO and 1.1 sign-off
runs, and a DRC draw beyond sign-off's 125 of 625 windows. The databases of r21 and r23 were not
kept, so the 1.0 and 1.1 rebuilds were held to them by sign-off's figures, not byte for byte.
