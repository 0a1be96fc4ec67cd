r21: release run of the three databases from an empty build folder
===================================================================

``make signoff SIGNOFF_FLAGS=--release`` ran at commit c7af852 (release 1.1) in a fresh checkout
with an empty build folder and six threads. It rebuilt the frozen database, derived the updated
kit, applied the kit update ECO, patched, synthesized and applied the 1.1 ECO, wrote and checked
the three view sets, ran the three sign-off configurations with the release bars and then the
project's own scripts on the three final databases. It took 106 minutes and ended with status
0. CI from a clean clone shared the machine for its first 12 minutes.

The frozen DEF came out byte for byte equal to that of r15 (and r19), the ECO DEF equal to that
of r18, and the 1.1 DEF equal to that of r20, so every figure of those runs stands for this one
too, and the record check passed on all three configurations. The 1.1 netlist came out equal to
the one that ``make equiv-1-1`` proved equal to the patched RTL in r20.

Frozen database::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        36 of 36 items passed, 266 s
    PASS  drc          3 of 3 items passed, 1253 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS l4lb_rewrite: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

ECO database::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  slack        36 of 36 items passed, 314 s
    PASS  frozen       6 of 6 items passed, 421 s
    PASS  drc          3 of 3 items passed, 1367 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS l4lb_rewrite_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

1.1 database::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  slack        36 of 36 items passed, 297 s
    PASS  frozen       5 of 5 items passed, 356 s
    PASS  equiv        6 of 6 items passed, 490 s
    PASS  rtl          7 of 7 items passed, 756 s
    PASS  drc          3 of 3 items passed, 1309 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS l4lb_rewrite_1_1: 30 passed; not applicable: antenna, rebuilt, levels, faults

The ECO stages' own lines in this run::

    kit_eco: 245 cells added, 13126 resized, 3193 moved, 26639 nets rerouted
    min_moves: cells that moved: 3193
    patch_check: 0 points differ, 0 undecided, 0 registers unpaired besides the scan lockup latches
    func_eco: 270 cells added, 18 removed, 10 resized, 5 moved, 549 nets rerouted

The three view checks passed (``CHECK VIEWS PASS`` for each set). On each of the three
databases the floorplan and scan check (28 of 28), the scan shift through all 24 chains, the
four-state check after each reset on the RTL and on the final netlist, and the Vt share passed:

==========  ======================  ==========
Database    SLVT share              Instances
==========  ======================  ==========
Frozen      1.60%                   70,938
ECO         1.78%                   64,372
1.1         1.86%                   64,624
==========  ======================  ==========

CI (``.ci/run``, which runs ``make ci``) passed from a clean clone at c7af852 with no ``HOME``
in 710 s, the 1.1 bench on the patched RTL included.
