source flow/setup.tcl
set ::clock_tree_built 1
source flow/kit_lefs.tcl
read_def $build/eco_spliced.def
read_constraints
source flow/eco_common.tcl
set block [ord::get_db_block]
set reports $build/reports
global_connect
set antennas [check_antennas -report_file $reports/eco_antennas.rpt]

# START
set channel [open $build/eco_start.txt]
set cells_before {}
set spares_used {}
foreach line [split [read $channel] \n] {
  switch [lindex $line 0] {
    before_setup { set before_setup [lindex $line 1] }
    before_hold { set before_hold [lindex $line 1] }
    cell { dict set cells_before [string map {\\ ""} [lindex $line 1]] [lrange $line 2 end] }
    spares { dict set spares_used [lindex $line 1] [lindex $line 2] }
  }
}
close $channel
set channel [open $build/eco_changed_nets.txt]
set rerouted [llength [split [string trim [read $channel]] \n]]
close $channel

# RESULTS
save_stage 9_final
write_def $build/9_final.def
write_verilog $build/9_final.v
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/9_final.spef
read_parasitics $build/9_final.spef
set after [list [corner_slack slow max] [corner_slack fast min]]
set limits_after [limit_violations]
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/eco_setup.rpt
report_checks -path_delay min -group_path_count 20 -digits 1 > $reports/eco_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_limits.rpt

# ROUTER DRC
# The route session checked only the changed nets, among the others as
# special wiring, so the whole final layout is checked again.
file delete -force $reports/eco_drc.rpt
drt::check_drc -output_file $reports/eco_drc.rpt
set markers [$block findMarkerCategory DRC]
if {$markers eq "NULL" || ![file exists $reports/eco_drc.rpt]} {
  error "the DRC check of the final layout gave no result"
}
set drc_violations [$markers getMarkerCount]

# FIGURES
# Every cell of the start, fill and taps included, against the result. The
# start's names come from the database and these from a DEF, so both are
# compared without escapes.
set added 0
set resized 0
set moved 0
set kept {}
foreach inst [$block getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  dict set kept $name 1
  if {![dict exists $cells_before $name]} {
    incr added
    continue
  }
  lassign [dict get $cells_before $name] master x y orient
  if {$master ne [[$inst getMaster] getName]} { incr resized }
  if {[list $x $y $orient] ne [list {*}[$inst getLocation] [$inst getOrient]]} { incr moved }
}
set removed 0
foreach name [dict keys $cells_before] {
  if {![dict exists $kept $name]} { incr removed }
}
set summary [dict create \
  cells_added $added \
  cells_removed $removed \
  cells_resized $resized \
  cells_moved $moved \
  spares_used [tcl::mathop::+ 0 {*}[dict values $spares_used]] \
  nets_rerouted $rerouted \
  top_layer $eco_top_layer \
  setup_slow_before_ps $before_setup \
  setup_slow_after_ps [lindex $after 0] \
  hold_fast_before_ps $before_hold \
  hold_fast_after_ps [lindex $after 1] \
  limit_violations_after $limits_after \
  antenna_violations $antennas \
  drc_violations $drc_violations]
dict for {key value} $summary { puts "eco $key $value" }
set channel [open $reports/eco_summary.txt w]
dict for {key value} $summary { puts $channel "$key $value" }
dict for {kind count} $spares_used { puts $channel "spares $kind $count" }
close $channel
stage_hook eco_route_end
if {$added || $removed || $resized || $moved} {
  error "the metal-only change touched cells: $added added, $removed removed, $resized resized, $moved moved"
}
if {$drc_violations} {
  error "the final layout has $drc_violations DRC violations, listed in $reports/eco_drc.rpt"
}
