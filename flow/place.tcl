source flow/setup.tcl
open_stage 4_chains
stage_hook place_start

# GLOBAL PLACEMENT
global_placement -timing_driven -incremental -density $place_density -skip_io
source flow/spares.tcl

# REPAIR
estimate_parasitics -placement
repair_design

# SETUP REPAIR
# Placement-stage repair shows what the netlist reaches before the tree, and
# leaves the tree's own repair the clock's share alone.
estimate_parasitics -placement
set repair_from [list [sta::worst_slack -max] [sta::total_negative_slack -max]]
repair_timing -setup

# DETAILED PLACEMENT
detailed_placement
improve_placement
check_placement -verbose
stage_hook place_end

# REPORTS
estimate_parasitics -placement
set reports $build/reports
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/5_place_setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/5_place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_place_limits.rpt
report_design_area

# congestion, from a trial global route that changes nothing
set routable [check_routability -allow_congestion -report_file $reports/5_place_congestion.rpt]

set block [ord::get_db_block]
set cells 0
set slvt 0
set cell_area 0.0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE}} continue
  if {[string match TAPCELL* [$master getName]]} continue
  incr cells
  if {[string match *_SL [$master getName]]} { incr slvt }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set die [$block getDieArea]
set core [$block getCoreArea]
set summary [dict create \
  setup_wns_before_repair_ps [format %.1f [lindex $repair_from 0]] \
  setup_tns_before_repair_ps [format %.1f [lindex $repair_from 1]] \
  setup_wns_ps [format %.1f [sta::worst_slack -max]] \
  setup_tns_ps [format %.1f [sta::total_negative_slack -max]] \
  hold_wns_ps [format %.1f [sta::worst_slack -min]] \
  cells $cells \
  cell_area_um2 [format %.1f $cell_area] \
  slvt_pct [format %.1f [expr {100.0 * $slvt / $cells}]] \
  utilization_pct [format %.1f [expr {100.0 * [rsz::utilization]}]] \
  die_um [format "%.2f x %.2f" [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]] \
  routable $routable]
dict for {key value} $summary { puts "placed $key $value" }
set channel [open $reports/5_place_summary.txt w]
dict for {key value} $summary { puts $channel "$key $value" }
close $channel

# CHECKS
# The stage fails on an unconstrained endpoint, a constraint that matched
# nothing (when it was read), an illegal macro or a supply pin without its net.
source flow/check_placed.tcl

save_stage 5_place
write_def $build/5_place.def
write_verilog $build/5_place.v
