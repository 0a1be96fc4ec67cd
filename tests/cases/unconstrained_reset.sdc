# Functional constraints with the core reset left without an input delay
source constraints/func.sdc
unset_input_delay -clock clk [get_ports rst_n]
