r41: release run of 3.2 and 4.1
===============================

Releases 3.2 and 4.1 were signed off at commit 0e6a624 in a fresh checkout with an empty build folder, placed
beside the locked copy of the limits and the testbench so that sign-off's ``lock`` check compared them.
``make signoff SIGNOFF_FLAGS=--release`` built the updated kit and the 3.1 and 3.2 RTL, the 3.0 and 4.0 layouts
side by side and then the 3.2 and 4.1 layouts side by side, held the four databases to ``runs/manifest.tsv``,
ran the table-write tests on the 3.2 RTL and on the 3.1 RTL at 16 and 12 members, wrote and checked the four
view sets, compared the mended abstracts and port arcs with those of 3.0 and 4.0, signed 3.2 and 4.1 off with
the release bars and ran the project's own scripts and the hold-cell count on each. It took 77 minutes and
ended with status 0::

    manifest: 12 views compared, 0 mismatches in 11.2 s
    MANIFEST CHECK PASS
    bench: 3 runs passed, 0 failed                      (3.2 RTL, MEMBERS 16 and 12)
    bench-mend-unmended: write_reset fails on the unmended RTL with MEMBERS 16, as it must
                                                        (and the same for write_order and write_hitless,
                                                        at 16 and at 12 members)
    CHECK VIEWS PASS                                    (3.2 and 4.1)
    LEF COMPARE PASS                                    (3.2 against 3.0, 4.1 against 4.0, each with its
                                                        failing case)
    SIGNOFF PASS l4lb_rewrite_3_2: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS l4lb_rewrite_4_1: 30 passed; not applicable: antenna, rebuilt, levels, faults

Every database came out byte for byte as the manifest holds it: 3.0 and 4.0 as in r39, and 3.2 and 4.1 as in
r40. Both runs passed ``lock`` and ``record`` (18 figures equal to ``runs/signoff.csv``), so the figures of r40
stand. The bench now carries the repeated GO of ``write_reset``, which r40's did not: coverage of the 3.2 RTL
rose to 99.6% of lines and 98.9% of branches, and the mutant draws caught 29 of 30 and 19 of 20 as in r40.

On both databases the floorplan and scan check (28 of 28 on the routed 3.2 DEF, 26 of 26 on the routed 4.1 DEF
with the rectangle's settings, and ``tests/cases/bad_floorplan_4_0.def`` failing 32 checks), the scan shift
through all 24 chains of 582 and 583 flops, the four-state check after each reset on the RTL and on the final
netlist, and the Vt share (SLVT 3.05% and 0.76%) passed. The hold-cell counts passed with their failing
limits::

    hold_cells: PASS 1822 hold cells, at most 2000        (3.2)
    hold_cells: FAIL 1822 hold cells, more than 1821
    hold_cells: PASS 1528 hold cells, at most 2000        (4.1)

The run did not rebuild the databases of releases 1.0 to 3.1 or their ECOs, which ``make signoff`` at commit
5d1996b rebuilds (r39). DRC is checked in the windows that each sign-off run draws.
