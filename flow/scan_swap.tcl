# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]
set scan_en [$block findNet scan_en]
if {$scan_en eq "NULL"} {
    set scan_en [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $scan_en
}

# Replace each flop by the scan flop of the same drive, under the same name
set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master_name -> drive vt]} continue
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_L]
    set name [$inst getName]
    set scan [odb::dbInst_create $block $twin ${name}__scan]
    foreach pin {D CLK QN} {
        set net [[$inst findITerm $pin] getNet]
        if {$net ne "NULL"} { [$scan findITerm $pin] connect $net }
    }
    [$scan findITerm SE] connect $scan_en
    odb::dbInst_destroy $inst
    $scan rename $name
    incr swapped
}

# Refuse any other flop or latch, which would leave a hole in the chains
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[regexp {^(DFF|DHL|DLL|SDFL)} $master_name]} {
        error "scan_swap: [$inst getName] ($master_name) has no scan twin"
    }
}
puts "scan_swap: $swapped flops replaced by scan flops"
