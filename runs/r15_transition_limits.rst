r15: frozen database rebuilt with transition limits
===================================================

The constraints had no transition limit, so data edges up to the libraries'
320 ps, a third of the period, passed sign-off. Both modes' SDC now limit data
to 150 ps and clocks to 80 ps, derived in the layout guide, and the sign-off
configuration holds the design to the data limit (``timing.max_slew_ns``).
The layout steps repair 10% inside the limits, and the hold ECO repairs
transitions again on the extracted routed design. The RTL stayed frozen at
48b4507.

On r14's routed design, which was built without the limits, sign-off's worst
edge was 217 ps at SS (``rebuffer4132/A``), and by the layout's own
parasitics 1,613 pins were over 150 ps and 7 SRAM clock pins over 80 ps.

First build
-----------

The first build with the limits (commit a5e7f98) was stopped during its
sign-off run, once the electrical check had failed::

    FAIL  electrical   6 of 13 items passed
            fail slew/func/SS: 2 pins over; worst scan_out[19] 0.2055 ns (at most 0.15), scan_out[9] 0.1678 ns (at most 0.15)
            fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_in[0]

The scan-out buffers sat at the chain ends, up to 200 um from the east leg,
and were kept from repair. The layout's own report also showed the SRAM clock
repeaters at 85 to 88 ps against the 80 ps clock limit, since one BUFx6f copy
of the tree's driver fed eight repeated wires at a 50 um step. Repair may now
buffer the scan-out wires, and each SRAM clock trunk has a BUFx12f driver with
repeats every 40 um. In the rebuild ``scan_in[0]`` reaches its first flop
through a hold buffer.

Rebuild from clean
------------------

Commit ecf8624 was built from an empty build folder with six threads
(``make finish``, 7 minutes) and signed off whole, with ``--record``, in a
clean clone. The clone had no lock folder beside it, so the lock check was not
applicable there. The run ended::

    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    SIGNOFF PASS l4lb_rewrite: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The floorplan and scan check, the scan shift through all 24 chains, the
four-state check after each reset on the RTL and on the final netlist, and the
Vt share passed on its final netlist and DEF. This database is the start of
the kit update ECO (r16).

=================================  ===================  ===================
Figure                             r14                  r15
=================================  ===================  ===================
Worst data edge, SS/TT/FF (ps)     217/152/121          105/81/75
Worst clock edge at a register     not limited          40.3 ps at TT
Setup WNS, func, SS/TT/FF (ps)     +58.3/+169.7/+227.0  +40.9/+151.3/+210.7
Hold WNS, func, SS/TT/FF (ps)      +22.0/+15.4/+4.3     +21.2/+12.8/+8.5
Static drop, worst rail            1.47%                1.37%
Clock skew, latency at SS          18.8 ps, 256 ps      16.2 ps, 280 ps
Power, workload at TT              97.8 mW              99.2 mW
Synthesized cells                  41,178               42,351
Placed cells, taps                 56,672, 8,301        62,627, 8,301
Wire length                        407 mm               412 mm
DRC markers judged                 0                    0
=================================  ===================  ===================

The limits cost 17 ps of setup at SS and 1,173 cells in synthesis, which reads
the same SDC, and repair added about 4,800 more in the layout. 41 ps of setup
at SS is what is left for the kit update.
