# Clock gate clones by tile

# Each clock gate of clk is replaced by one copy in every tile of the core that holds its registers, and the
# copies of a tile stand together. Registers of consecutive stages then share the clock path down to the
# tile's group of gates, so a flop-to-flop path sees the derates only on one gate and a short local tree.
set block [ord::get_db_block]
set tile [ord::microns_to_dbu $::env(CLOCK_GATE_TILE)]

proc tile_key {inst tile} {
    lassign [$inst getLocation] x y
    return [list [expr {$x / $tile}] [expr {$y / $tile}]]
}

# Collect the gates of clk with their registers by tile
set gates {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set clock [[$inst findITerm CLK] getNet]
    if {$clock eq "NULL" || [llength [$clock getBTerms]] == 0 || [[lindex [$clock getBTerms] 0] getName] ne "clk"} {
        error "gate_clone: [$inst getName] is not clocked straight from the port clk"
    }
    lappend gates $inst
}
if {![llength $gates]} { error "gate_clone: no clock gate on clk" }

set clones 0
foreach gate $gates {
    set name [$gate getName]
    set output [[$gate findITerm GCLK] getNet]
    set groups [dict create]
    foreach iterm [$output getITerms] {
        if {[$iterm isOutputSignal]} continue
        dict lappend groups [tile_key [$iterm getInst] $tile] $iterm
    }
    if {![dict size $groups]} { error "gate_clone: $name drives nothing" }

    # Create one copy a tile, on the same enable, test enable and clock
    dict for {key sinks} $groups {
        lassign $key column row
        set copy [odb::dbInst_create $block [$gate getMaster] ${name}_tile_${column}_${row}]
        foreach pin {ENA SE CLK} {
            [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        set net [odb::dbNet_create $block ${name}_tile_${column}_${row}_gclk]
        $net setSigType CLOCK
        [$copy findITerm GCLK] connect $net
        foreach iterm $sinks {
            $iterm disconnect
            $iterm connect $net
        }
        $copy setLocation {*}[[[lindex $sinks 0] getInst] getLocation]
        $copy setPlacementStatus PLACED
        incr clones
    }
    [$gate findITerm GCLK] disconnect
    odb::dbInst_destroy $gate
    odb::dbNet_destroy $output
}
puts "gate_clone: [llength $gates] clock gates replaced by $clones copies on tiles of $::env(CLOCK_GATE_TILE) um"

source $::env(PROJECT_DIR)/flow/gate_gather.tcl
