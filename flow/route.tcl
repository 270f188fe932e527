source flow/setup.tcl
set reports $build/reports

# GATE
# Detailed routing starts only from a global route without overflow whose
# setup slack is within 2% of the core period. A run that must route a known
# miss gives its own floor in ROUTE_SETUP_FLOOR (ps), and its record says why.
set global [dict create {*}[read [open $reports/7_global_route_summary.txt]]]
if {[dict get $global overflow] != 0} {
  error "the global route has [dict get $global overflow] overflowing gcell edges"
}
set setup_floor [expr {[info exists ::env(ROUTE_SETUP_FLOOR)] ? $::env(ROUTE_SETUP_FLOOR) : -25.0}]
if {[dict get $global setup_wns_ps] < $setup_floor} {
  error "the global route misses setup by [dict get $global setup_wns_ps] ps, below $setup_floor ps"
}

set ::clock_tree_built 1
open_stage 7_global_route
stage_hook route_start

# DETAILED ROUTE
set_routing_layers -signal $signal_layers -clock $clock_layers
detailed_route -output_drc $reports/8_route_drc.rpt \
  -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
stage_hook route_end

save_stage 8_route
