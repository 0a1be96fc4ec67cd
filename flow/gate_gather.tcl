# Clock gate copies of each tile placed together

# The copies of a tile stand at the centre of all the registers they drive, so that the tree builder hangs
# them on one leaf of the clock tree.
set block [ord::get_db_block]
set tiles [dict create]
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    if {![regexp {_tile_(\d+)_(\d+)$} [$inst getName] -> column row]} continue
    dict lappend tiles "$column $row" $inst
}
if {![dict size $tiles]} { error "gate_gather: no clock gate copies" }

dict for {key copies} $tiles {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach copy $copies {
        foreach iterm [[[$copy findITerm GCLK] getNet] getITerms] {
            if {[$iterm isOutputSignal]} continue
            lassign [[$iterm getInst] getLocation] x y
            incr sum_x $x
            incr sum_y $y
            incr count
        }
    }
    set x [expr {$sum_x / $count}]
    set y [expr {$sum_y / $count}]
    foreach copy $copies {
        $copy setLocation $x $y
        $copy setPlacementStatus PLACED
    }
}
puts "gate_gather: [dict size $tiles] tiles of clock gate copies placed at their registers' centre"
