# Global route preparation

# Put a buffer behind every input port that meets gates directly
# Repair rebuilds logic up to the port at times (out_ready met an OR2), and sign-off wants a buffer or pad at
# each port that switches. Clock ports have their trees, and ports under case analysis never switch.
set block [ord::get_db_block]
set added 0
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] eq "CLOCK"} continue
    set name [$bterm getName]
    if {$name in {clk pclk scan_en test_mode}} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    set logic 0
    foreach iterm [$net getITerms] {
        if {![regexp {^(BUF|SDFH|DFF)} [[[$iterm getInst] getMaster] getName]]} { incr logic }
    }
    if {!$logic} continue
    set buffer [insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_nets [$net getName]] -buffer_name port_buffer -net_name port_net]
    set_dont_touch $buffer
    incr added
}
puts "grt_prepare: $added input ports given a buffer"
if {$added} { detailed_placement }
