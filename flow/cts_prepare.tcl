# Clock tree preparation

# Estimate clock wires as M5, which carries the trunks
set_wire_rc -clock -layer M5

# Detach the SRAM clock pins
# Left on the net, the tree builder gives the macros a tree of their own that reaches them far ahead of the
# registers, and hold padding at their inputs multiplies. cts_finish.tcl hangs them on the register tree.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm clk]
    set net [$pin getNet]
    if {$net eq "NULL"} { error "cts_prepare: [$inst getName] has no clock" }
    lappend ::sram_clock_pins [list [$inst getName] [$net getName]]
    $pin disconnect
}
puts "cts_prepare: [llength $::sram_clock_pins] SRAM clock pins detached"
