# Pin sides

set rectangle [expr {[info exists ::env(OUTLINE)] && $::env(OUTLINE) ne "L"}]
if {$rectangle} {
    set middle [expr {$::env(DIE_HEIGHT) / 2.0}]
    set east_from $::env(PIN_EAST_FROM)
    set leg_top $::env(PIN_EAST_TO)
    set leg_middle [expr {($east_from + $leg_top) / 2.0}]
} else {
    set side $::env(DIE_SIDE)
    set middle [expr {$side / 2.0}]
    set east_from 2
    set leg_top [expr {$::env(NOTCH_Y) - 2.0}]
    set leg_middle [expr {$::env(NOTCH_Y) / 2.0}]
}

# Clock and reset of the core at the middle of the west edge
set_io_pin_constraint -pin_names {clk rst_n} -region left:[expr {$middle - 4}]-[expr {$middle + 4}]

# Ingress on the west edge, egress on the south edge. In the rectangle the handshake pins stand at the
# middle of their edges, since out_ready drives the egress clock gates along the whole south edge in 180 ps.
if {$rectangle} {
    set south_middle [expr {$::env(DIE_WIDTH) / 2.0}]
    set_io_pin_constraint -pin_names {in_valid in_ready} -region left:[expr {$middle - 12}]-[expr {$middle + 12}]
    set_io_pin_constraint -pin_names [get_ports {in_head[*] in_desc[*]}] -region left:*
    set_io_pin_constraint -pin_names {out_valid out_ready} -region bottom:[expr {$south_middle - 8}]-[expr {$south_middle + 8}]
    set_io_pin_constraint -pin_names [get_ports {out_data[*] out_desc[*]}] -region bottom:*
} else {
    set_io_pin_constraint -pin_names [get_ports {in_valid in_ready in_head[*] in_desc[*]}] -region left:*
    set_io_pin_constraint -pin_names [get_ports {out_valid out_ready out_data[*] out_desc[*]}] -region bottom:*
}

# APB clock and reset, APB and scan on the east edge: the leg below the notch, or the part that the
# outline's settings give
set_io_pin_constraint -pin_names {pclk presetn} -region right:[expr {$leg_middle - 4}]-[expr {$leg_middle + 4}]
set_io_pin_constraint -pin_names [get_ports {apb_* scan_en test_mode scan_in[*] scan_out[*]}] -region right:$east_from-$leg_top
