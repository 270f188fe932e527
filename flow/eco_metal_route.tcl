source flow/setup.tcl
source flow/kit_lefs.tcl
read_def $build/eco_held.def

# ROUTING OF THE CHANGED NETS
# Every other net is special wiring here, so the routers take it as it is.
# The changed nets stay on M2 to eco_top_layer, and the layers above keep
# their masks.
set_routing_layers -signal M2-$eco_top_layer -clock M2-$eco_top_layer
global_route
detailed_route -output_drc $build/reports/eco_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer $eco_top_layer -verbose 1
stage_hook eco_route_end
write_def $build/eco_routed_held.def
