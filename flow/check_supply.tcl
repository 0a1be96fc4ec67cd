# Supply checks after the grid

set block [ord::get_db_block]

# Connect every supply pin, taps included, and count those left over
global_connect
set open {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        if {[$iterm getNet] eq "NULL"} { lappend open "[$inst getName]/[[$iterm getMTerm] getName]" }
    }
}
if {[llength $open]} { error "check_supply: [llength $open] supply pins unconnected, such as [lrange $open 0 4]" }
puts "check_supply: every supply pin is connected"

# Check that each supply net is one connected grid
foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning
}
puts "check_supply: VDD and VSS grids are connected"
