r33: release run of all six databases
=====================================

Release 3.0 was signed off at commit bccaab9 in a fresh checkout with an empty build folder, placed
beside the locked copy of the limits and the testbench so that sign-off's ``lock`` check compared them.
``make signoff SIGNOFF_FLAGS=--release`` rebuilt the frozen database, the updated kit and the ECO
database, the 1.1 database, the 2.0 layout, the 2.1 database and the 3.0 layout, held each to
``runs/manifest.tsv``, wrote and checked the six view sets, signed each database off with the release
bars and ran the project's own scripts on each. It took 106 minutes and ended with status 0::

    manifest: 18 views compared, 0 mismatches in 14.8 s
    MANIFEST CHECK PASS
    CHECK VIEWS PASS                 (six times)
    SIGNOFF PASS l4lb_rewrite: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS l4lb_rewrite_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS l4lb_rewrite_1_1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS l4lb_rewrite_2_0: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS l4lb_rewrite_2_1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS l4lb_rewrite_3_0: 30 passed; not applicable: antenna, rebuilt, levels, faults

Every run passed ``lock`` (the limits and testbench equal to the locked copy) and ``record`` (18 figures
equal to ``runs/signoff.csv``). The five earlier configurations now take their modes from
``signoff/l4lb_rewrite.modes.toml``, and their figures are those recorded before the move. The 3.0 run
gave r32's figures::

    figures: ... cell_area_um2=8818 wire_length_um=4.4531e+05 power_mw=103.74 period_ns=0.833
             setup_slack_ns=0.056005 hold_slack_ns=0.009492 ...

On each of the six databases the floorplan and scan check (28 of 28), the scan shift through all 24
chains, the four-state check after each reset on the RTL and on the final netlist, and the Vt share
passed. The four-state check ran the 1.1 GHz databases at 909 ps and the 3.0 database at 833 ps, from
their design descriptions.

CI (``.ci/run``) passed from a clean clone at bccaab9 with no ``HOME`` in 13 minutes 57 seconds while this
run shared the machine.

A second DRC draw on the 3.0 database of the working build (``signoff run
signoff/l4lb_rewrite_3_0.toml --only drc --seed 2``) also passed, on 125 windows that may overlap the
first draw's.

Not run: a DRC draw over all 625 windows, and a metal-only patch on the 3.0 spare cells.
