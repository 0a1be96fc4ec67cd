# Synthesis of l4lb_rewrite with gatesyn
#
# gatesyn tools/synth.tcl TOP OUT_DIR SDC_LIST FILES...

lassign $argv top out_dir sdc_files
set sources [lrange $argv 3 end]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set macro_dir $lib_dir
set lib_suffix .lib.gz

# Read the updated kit's uncompressed Liberty instead, when SYNTH_LIB_DIR names it
if {[info exists ::env(SYNTH_LIB_DIR)] && $::env(SYNTH_LIB_DIR) ne ""} {
    set lib_dir $::env(SYNTH_LIB_DIR)
    set lib_suffix .lib
}
set threads [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 8}]
file mkdir $out_dir
set_thread_count $threads

# Read libraries, slow corner, LVT first
foreach vt {L R SL} {
    set tag [dict get {L LVT R RVT SL SLVT} $vt]
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${tag}_SS_nldm_220123.lib
    foreach group {INVBUF_220122 AO_211120 OA_211120 SIMPLE_211120} {
        lassign [split $group _] kind date
        read_liberty $lib_dir/asap7sc7p5t_${kind}_${tag}_SS_nldm_${date}$lib_suffix
    }
}
set macros {fakeram_256x128 fakeram_256x64 fakeram7_64x256}
foreach macro $macros {
    read_liberty $macro_dir/$macro.lib
}

# Keep cells that scan and layout expect
# DFFHQx4 has no scan twin, and the scan swap maps DFFHQNx1..3 to SDFHx1..3 in LVT.
# FAx1 is the kit's only full adder and has no stronger size, so chains of it in the S6 and S10 carry-save
# trees stayed slow after repair. Without it the trees map to XOR and majority gates that repair can size.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* FAx1_ASAP7*}
set_dont_use {DFFHQx4_* DFFLQ* DFFASRHQN* DHLx* DLLx* SDF* ICG*}
set_dont_use {DFFHQN*_ASAP7_75t_R DFFHQN*_ASAP7_75t_SL}

# Bar the cells that the updated kit bans, one name a line in SYNTH_BANNED
if {[info exists ::env(SYNTH_BANNED)] && $::env(SYNTH_BANNED) ne ""} {
    set banned_file [open $::env(SYNTH_BANNED)]
    set banned [split [string trim [read $banned_file]] "\n"]
    close $banned_file
    if {![llength $banned]} { error "synth: no banned cells in $::env(SYNTH_BANNED)" }
    set_dont_use $banned
}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# Keep registers by name for the equivalence check
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Read the design, macros as cells of their Liberty
read_rtl -top $top {*}$sources
foreach sdc $sdc_files {
    read_sdc -read_dir /opt/signoff $sdc
}

synthesize -stages $out_dir/stages

report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cell_usage.txt
report_design_area > $out_dir/area.txt
report_checks -path_count 20 > $out_dir/paths.txt
write_netlist $out_dir/$top.v
