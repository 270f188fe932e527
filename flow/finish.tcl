source flow/setup.tcl
set ::clock_tree_built 1
open_stage 8_route
set block [ord::get_db_block]
set reports $build/reports

# FILL
# Every row gap gets a decap or filler cell, which the kit's deck asks for. A
# gap takes the threshold flavour of its neighbours, so each flavour is offered.
set fillers {}
foreach vt {R L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fillers
global_connect
check_placement -verbose

# ANTENNAS
# The kit's LEF has no antenna rules, so this finds nothing, but it runs.
set antennas [check_antennas -report_file $reports/9_final_antennas.rpt]

# NAMES
# Verilog keeps nets and instances in one name space, so a net that bears an
# instance's name (a lockup latch and its output) is renamed before the
# netlist is written.
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename "[$net getName]_out"
  }
}

# RESULTS
# The DEF and the netlist are written ahead of extraction.
save_stage 9_final
write_def $build/9_final.def
write_verilog $build/9_final.v

# TIMING ON EXTRACTED WIRES
# The extraction is read back for each corner, so that every corner times
# the routed wires.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/9_final.spef
foreach corner $corners {
  read_spef -corner $corner $build/9_final.spef
}
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/9_final_setup.rpt
report_checks -path_delay min -group_path_count 20 -digits 1 > $reports/9_final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/9_final_limits.rpt
report_clock_skew -digits 1 > $reports/9_final_skew.rpt
report_wire_length -summary

set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  incr cells
}
set summary [dict create \
  setup_wns_ps [format %.1f [sta::worst_slack -max]] \
  setup_tns_ps [format %.1f [sta::total_negative_slack -max]] \
  hold_wns_ps [format %.1f [sta::worst_slack -min]] \
  hold_tns_ps [format %.1f [sta::total_negative_slack -min]] \
  antenna_violations $antennas \
  cells $cells \
  utilization_pct [format %.1f [expr {100.0 * [rsz::utilization]}]]]
dict for {key value} $summary { puts "final $key $value" }
set channel [open $reports/9_final_summary.txt w]
dict for {key value} $summary { puts $channel "$key $value" }
close $channel

source flow/check_placed.tcl
