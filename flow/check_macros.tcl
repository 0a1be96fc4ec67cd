# Macro legality

set block [ord::get_db_block]
set core [$block getCoreArea]

# Check every macro: inside the core, clear of the notch and of each other
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
if {[llength $macros] != 10} { error "macros: found [llength $macros] macros, expected 10" }
set notch_lx [$core xMax]
set notch_ly [$core yMax]
if {![info exists ::env(OUTLINE)] || $::env(OUTLINE) eq "L"} {
    set notch_lx [ord::microns_to_dbu $::env(NOTCH_X)]
    set notch_ly [ord::microns_to_dbu $::env(NOTCH_Y)]
}
foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        error "macros: $name lies outside the core"
    }
    if {[$box xMax] > $notch_lx && [$box yMax] > $notch_ly} { error "macros: $name reaches into the notch" }
    foreach other $macros {
        if {$other eq $inst} continue
        set obox [$other getBBox]
        if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
            error "macros: $name overlaps [$other getName]"
        }
    }
    puts [format "macros: %-28s %-16s %8.3f %8.3f %s" $name [[$inst getMaster] getName] \
        [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] [$inst getOrient]]
}
