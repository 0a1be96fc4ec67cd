r39: release run of all eight databases
=======================================

Release 4.0 was signed off at commit 5d1996b in a fresh checkout with an empty build folder, placed
beside the locked copy of the limits and the testbench so that sign-off's ``lock`` check compared them.
``make signoff SIGNOFF_FLAGS=--release`` rebuilt the frozen database, the updated kit and the ECO
database, the 1.1 database, the 2.0 layout, the 2.1 database, the 3.0 layout, the 3.1 database on it and
the 4.0 layout, held each to ``runs/manifest.tsv``, wrote and checked the eight view sets, signed each
database off with the release bars and ran the project's own scripts on each, the 3.1 checks of the
patch and the 4.0 checks. It took 135 minutes (8,098 s) and ended with status 0::

    manifest: 24 views compared, 0 mismatches in 19.7 s
    MANIFEST CHECK PASS
    CHECK VIEWS PASS                 (eight times)
    SIGNOFF PASS l4lb_rewrite: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS l4lb_rewrite_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS l4lb_rewrite_1_1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS l4lb_rewrite_2_0: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS l4lb_rewrite_2_1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS l4lb_rewrite_3_0: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS l4lb_rewrite_3_1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS l4lb_rewrite_4_0: 30 passed; not applicable: antenna, rebuilt, levels, faults

Every database came out byte for byte as the manifest holds it: the seven earlier ones as in r36, although
the floorplan, macro, pin, channel, spare and supply-feed scripts now take the outline from the settings,
and the 4.0 database as in r38. Every run passed ``lock`` and ``record`` (18 figures equal to
``runs/signoff.csv``), so the seven earlier configurations, whose bump feed points moved into
``signoff/l4lb_rewrite.bumps_l.toml``, gave their recorded figures. The 4.0 run gave r38's, with its frozen
check against the 3.1 database rebuilt in the same run::

    figures: ... die_area_um2=45019 cell_area_um2=8782.9 wire_length_um=4.3697e+05 power_mw=103.36
             period_ns=0.833 setup_slack_ns=0.043416 hold_slack_ns=0.009016 ...
    frozen ports: 0 changes

On each of the eight databases the floorplan and scan check (28 of 28 on the L's seven, 26 of 26 on the
routed 4.0 DEF with the rectangle's settings), the scan shift through all 24 chains, the four-state check
after each reset on the RTL and on the final netlist, and the Vt share passed. The 3.1 checks of the patch
passed as in r36, and the 4.0 checks, each with its failing case::

    hold_cells: PASS 1498 hold cells, at most 2000
    hold_cells: FAIL 1498 hold cells, more than 1497
    check_floorplan: the bad input fails, as it must (32 checks)            (tests/cases/bad_floorplan_4_0.def)
    view-arcs-4-0 at SS: setup_rising 1802 arcs, change -336.58 to +130.74; hold_rising 1798 arcs, -67.07 to +105.46

CI (``.ci/run``) passed from a clean clone at commit f2398c1 with no ``HOME`` in 19 minutes 49 seconds,
with release 4.0's part beside the rest. The commits between f2398c1 and 5d1996b change documents only.

``make signoff-4-0``, the 4.0 part alone, was then run in the working checkout at commit c6983aa: it rebuilt
the 3.0 and 3.1 databases that its frozen check and view comparison start from and the 4.0 database, wrote
and checked the 3.1 and 4.0 views, and ended SIGNOFF PASS (30 passed, without the release bars) with the
project's scripts and the 4.0 checks passed, in 19 minutes (1,125 s).

Not run: a DRC draw over all windows of each die (each sign-off run draws its own sample), and an IR
analysis of the 4.0 block at the other offsets of a bump grid common to the switch.
