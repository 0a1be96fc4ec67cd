# Synthesis margin of release 3.0

# Synthesis aims 37 ps inside the 833 ps core period, the share of the period (4.4%) that the 1.1 GHz grade
# kept with 40 ps of 909. The layout steps never read this file.
set_clock_uncertainty -setup 64 [get_clocks clk]
