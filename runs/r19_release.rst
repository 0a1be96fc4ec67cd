r19: release run of both databases from an empty build folder
=============================================================

``make signoff SIGNOFF_FLAGS=--release`` ran at commit 2feccbe in a fresh
checkout with an empty build folder and six threads. It rebuilt the frozen
database, derived the updated kit, applied the kit update ECO with the
inverter fold, wrote and checked both view sets, ran both sign-off
configurations with the release bars and then the project's own scripts on
both final databases. It took 91 minutes; CI and a DRC run with another seed
shared the machine for part of it, which stretched both sign-off runs'
routing and DRC checks against r17's 70 minutes.

The frozen DEF came out byte for byte equal to that of r15 (and r17), and the
ECO DEF and netlist equal to those of r18, so every figure of those runs
stands for this one too, and the record check passed on both configurations.

Frozen database::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  electrical   13 of 13 items passed, 416 s
    PASS  slack        36 of 36 items passed, 436 s
    PASS  drc          3 of 3 items passed, 2090 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS l4lb_rewrite: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

ECO database::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  electrical   13 of 13 items passed, 342 s
    PASS  slack        36 of 36 items passed, 366 s
    PASS  frozen       6 of 6 items passed, 488 s
    PASS  drc          3 of 3 items passed, 1684 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS l4lb_rewrite_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The ECO stage's own lines in this run::

    kit_eco: 245 cells added, 13126 resized, 3193 moved, 26639 nets rerouted
    min_moves: fewest cells that must move, keeping each row's order: 3081
    min_moves: cells that moved: 3193

Both view checks passed (``CHECK VIEWS PASS`` for each set), and on both
databases the floorplan and scan check (28 of 28), the scan shift through all
24 chains, the four-state check after each reset on the RTL and on the final
netlist, and the Vt share passed. ``make signoff`` ended with status 0.

Sign-off's DRC runs its deck on 125 of the die's 625 windows of 10 um. Three
more draws on r18's ECO database, which is byte for byte this run's
(``signoff run signoff/l4lb_rewrite_eco.toml --only drc --seed N``), each
checked another 125 windows. The draws are independent, so they overlap, and
the union of the windows was not counted. All three passed, with markers only
in the 13 rules that stock blocks break too:

====  ========  ==================
Seed  Verdict   Markers not judged
====  ========  ==================
1     pass      70,469
2     pass      75,177
3     pass      75,140
====  ========  ==================
