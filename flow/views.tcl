source flow/setup.tcl
set ::clock_tree_built 1

# HAND-OFF VIEWS
# One corner a session: with several corners loaded, the fast model takes
# the slow corner's clock-to-output, which would hide hold misses above.
# The model is written without the input drivers of the SDC, because it
# would count them into every arc from an input.
set ::timing_model_view 1
open_stage 9_final
read_spef $build/9_final.spef
set corner $::env(FLOW_CORNERS)
set views $build/views
file mkdir $views
write_timing_model -library_name mmu_$corner $views/mmu_$corner.lib

if {$corner eq "typical"} {
  write_abstract_lef -bloat_occupied_layers $views/mmu.lef
}
