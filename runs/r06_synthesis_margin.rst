r06: setup margin from synthesis
================================

r05 placed the RTL with a worst setup slack of -2.2 ps at the slow corner. Its
worst path was the S6 multiply in member select, a chain of eight FAx1 cells
from a stage-5 register to ``s6_sum[17]``::

    1    2.4  118.5  136.1  411.8 v _62163_/SN (FAx1_ASAP7_75t_R)
    1    2.1  107.0   86.0  497.9 ^ _62164_/CON (FAx1_ASAP7_75t_R)
    ...
    1    0.7   69.5   77.9  845.6 ^ _62182_/SN (FAx1_ASAP7_75t_R)
                                  -2.2   slack (VIOLATED)

The S10 checksum operands (``s10_l4_sum``) were built the same way and kept
6.6 ps. FAx1 is the kit's only full adder. Repair can neither size it nor
take it apart, so every carry-save level cost 50 to 136 ps with slews near
120 ps. Synthesis had met the clock by 4 ps by its own estimate of the
layout, which left nothing for placement.

Two synthesis settings were tried on the same RTL, each placed with the
unchanged floorplan. The RTL was not touched.

==========================================  ===========  =========  ===========
Synthesis                                   Cells        Area um2   Placed WNS
==========================================  ===========  =========  ===========
r05: FAx1 allowed, SDC as for sign-off      39,641       18,917     -2.2 ps
FAx1 barred                                 41,218       19,091     +26.1 ps
FAx1 barred, 40 ps more setup uncertainty   41,212       19,090     +45.3 ps
==========================================  ===========  =========  ===========

Without FAx1 the trees map to XOR2x2, XNOR2x2 and MAJx2 cells, which repair
can size. Barring FAx1 alone moved the worst path to the reset fan-out into
the configuration registers (+26.1 ps), short of the 30 ps wanted before the
clock tree. ``constraints/synthesis.sdc`` adds 40 ps of setup uncertainty on
``clk`` for synthesis only, and the layout steps never read it. It costs no
area here.

r06 rebuilt synthesis and placement with both settings. The equivalence check
of the new netlist passed.

=============================================  ==========  ==========
Path group at the slow corner (placement)      r05 (ps)    r06 (ps)
=============================================  ==========  ==========
Worst of ``clk``                               -2.2        +45.3
S6 multiply (``s6_sum``)                       -2.2        +91.0
S10 checksum operands from the DIP banks       +6.6        +45.3
S3 VIP compare (``s3_hit``)                    +151.7      +108.5
S5 pool read                                   +225.0      +155.5
=============================================  ==========  ==========

The worst path now starts at DIP bank 0 and ends at
``u_header_builder.s10_l4_carry[0]``: 240 ps of derated macro read, the bank
select and the carry-save reduction. Utilization over the L rose from 47.1%
to 47.5% (8,055 um2 of cells). All 30 floorplan and scan checks passed. The SRAM paths are estimates, because the macros have a typical
view only.
