r23: release run of the 1.1 database from an empty build folder
================================================================

The 1.1 database of r22 differs from that of r20, which r21 signed off with the release bars, so
it got a release run of its own, at commit aa04480 in a fresh checkout with an empty build folder
and six threads. ``make eco-1-1`` rebuilt the frozen database, the updated kit, the ECO database,
the patched RTL, its synthesis, the patch and the 1.1 database; ``make views-eco-1-1
check-views-eco-1-1`` wrote and checked the 1.1 views; ``signoff run
signoff/l4lb_rewrite_1_1.toml --release`` signed it off; and the project's own scripts ran on
it. The frozen and ECO databases and their sign-off runs are r21's: nothing that they are built
from changed between c7af852 and aa04480.

A first attempt at commit e63584f stopped in the patch step. The register-by-register
comparison of the 1.0 and 1.1 netlists reported its 20 differing registers in its verdict line,
but its list of points came out with 45 points undecided and 2 differing, while another sign-off
run loaded the machine, and ``tools/changed_registers.py`` refused it::

    Verdict: INCONCLUSIVE (exit 2): points-left under the pairs that names give, 20 compare points seem to differ and 0 are not decided
    changed_registers: some points are undecided, open or unpaired

Five more runs of the same job gave the full list three times with six threads, and 352 and
30,623 undecided points with one thread. The comparisons are now repeated, up to three times,
when their list of points is incomplete (commit aa04480), and this run's first attempt gave the
full list.

The frozen DEF came out byte for byte equal to r15's, the ECO DEF to r18's, and the 1.1 DEF to
r22's.
The run took 43 minutes and ended with status 0::

    CHECK VIEWS PASS
    PASS  lock         1 of 1 items passed, 0 s
    PASS  frozen       5 of 5 items passed, 381 s
    PASS  equiv        6 of 6 items passed, 518 s
    PASS  rtl          7 of 7 items passed, 797 s
    PASS  drc          3 of 3 items passed, 1467 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS l4lb_rewrite_1_1: 30 passed; not applicable: antenna, rebuilt, levels, faults

The ECO stage's lines were r22's::

    changed_registers: 20 registers change their next state
    patch_check: 0 points differ, 0 undecided, 0 registers unpaired besides the scan lockup latches
    func_eco: 300 cells added, 18 removed, 13 resized, 3 moved, 616 nets rerouted

On the 1.1 database the floorplan and scan check (28 of 28), the scan shift through all 24
chains, the four-state check after each reset on the patched RTL and on the final netlist, and
the Vt share (SLVT 1.87% of 64,654 instances) passed.

CI (``.ci/run``) passed from a clean clone at aa04480 with no ``HOME`` in 737 s while this run
shared the machine.

Not run: ``make signoff`` as a whole at aa04480, which would also have repeated r21's frozen and
ECO runs, and a DRC draw beyond sign-off's 125 of 625 windows on this database. One more draw
(``--seed 1``) on r20's 1.1 database passed, with 70,657 markers in the 13 rules that stock
blocks break too.
