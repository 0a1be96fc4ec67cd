# Synthesis margin

# Synthesis aims 40 ps inside the core period. Placement then keeps 30 ps or more of setup slack at the slow corner,
# which the later kit update and the clock tree consume. The layout steps never read this file.
set_clock_uncertainty -setup 67 [get_clocks clk]
