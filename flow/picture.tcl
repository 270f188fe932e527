# PICTURE
# A view of a stage's DEF for the documents: cells and signal wires, without
# the supply grid, which would cover them.
set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram7_128x64} {
  read_lef $lef_dir/$macro.lef
}
read_def $::env(PICTURE_DEF)

# Display controls are given to save_image, because OpenROAD runs without
# its window here.
set hidden {}
foreach control {"Nets/Power" "Nets/Ground" "Instances/Physical/*" "Misc/Instances/Names"} {
  lappend hidden -display_option [list $control false]
}
save_image -resolution 0.25 {*}$hidden $::env(PICTURE_PNG)
