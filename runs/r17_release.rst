r17: release run of both databases from an empty build folder
=============================================================

``make signoff SIGNOFF_FLAGS=--release`` ran at commit 0aa6ebc in a fresh
checkout with an empty build folder and six threads. It rebuilt the frozen
database, derived the updated kit, applied the kit update ECO, wrote and
checked both view sets, ran both sign-off configurations with the release
bars and then the project's own scripts on both final databases. It took 70
minutes, of which 29 went to each sign-off run.

The frozen DEF and the ECO DEF and netlist came out byte for byte equal to
those of r15 and r16, so every figure of those runs stands for this one too,
and the record check passed on both configurations.

Frozen database::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  electrical   13 of 13 items passed, 253 s
    PASS  slack        36 of 36 items passed, 258 s
    PASS  drc          3 of 3 items passed, 1295 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS l4lb_rewrite: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

ECO database::

    PASS  frozen       6 of 6 items passed, 424 s
    PASS  electrical   13 of 13 items passed, 308 s
    PASS  slack        36 of 36 items passed, 332 s
    FAIL  goals        3 of 4 items passed, 0 s
            fail cells_moved: 4967 (at most 3546) [open: 4,967 of the frozen database's 70,938 cells and taps moved ...]
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF FAIL l4lb_rewrite_eco (not signed off): 29 passed; failed: goals; not applicable: antenna, rebuilt, levels, faults

With the release bars nothing may be open, so the ECO's one open item fails
the run. Without them, a whole run of the ECO configuration on r17's ECO
database at commit e0d191d, whose sign-off files are those of 0aa6ebc, ended::

    OPEN  goals        3 of 4 items passed, 0 s
    SIGNOFF OPEN l4lb_rewrite_eco (not signed off): 29 passed; open: goals; not applicable: antenna, rebuilt, levels, faults

Both view checks passed
(``CHECK VIEWS PASS`` for each set), and on both databases the floorplan and
scan check (28 of 28), the scan shift through all 24 chains, the four-state
check after each reset on the RTL and on the final netlist, and the Vt share
passed. ``make signoff`` ended with status 2 because of the ECO's failed run.
