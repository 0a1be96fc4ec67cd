r42: release run of all ten databases
=====================================

All ten databases that went to integration were signed off at commit 0ba5abd in a fresh checkout with an
empty build folder, placed beside the locked copy of the limits and the testbench so that sign-off's ``lock``
check compared them. ``make signoff SIGNOFF_FLAGS=--release`` built the frozen database, the updated kit and
the ECO database, the 1.1 database, the 2.0 layout and the 2.1 database, the 3.0 and 4.0 layouts side by side,
the 3.2 and 4.1 layouts side by side, the 3.1 database on 3.0 and both benches; held the ten databases to
``runs/manifest.tsv``; wrote and checked the ten view sets; ran the ten sign-off configurations with the release
bars, the project's own scripts on each database, the 3.1 checks of the patch, the 4.0 checks, and the
table-write tests with the 3.2 and 4.1 checks. The layouts and ECOs took 19 minutes, the whole run 219 minutes
(13,124 s), and it ended with status 0::

    manifest: 30 views compared, 0 mismatches in 24.3 s
    MANIFEST CHECK PASS
    CHECK VIEWS PASS                                    (ten times)
    SIGNOFF PASS l4lb_rewrite: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS l4lb_rewrite_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS l4lb_rewrite_1_1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS l4lb_rewrite_2_0: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS l4lb_rewrite_2_1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS l4lb_rewrite_3_0: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS l4lb_rewrite_3_1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS l4lb_rewrite_4_0: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS l4lb_rewrite_3_2: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS l4lb_rewrite_4_1: 30 passed; not applicable: antenna, rebuilt, levels, faults

Every database came out byte for byte as the manifest holds it: the frozen, 1.0, 1.1, 2.0, 2.1, 3.0, 3.1 and
4.0 databases as in r39, and 3.2 and 4.1 as in r40 and r41. All ten runs passed ``lock`` and ``record`` (18 of
18 figures within the bounds of ``runs/signoff.csv``), so the recorded figures of every database stand.

On each database the floorplan and scan check passed (28 of 28 on the eight routed DEFs in the L, 26 of 26 on
the routed 4.0 and 4.1 DEFs with the rectangle's settings, and ``tests/cases/bad_floorplan_4_0.def`` failing
32 checks under both), as did the scan shift through all 24 chains, the four-state check after each reset on
the RTL and on the final netlist, and the Vt share. The 3.1 checks of the patch passed as in r39 (1,930 hold
cells as in 3.0, the GDS layers with their failing case, the DRC of the changed windows with its failing case,
the 3.1 abstract and port arcs against 3.0's). The 4.0 port arcs were compared with 3.1's, and the 4.0, 3.2 and
4.1 checks passed with their failing cases::

    hold_cells: PASS 1498 hold cells, at most 2000        (4.0; the limit 1497 fails)
    hold_cells: PASS 1822 hold cells, at most 2000        (3.2; the limit 1821 fails)
    hold_cells: PASS 1528 hold cells, at most 2000        (4.1; the limit 1527 fails)
    LEF COMPARE PASS                                    (3.1 and 3.2 against 3.0, 4.1 against 4.0,
                                                        each with its failing case)
    bench: 3 runs passed, 0 failed                      (3.2 RTL, MEMBERS 16 and 12)
    bench: 0 runs passed, 3 failed                      (3.1 RTL, MEMBERS 16 and 12, as they must)

The layouts ran side by side twice, and the kit stamp, which each of the two makes reads, gave no error:
``make`` printed no "cannot stat" and the kit was made once.

CI (``.ci/run``) passed from a clean clone at commit 0ba5abd with no ``HOME`` in 15 minutes 21 seconds, beside
this run. The commits after 0ba5abd change documents and run records only.

Not run: a DRC draw over all windows of each die (each sign-off run draws its own sample), and an IR analysis
at the other offsets of a bump grid common to the switch.
