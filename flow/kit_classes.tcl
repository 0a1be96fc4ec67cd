# Banned cells and their replacements

# Read the banned masters that the derived kit lists
proc kit_banned {} {
    set file [open $::env(KIT_DIR)/banned.txt]
    set names [lsearch -all -inline -not [split [read $file] "\n"] ""]
    close $file
    if {![llength $names]} { error "kit_classes: the banned list is empty" }
    return $names
}

# Nearest allowed master: the x2 inverter or buffer of the same Vt, and a scan flop's LVT twin
proc kit_replacement {name} {
    if {![regexp {^([A-Z]+[0-9]*)(x[0-9p]+f?)_ASAP7_75t_(L|R|SL)$} $name -> base drive vt]} {
        error "kit_classes: no replacement rule for $name"
    }
    if {[string match SDF* $base]} { return ${base}${drive}_ASAP7_75t_L }
    if {[string match INV* $base]} { return INVx2_ASAP7_75t_$vt }
    if {[regexp {^(BUF|HB)} $base]} { return BUFx2_ASAP7_75t_$vt }
    error "kit_classes: no replacement rule for $name"
}

# Where a cell sits: clock tree, hold repair, scan or logic
proc kit_class {inst} {
    set name [$inst getName]
    if {[regexp {^(clkbuf|clkinv|clkload|sram_clock_|cts_)} $name]} { return "clock tree" }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} { return "clock tree" }
    }
    if {[string match hold* $name]} { return "hold" }
    if {[regexp {^scan_} $name] || [string match SDF* [[$inst getMaster] getName]]} { return "scan" }
    return "logic"
}

# Vt of a master from its name
proc kit_vt {master} {
    regexp {_ASAP7_75t_(L|R|SL)$} $master -> tag
    return [dict get {L LVT R RVT SL SLVT} $tag]
}

# Count each banned master by Vt and by where it sits, and write the table
proc kit_count_banned {file} {
    set banned [kit_banned]
    set counts [dict create]
    set total 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {[lsearch -exact $banned $master] < 0} continue
        dict incr counts [list $master [kit_vt $master] [kit_class $inst]]
        incr total
    }
    set out [open $file w]
    puts $out [format "%-24s %-5s %-11s %7s" master vt class count]
    foreach key [lsort [dict keys $counts]] {
        puts $out [format "%-24s %-5s %-11s %7d" {*}$key [dict get $counts $key]]
    }
    puts $out [format "%-42s %7d" total $total]
    close $out
    return $total
}
