Runs
====

Each row is one run of the flow. Slack is setup at the slow corner at the last
stage reached: with ideal clocks and placement parasitics up to placement, and
from global route parasitics once routed. Hold is the worst hold slack at the
fast corner after repair, overflow the gcell edges short of tracks at global
route, and DRC the violations left by detailed routing. Area is standard cells
(taps included, filler cells aside) plus the 12,944 um2 of SRAM macros. From
r13 on, hold is read after the hold ECO, on parasitics extracted as sign-off
extracts them, and from r15 on slack and hold are sign-off's. r16 is the kit
update ECO on r15's database, with the updated kit, and routes incrementally,
so it has no overflow of its own; r18 is the same ECO with the inverters that
drive a single buffer folded into it. r17 rebuilt r15 and r16 byte for byte,
and r19 rebuilt r15 and r18; their rows give the frozen database's figures.
r20 is release 1.1, the functional ECO of the ICMPv6 checksum update on r18's
database, and its RTL is the 1.0 RTL with ``eco/icmpv6_checksum.patch``. r21
rebuilt r15, r18 and r20 byte for byte. r22 is the same ECO with hold and
transitions repaired inside tighter margins, and is the released 1.1 database,
which r23 rebuilt byte for byte. r24 lays the 1.1 RTL out on the updated kit
with the 1.0 flow as the baseline of release 2.0, r25 records the trials of the
2.0 clock structure (the row gives T9's routed ECO), r26 is the 2.0 database and r27 rebuilt it
byte for byte with the release bars. r28 sizes the 2.1 patch on the spare cells and estimates its
timing before routing (the row gives the fitting form's estimate), r29 is the 2.1 database, made
by a functional ECO on all layers of r26, and r30 rebuilt all five databases byte for byte with the
release bars. r31 records the trials of the 3.0 layout at 833 ps (the row gives T14's routed ECO), and
r32 is the 3.0 database, whose slack is at 833 ps, and r33 rebuilt all six databases byte for byte
with the release bars (its row gives 3.0's figures). r34 sizes the 3.1 patch on the 3.0 spare cells
and estimates its timing before routing (with placement estimates for every wire, so its slack lies
below sign-off's), r35 is the 3.1 database, made by a metal-only ECO on r32's database, and r36
rebuilt all seven databases byte for byte with the release bars (its row gives 3.1's figures). r37
records the trials of the 4.0 layout in the derivative switch's rectangle (four floorplans at global route,
then the hold repair to the routed ECO; the row gives T18's ECO check), r38 is the 4.0 database, and r39
rebuilt all eight databases byte for byte with the release bars (its row gives 4.0's figures). r40 lays the
3.2 RTL, with the table-write mend, out in the L and in the rectangle: the 3.2 and 4.1 databases, which r41
rebuilt byte for byte with the release bars (its rows give their figures). r42 rebuilt all ten databases byte for
byte with the release bars (its rows give the figures of 3.2 and 4.1).

====  ==============================  ===================  ========  ========  ======  ========  =====  ==============  ===============================
Run   RTL                             Stage reached        WNS (ps)  TNS (ps)  Hold    Overflow  DRC    Area (um2)      Record
====  ==============================  ===================  ========  ========  ======  ========  =====  ==============  ===============================
r01   flow stand-in (not the design)  global placement     n/a       n/a       n/a     n/a       n/a    16,255          ``r01_reset_inputs.rst``
r02   first full RTL synthesis        synthesis            -36.7     -490      n/a     n/a       n/a    18,896          ``r02_core_size.rst``
r03   same RTL, 245 um outline        detailed placement   -4.1      -4.1      n/a     n/a       n/a    not kept        ``r03_first_placement.rst``
r04   RTL at 70a72ff                  detailed placement   -2.2      -2.2      n/a     n/a       n/a    20,814          ``r03_first_placement.rst``
r05   RTL at 8c68070, from clean      detailed placement   -2.2      -2.2      n/a     n/a       n/a    20,814          this table
r06   FAx1 barred, synthesis margin   detailed placement   +45.3     0         n/a     n/a       n/a    20,999          ``r06_synthesis_margin.rst``
r07   r06, first clock tree           clock tree           -3.1      -10.1     -0.5    n/a       n/a    not kept        ``r07_clock_tree.rst``
r08   SRAMs at clock gate feeds       GDS                  +40.3     0         +10.0   82        0      22,258          ``r08_first_route.rst``
r09   crossing channel, shift hold    GDS                  +50.5     0         +10.0   58        0      22,038          ``r09_crossing_channel.rst``
r10   pool version 0 mirrored         GDS                  +39.6     0         +10.0   9         0      22,052          ``r10_pool_pins.rst``
r11   SRAM clock edges sharpened      GDS                  +39.2     0         +10.0   13        0      22,059          ``r11_sram_clock_edges.rst``
r12   RTL at 48b4507, from clean      whole sign-off       +76.3     0         -0.4    not read  5,181  21,760 no taps  ``r12_first_signoff.rst``
r13   M7 straps, feeds under pads     GDS and hold ECO     +44.7     0         +4.4    2         0      21,962          ``r13_supply_grid.rst``
r14   RTL at 48b4507, from clean      whole sign-off       +58.3     0         +4.3    2         0      21,962          ``r14_signoff.rst``
r15   transition limits, from clean   whole sign-off       +40.9     0         +8.5    7         0      22,198          ``r15_transition_limits.rst``
r16   kit update ECO on r15           ECO, whole sign-off  +39.2     0         +7.1    n/a       0      22,328          ``r16_kit_update_eco.rst``
r17   release run at 0aa6ebc          both, release bars   +40.9     0         +8.5    7         0      22,198          ``r17_release.rst``
r18   inverters folded, ECO on r15    ECO, whole sign-off  +40.6     0         +4.5    n/a       0      21,943          ``r18_inverter_fold.rst``
r19   release run at 2feccbe          both, release bars   +40.9     0         +8.5    7         0      22,198          ``r19_release.rst``
r20   1.1 patch, ECO on r18           ECO, whole sign-off  +40.2     0         +4.5    n/a       0      21,970          ``r20_icmpv6_eco.rst``
r21   release run at c7af852          all, release bars    +40.9     0         +8.5    7         0      22,198          ``r21_release.rst``
r22   1.1 ECO, tighter repair         ECO, whole sign-off  +39.4     0         +5.1    n/a       0      21,972          ``r22_eco_margins.rst``
r23   1.1 release run at aa04480      1.1, release bars    +39.4     0         +5.1    n/a       0      21,972          ``r23_release.rst``
r24   1.1 RTL, updated kit, 1.0 flow  partial sign-off     +39.3     0         +9.0    21        0      22,389          ``r24_baseline_2_0.rst``
r25   trials T1 to T9 of 2.0          GDS and hold ECO     +114.2    0         +6.7    n/a       n/a    not read        ``r25_clock_trials.rst``
r26   2.0 at ab44eb6                  whole sign-off       +78.0     0         +9.1    17        0      21,700          ``r26_release_2_0_layout.rst``
r27   2.0 release run at ae7e3c1      2.0, release bars    +78.0     0         +9.1    17        0      21,700          ``r27_release_2_0.rst``
r28   2.1 RTL, spares of r26          placement estimate   -1,915.6  n/a       n/a     n/a       n/a    not kept        ``r28_spare_patch_2_1.rst``
r29   2.1 RTL, ECO on r26             whole sign-off       +44.2     0         +9.1    n/a       0      21,721          ``r29_release_2_1.rst``
r30   release run at fa41039          all, release bars    +44.2     0         +9.1    n/a       0      21,721          ``r30_release_2_1.rst``
r31   trials T1 to T14 of 3.0         GDS and hold ECO     +55.9     0         +9.1    15        0      not read        ``r31_trials_3_0.rst``
r32   3.0 at da3d288, 833 ps          whole sign-off       +56.0     0         +9.5    15        0      21,762          ``r32_release_3_0.rst``
r33   release run at bccaab9          all, release bars    +56.0     0         +9.5    15        0      21,762          ``r33_release_3_0.rst``
r34   3.1 RTL, spares of r32          placement estimate   +44.1     n/a       +7.0    n/a       n/a    not kept        ``r34_patch_3_1.rst``
r35   3.1 RTL, metal-only ECO on r32  whole sign-off       +56.0     0         +9.5    n/a       0      21,762          ``r35_release_3_1.rst``
r36   release run at b02871f          all, release bars    +56.0     0         +9.5    n/a       0      21,762          ``r36_release_3_1.rst``
r37   3.1 RTL, rectangle (T4, T18)    routed ECO           +45.2     0         +9.0    2         0      21,727          ``r37_trials_4_0.rst``
r38   3.1 RTL, rectangle              whole sign-off       +43.4     0         +9.0    2         0      21,727          ``r38_release_4_0.rst``
r39   release run at 5d1996b          all, release bars    +43.4     0         +9.0    2         0      21,727          ``r39_release_4_0.rst``
r40   3.2 RTL, L                      whole sign-off       +50.5     0         +9.2    44        0      21,819          ``r40_release_3_2_4_1.rst``
r40   3.2 RTL, rectangle              whole sign-off       +53.9     0         +7.7    10        0      21,736          ``r40_release_3_2_4_1.rst``
r41   release run at 0e6a624, L       all, release bars    +50.5     0         +9.2    44        0      21,819          ``r41_release_3_2_4_1.rst``
r41   release run, rectangle          all, release bars    +53.9     0         +7.7    10        0      21,736          ``r41_release_3_2_4_1.rst``
r42   release run at 0ba5abd, L       all, release bars    +50.5     0         +9.2    44        0      21,819          ``r42_signoff_all.rst``
r42   release run, rectangle          all, release bars    +53.9     0         +7.7    10        0      21,736          ``r42_signoff_all.rst``
====  ==============================  ===================  ========  ========  ======  ========  =====  ==============  ===============================

The synthesis slack of r02 is by ideal clocks and wire loads by fan-out, before
any repair; the estimate of the layout that synthesis reports met the clock by
1 ps.

r05 rebuilt everything from an empty build folder with the targets that CI
runs: placement, the floorplan check, its failing case, the planted flow
faults, both equivalence checks and the early sign-off run. Synthesis gave the
same 39,641 cells, and every figure of r04 came back unchanged. Both
equivalence checks passed, and the early sign-off run ended SIGNOFF PARTIAL
with lock, placement, exceptions, constrained and sdc passed.

RTL freeze
----------

The RTL was frozen at commit 48b4507 after r12. The outline frozen with it is a 245 by 245 um
bounding box with the notch above and right of (122.5, 122.5) and a core square of 242.8 um, so
the L holds 44,241 um2, which the placed design of r12 fills to 47.5%. The outline's area is a
locked limit from then on, and CI has checked coverage since the freeze.
