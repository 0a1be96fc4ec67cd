r20: release 1.1, the ICMPv6 checksum update as a functional ECO
==================================================================

Release 1.1 updates the ICMPv6 checksum after an IPv6 DNAT like the TCP checksum, in place at
L2 lengths 14 and 18 and by ``csum_flag``, ``csum_offset`` and ``csum_adjust`` at 22
(``doc/interface.rst``). The RTL change is ``eco/icmpv6_checksum.patch`` (four lines in
``header_builder.sv``). It was applied by ``make eco-1-1`` to the 1.0 ECO database of r18, as
rebuilt by r19, with six threads, at commit 9cc7c06. ``rtl/`` and both 1.0 databases are
unchanged.

Failing test first
------------------

The 1.1 bench (``eco/design.json``: every 1.0 run with ``+release=1.1``, and the new run
``+test=icmpv6``) was run once on the 1.0 RTL through ``signoff run --only design,bench``.
Three of its twelve runs failed, and the other nine passed::

    FAIL  bench        13 of 16 items passed, 57 s
            fail run/test=vectors,release=1.1: BENCH FAIL, after: ERROR at 126922.6 ns, edge 139629: head 153 (seen seq 2174691353): out_data or out_desc differs
            fail run/test=checksum,release=1.1: BENCH FAIL, after: ERROR at  2389.6 ns, edge 2629: head 72 (seen seq 72): out_data or out_desc differs
            fail run/test=icmpv6,release=1.1: BENCH FAIL, after: ERROR at   804.3 ns, edge 885: head 0 (seen seq 2720554275): out_data or out_desc differs

The first ICMPv6 case behind 22 bytes of L2 shows the missing adjustment::

    ERROR at  9349.8 ns, edge 10286: head 12 (seen seq 637286964): out_data or out_desc differs
        seen     len=149 vb=64 hit=1 encap=0 reason=0 adj=0000 off=0 flag=0 udp=0 dip=266
        expected len=149 vb=64 hit=1 encap=0 reason=0 adj=e80b off=64 flag=1 udp=0 dip=266 (reasons 00000001)

The 1.0 bench (no ``+release``) still passes every run on the 1.0 RTL, and the 1.1 bench passes
every run on the patched RTL.

Registers and cones
-------------------

The 1.1 netlist, synthesized from the patched copy with the 1.0 script, is proved equal to the
patched RTL (``make equiv-1-1``). Compared register by register with the 1.0 netlist, 20
registers of the header builder's stage S10 take a new next state:

=====================  ==========  ==================================================
Register               Bits        Why
=====================  ==========  ==================================================
``s10_l4_at``          8 and 10    the checksum at bytes 56 and 60 is now also ICMPv6's
``s10_l4_csum_old``    0 to 15     the old checksum read from the head
``s10_csum_flag``      the one     the adjustment flag at L2 length 22
``s10_csum_offset``    6           offset 64 for ICMPv6 at L2 length 22
=====================  ==========  ==================================================

Their fan-in cones hold 389 cells in the 1.1 netlist and 421 in the ECO database, back to
registers and ports. ``scripts/func_eco_patch.py`` copied the 1.1 cones and stopped at 95 nets
that the database already had, each proved equal over every assignment of its support (at most
20 registers and ports). 62 more nets had a database twin by signature, but a larger support,
and were copied. The patch is 268 cells of 31 masters:

=============================================  =======
Cells                                          Count
=============================================  =======
inverters (62 INVx1, made INVx2, and 3 INVx2)  65
AND-OR and OR-AND gates (AO, OA, AOI, OAI)     118
AND, OR, NAND and NOR gates                    73
XOR and XNOR gates                             12
=============================================  =======

A metal-only version would have needed 268 spare gates of those kinds beside the S10 registers.
The database has no spare cells, so the change takes the base layers. The patched netlist was
held against the 1.1 netlist register by register before the layout stage::

    func_eco_patch: 20 registers change, their cones hold 389 cells in the new netlist and 421 in the database
    func_eco_patch: 268 cells to add, 95 database nets reused, 62 nets of equal signature not taken (0 proved unequal, the rest with a larger support than 20)
    patch_check: 0 points differ, 0 undecided, 0 registers unpaired besides the scan lockup latches

An earlier form of the script took a database net on equal random signatures alone. Its patch
differed from the 1.1 netlist in 18 registers, and six rounds that added the witnesses of each
difference to the patterns did not converge, because conditions such as protocol 58 on an IPv6
DNAT hit are too rare for random patterns. The exact comparison replaced it.

The layout stage
----------------

