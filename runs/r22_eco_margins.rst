r22: the 1.1 ECO with the ECO database's hold and transition margins kept
==========================================================================

r20 left the 1.1 database's hold slack at FF at +4.494 ps by sign-off's count, against +4.496 ps
in the ECO database, on the same worst path (``u_header_builder.s10_head[434]`` to
``s11_head[434]``). The path was not touched, but nets of the patch were rerouted beside it, and
the ECO repaired hold only below the kit update's 4 ps margin. Release 1.1 must keep the ECO
database's hold and transition margins at FF and SS, so this run changes only the 1.1 ECO's
repair margins, at commit e63584f. The patch, the RTL and both 1.0 databases are unchanged.

Hold margin alone
-----------------

With hold repaired 5 ps inside the limit, the first round found 12 endpoints under the margin and
inserted 13 hold buffers, and the second round 3 more. Hold at FF rose to +5.2 ps in the ECO's
own record, but the new buffers' loads took one transition at SS to 147.5 ps
(``_059998_/B2``), where the ECO database's worst is 145.4 ps (``_059085_/C2``). That trial
was not kept.

Hold and transition margins
---------------------------

Transitions are now also repaired 3% inside the 150 ps limit, so every pin above 145.5 ps is
mended. The ECO database has none, so the margin acts only on pins that the ECO itself slows::

    [INFO RSZ-0046] Found 12 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 13 hold buffers.
    func_eco: round 1 after repair, setup WNS 40.0 ps at slow, hold WNS 5.1 ps at fast, 0 pins over the transition limits
    func_eco: round 1 routed and extracted, setup WNS -58.3 ps at slow, hold WNS 4.9 ps at fast, 14 pins over the transition limits
    [INFO RSZ-0039] Resized 5 instances.
    [INFO RSZ-0038] Inserted 16 buffers in 16 nets.
    [INFO RSZ-0032] Inserted 3 hold buffers.
    func_eco: round 2 routed and extracted, setup WNS 27.9 ps at slow, hold WNS 5.1 ps at fast, 0 pins over the transition limits
    func_eco: 300 cells added, 18 removed, 13 resized, 3 moved, 616 nets rerouted

The ECO's record, which times each corner in a session of its own on OpenROAD's extraction:

======================================  ========================  ========================  ========================
Figure                                  1.0 ECO database          r20                       r22
======================================  ========================  ========================  ========================
Cells added, removed, resized, moved                              270, 18, 10, 5            300, 18, 13, 3
Setup WNS at SS, TT, FF (ps)            +40.5, +149.6, +212.1     +40.1, +149.3, +211.2     +40.1, +149.4, +211.1
Hold WNS at SS, TT, FF (ps)             +18.3, +10.2, +4.5        +18.4, +10.3, +4.5        +18.4, +10.3, +5.1
Worst data edge at SS, TT, FF (ps)      145.4, 123.2, 115.4       145.4, 123.2, 115.4       145.4, 123.2, 115.4
======================================  ========================  ========================  ========================

Sign-off
--------

``signoff run signoff/l4lb_rewrite_1_1.toml --record`` on this database ended::

    PASS  frozen       5 of 5 items passed, 440 s
    PASS  equiv        6 of 6 items passed, 566 s
    PASS  rtl          7 of 7 items passed, 843 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS l4lb_rewrite_1_1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

with ``cells_moved`` 3 (at most 643). Sign-off's own figures against the ECO database (its run in
r21):

======================================  ========================  ========================
Figure                                  1.0 ECO database          1.1 database (r22)
======================================  ========================  ========================
Cells added, removed, resized, moved                              300, 18, 13, 3
Nets rerouted (sign-off's count)                                  793
Setup WNS at SS, TT, FF (ps)            +40.6, +151.7, +210.1     +39.4, +151.2, +208.7
Hold WNS at SS, TT, FF (ps)             +18.3, +10.1, +4.50       +18.4, +10.3, +5.08
Worst transition at SS, TT, FF (ps)     145.51, 123.16, 115.39    145.46, 123.12, 115.36
Static drop, worst rail                 1.38% (9.6 mV)            1.38% (9.6 mV)
Power on the workload, TT (mW)          99.1                      99.2
Cell area (um2)                         8,999                     9,029
Wire length (um)                        414,631                   417,847
Clock skew (ps)                         15.9                      15.7
======================================  ========================  ========================

Hold and transitions at every corner are now at least as good as the ECO database's. The worst
hold path at FF is now ``s10_head[497]`` to ``s11_head[497]``, at +5.08 ps. Setup at SS gave up
1.2 ps to the buffers, on the new cones' paths, and stays at +39.4 ps.
