source flow/settings.tcl

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour $thresholds {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro $macro_names {
    read_lef $platform_dir/lef/$macro.lef
}
read_def $build_dir/final/final.def

# LAYOUT PICTURE
# Cells, macros and signal routing, without the power grid and the upper layers that would hide the rest at
# this size.
set hidden {}
foreach control {Layers/M6 Layers/M7 Layers/M8 Layers/M9 Layers/V5 Layers/V6 Layers/V7 Layers/V8 Nets/Power Nets/Ground} {
    lappend hidden -display_option [list $control false]
}
save_image -width 800 {*}$hidden $build_dir/final/layout.png
