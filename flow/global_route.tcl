source flow/setup.tcl
set ::clock_tree_built 1
open_stage 6_cts
stage_hook global_route_start
set reports $build/reports

# LAYERS
# Signals and clocks stay on M7 and below, because M8 and M9 carry the mesh.
set_routing_layers -signal $signal_layers -clock $clock_layers
set layer_adjustment 0.25
set_global_routing_layer_adjustment M2-M7 $layer_adjustment

# GLOBAL ROUTE
# Overflow is reported rather than fatal, so that the congestion map is kept;
# the detailed route refuses a database with any.
global_route -congestion_report_file $reports/7_global_route_congestion.rpt -allow_congestion
estimate_parasitics -global_routing
set repair_from [list [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]

# REPAIR ON GLOBAL ROUTES
global_route -start_incremental
repair_design
repair_timing -setup
hold_inputs_early $port_hold_margin
repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_options
hold_inputs_early 0
detailed_placement
global_route -end_incremental
check_placement -verbose
stage_hook global_route_end

# REPORTS
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/7_global_route_setup.rpt
report_checks -path_delay min -group_path_count 20 -digits 1 > $reports/7_global_route_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/7_global_route_limits.rpt
report_clock_skew -digits 1 > $reports/7_global_route_skew.rpt

# The congestion report lists the gcell edges over their adjusted capacity,
# which is the edge's tracks less the adjustment, rounded down. Those whose
# usage is over the most tracks that such a capacity allows are overflow.
set crowded 0
set overflow 0
set channel [open $reports/7_global_route_congestion.rpt]
foreach line [split [read $channel] \n] {
  if {![regexp {capacity:(\d+) usage:(\d+)} $line -> capacity usage]} continue
  incr crowded
  set tracks [expr {int(ceil(($capacity + 1) / (1.0 - $layer_adjustment))) - 1}]
  if {$usage > $tracks} { incr overflow }
}
close $channel

set summary [dict create \
  setup_wns_before_repair_ps [format %.1f [lindex $repair_from 0]] \
  setup_tns_before_repair_ps [format %.1f [lindex $repair_from 1]] \
  hold_wns_before_repair_ps [format %.1f [lindex $repair_from 2]] \
  setup_wns_ps [format %.1f [sta::worst_slack -max]] \
  setup_tns_ps [format %.1f [sta::total_negative_slack -max]] \
  hold_wns_ps [format %.1f [sta::worst_slack -min]] \
  hold_tns_ps [format %.1f [sta::total_negative_slack -min]] \
  edges_over_adjusted_capacity $crowded \
  overflow $overflow \
  utilization_pct [format %.1f [expr {100.0 * [rsz::utilization]}]]]
dict for {key value} $summary { puts "global route $key $value" }
set channel [open $reports/7_global_route_summary.txt w]
dict for {key value} $summary { puts $channel "$key $value" }
close $channel

source flow/check_placed.tcl
save_stage 7_global_route
