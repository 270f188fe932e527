# The kit's technology, cell and SRAM abstracts, for a session that reads a DEF.
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_masters {
  read_lef $lef_dir/$macro.lef
}
