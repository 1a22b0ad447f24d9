source flow/settings.tcl

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour $thresholds {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro $macro_names {
    read_lef $platform_dir/lef/$macro.lef
}
# The layout to draw and the picture to write are given by make, so that the placed and the finished
# layouts each have a picture of their own.
read_def $::env(PICTURE_DEF)

# LAYOUT PICTURE
# Cells, macros and signal routing, without the power grid and the upper layers that would hide the rest at
# this size.
set hidden {}
foreach control {Layers/M6 Layers/M7 Layers/M8 Layers/M9 Layers/V5 Layers/V6 Layers/V7 Layers/V8 Nets/Power Nets/Ground} {
    lappend hidden -display_option [list $control false]
}
save_image -width 800 {*}$hidden $::env(PICTURE_PNG)
