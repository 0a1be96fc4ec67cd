Integration
===========

The switch carries eight copies of ``l4lb_rewrite``, one per packet pipeline. Each copy is
placed as a hard block with the views that ``make views`` writes (see :doc:`layout`): the
merged GDS, the LEF abstract, a Liberty timing model at SS and at FF, the final netlist with its
scan chains, SPEF, and the SDC of each mode. The block's own sign-off is flat, so no timing
across a hierarchy is needed inside it. At the top, the block's Liberty times the paths that
cross its ports.

Outline and pins
----------------

The die is 245 by 245 um with its lower left corner at the origin. The quadrant above and right
of (122.5, 122.5) belongs to the meter block. This block places nothing there on any layer, and
its LEF abstract leaves that area free. The abstract blocks every other part of the die on the
layers the block uses.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
   * - West
     - ``in_valid``, ``in_ready``, ``in_head``, ``in_desc``, with ``clk`` and ``rst_n`` near the middle
   * - South
     - ``out_valid``, ``out_ready``, ``out_data``, ``out_desc``
   * - East, below the notch
     - ``apb_*``, ``scan_*``, ``test_mode``, with ``pclk`` and ``presetn`` near the middle of the leg

The parser must abut the west edge and the deparser sits across the pipeline, so the port
budgets below assume short wires on the west edge and longer ones on the south edge.

Clocks and timing
-----------------

.. list-table::
   :header-rows: 1

   * - Interface
     - Clock
     - Budget outside the block
   * - ``in_*``
     - ``clk``
     - 320 ps input and output delay
   * - ``out_*``
     - ``clk``
     - 450 ps input and output delay
   * - ``apb_*``
     - ``pclk``
     - 4 ns input and output delay
   * - ``scan_*`` in functional mode
     - ``clk``
     - 180 ps input and output delay

Budgets count from the mean arrival of the clock at the block's registers. In the whole sign-off
run r12 that arrival was 258 ps for ``clk`` and 182 ps for ``pclk`` at SS (184 ps and 133 ps at
TT, 143 ps and 104 ps at FF). The top's clock tree must deliver ``clk`` to the pin so that the
parser's and deparser's registers see the same mean arrival. ``pclk`` is asynchronous to ``clk``,
and the block synchronizes every signal between them.

Each port expects a driver no weaker than BUFx4 and a load of at most 4 fF, as in the
specification. ``rst_n`` and ``presetn`` are asynchronous at the pins. Each must stay low for at
least two periods of its clock.

Supply
------

``VDD`` and ``VSS`` are reached on the block's M9 straps. The block's drop analysis feeds each
rail at the switch's flip-chip bumps, on a 50 um pitch per rail with ``VSS`` offset by half a
pitch, as ``scripts/power_sources.py`` places them. The top must put its bumps at those places
or feed the M9 straps at least as densely. The specification's 3% limit on static drop is the
block's whole share: the top's own drop from the bumps down to the M9 straps adds to it, so the
switch's budget must leave room for both.

Test
----

The 24 scan chains run from ``scan_in[i]`` to ``scan_out[i]``. Chains hold 581 or 582 flops,
and one lockup latch sits where a chain passes from ``pclk`` flops to ``clk`` flops. In shift
mode ``scan_en`` and ``test_mode`` are 1 and both clocks run at 10 ns. ``test_mode`` also takes
both resets from their pins, so the tester controls them directly. In functional mode both must
be held at 0.
