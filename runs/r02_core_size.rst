r02: core size from the first synthesis
=======================================

The first synthesis of the whole RTL gave 39,514 cells, 13,958 of them
registers, and 18,896 um2 of area, of which 12,944 um2 are the ten SRAM
macros. The outline was sized from it.

====================================================  ==========
Item                                                  um2
====================================================  ==========
Standard cells after synthesis                        5,952
Scan flops, 13,958 times (0.3645 - 0.2916)            1,018
Hold buffers, about 5,000 BUFx2 at 0.0875             437
SRAM macros                                           12,944
Total                                                 20,351
L area at 46%                                         44,241
====================================================  ==========

The L is the core square less its north-east quadrant, so its area is three
quarters of the core square. A core side of 242.8 um gives 44,241 um2, and
with 1.08 um (four rows) between die and core the bounding box is 245 by
245 um. The notch starts at 122.5 um in both directions. The previous
estimate of 240 um would have given 48% before repair.

The utilization check over the L holds the placed design within six points
of 46%, because hold buffers come only after the clock tree.
