# Synthesis of the block at the slow corner. Reads SYNTH_TOP, SYNTH_RTL (the
# sources), SYNTH_SDC and SYNTH_OUT (the result folder) from the environment.
set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
file mkdir $out

# LIBRARIES
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set cell_libs {}
foreach vt {LVT RVT SLVT} {
  lappend cell_libs \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}

# macros last, since the first file sets the units
read_liberty {*}$cell_libs $lib_dir/fakeram_256x128.lib $lib_dir/fakeram7_128x64.lib
set_thread_count 8

# CELL CHOICE
# Scan flops replace DFFHQN after the floorplan, so DFFHQx4 (no scan twin),
# the scan flops themselves, falling-edge flops and latches stay out. Only
# ICGx1 in RVT serves as an inferred clock gate.
set_dont_use {
  *x1p*_ASAP7* *xp*_ASAP7*
  SDF* DFFHQx4* DFFL* DHL* DLL*
  ICGx1_ASAP7_75t_L ICGx1_ASAP7_75t_SL ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*
}
set_tie_cells -low {TIELOx1_ASAP7_75t_R L} -high {TIEHIx1_ASAP7_75t_R H}

# REGISTERS AND CLOCK GATES
# Registers keep their names and polarity, and equal or constant ones stay, so
# that the equivalence and sign-off checks pair them with the RTL. Gates are
# inferred for enables of 16 bits or more: 436 gates then cover nearly the
# bits that 1,173 gates covered from 4 bits on, with less area.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_clock_gating -cells ICGx1_ASAP7_75t_R -min_bits 16

# DESIGN
read_rtl -top $top {*}$::env(SYNTH_RTL)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize -stages $out/stages
write_hints $out/hints

# RESULTS
write_netlist $out/$top.v
write_register_record $out/registers.tsv
report_results > $out/results.rpt
report_cell_usage > $out/cells.rpt
report_checks -path_count 20 > $out/paths.rpt
