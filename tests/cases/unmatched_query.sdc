# Functional constraints with one query that matches no port
source constraints/func.sdc
set_input_delay 0 -clock clk [get_ports in_missing]