``flow/func_eco.tcl`` applied the patch, swept 18 old gates that no longer drove anything, put
the new cells beside their pins, legalized them with every other cell locked, and repaired and
rerouted in two rounds::

    func_eco: 268 cells added by the patch
    func_eco: 18 gates of the old cones swept
    func_eco: round 1, 268 cells new or changed, 528 nets to reroute
    func_eco: round 1 routed and extracted, setup WNS -56.1 ps at slow, hold WNS 4.3 ps at fast, 14 pins over the transition limits
    func_eco: round 2 after repair, setup WNS 30.1 ps at slow, hold WNS 4.3 ps at fast, 0 pins over the transition limits
    func_eco: round 2 routed and extracted, setup WNS 32.2 ps at slow, hold WNS 4.3 ps at fast, 0 pins over the transition limits
    func_eco: 270 cells added, 18 removed, 10 resized, 5 moved, 549 nets rerouted

The first round repaired on the ECO database's wires, in which the new nets had none, so the new
cones' long wires from the S9 head registers first showed after routing, at -56 ps. The second
round mended them on the extracted wires. A first run with setup repaired 10 ps inside the limit
ended at +25.5 ps at SS, where the database had +40.5 ps. It also let repair size four new
cells down to the xp5 cells that the flow bars. With the flow's ``DONT_USE`` list applied and
setup repaired 30 ps inside the limit, this run ended at +40.1 ps. The router ended both rounds
with no violation.

Sign-off
--------

``signoff run signoff/l4lb_rewrite_1_1.toml --record`` on the 1.1 database ended::

    PASS  frozen       5 of 5 items passed, 502 s
    PASS  equiv        6 of 6 items passed, 651 s
    PASS  rtl          7 of 7 items passed, 1041 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS l4lb_rewrite_1_1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The frozen check found no change of ports, pins, pin order, outline or clock tree against the
ECO database, and the goal read ``cells_moved`` 5 (at most 643). Equivalence compares the final
netlist with the 1.1 netlist, and the RTL check with the patched RTL. The mutant draw over the
patched RTL caught 29 of 30 and 20 of 20, with the same survivor as in 1.0, and coverage was
99.2% of lines and 98.3% of branches. The project's own scripts passed on the 1.1 database: the
floorplan and scan check on the routed DEF, the scan shift through all 24 chains, the four-state
check after each reset on the RTL and on the final netlist, and the Vt share (SLVT 1.86% of
64,624 instances). The 1.1 view set was written and passed its check.

Before and after
----------------

The timing rows are sign-off's; the worst data edge is from the ECO's own record, which times
each corner in a session of its own on OpenROAD's extraction with the updated rules.

======================================  ========================  ========================
Figure                                  1.0 ECO database          1.1 database
======================================  ========================  ========================
Cells added, removed, resized, moved                              270, 18, 10, 5
Nets rerouted (sign-off's count)                                  748
Setup WNS at SS, TT, FF (ps)            +40.6, +151.7, +210.1     +40.2, +151.5, +208.6
Hold WNS at SS, TT, FF (ps)             +18.3, +10.1, +4.5        +18.4, +10.2, +4.5
Worst data edge at SS, TT, FF (ps)      145.4, 123.2, 115.4       145.4, 123.2, 115.4
Static drop, worst rail                 1.38% (9.6 mV)            1.38% (9.6 mV)
Power on the workload, TT (mW)          99.1                      99.2
Cell area (um2)                         8,999                     9,026
Wire length (um)                        414,631                   417,836
Clock skew (ps)                         15.9                      15.7
======================================  ========================  ========================

The worst data edge is the same pin in both databases (``_059085_/C2``, 145.5 ps at SS by
sign-off's count). Hold at FF rounds to +4.5 ps in both, but sign-off reads 4.494 ps against
4.496 ps: 0.002 ps less, on the same worst path (``u_header_builder.s10_head[434]`` to
``s11_head[434]``), whose neighbourhood in the header builder holds rerouted nets of the patch.
The ECO's hold repair acts only below its 4 ps margin, so it left that path alone. Setup at SS
lost 0.4 ps, on the new cones' paths from the S9 head registers to ``s10_l4_csum_old``.

The goal's instances are the ECO database's cells, taps and macros (64,372). Filler and decap
cells are left out of that count and of ``cells_moved``, as the frozen check leaves them out: the
ECO removes the fillers, places the new cells and fills the rows again.

Not run or not checked
----------------------

* The DRC deck ran on 125 of the die's 625 windows, as in every sign-off run, and no other draw
  was made on this database.
* 62 nets of the new cones whose support exceeds 20 registers and ports were copied without an
  exact comparison with the database's nets of equal signature, so the patch may hold logic that
  the database already had.
* The macros' figures rest on their typical-only views and on the specified macro power, and are
  estimates, as for 1.0.
