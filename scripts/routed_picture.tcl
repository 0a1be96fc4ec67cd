# Picture of the routed layout

set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {L R SL} { read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef }
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_64x256} { read_lef $lef_dir/$macro.lef }
read_def $::env(PICTURE_DEF)

# Draw without the supply mesh, which covers everything else
set hidden {}
foreach control {Nets/Power Nets/Ground Layers/M8 Layers/M9 Layers/V7 Layers/V8} {
    lappend hidden -display_option [list $control false]
}
save_image -width 640 {*}$hidden $::env(PICTURE_PNG)
puts "routed_picture: $::env(PICTURE_DEF) -> $::env(PICTURE_PNG)"
