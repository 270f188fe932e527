source flow/setup.tcl
set ::clock_tree_built 1
read_db $::env(ECO_START)
read_constraints
set db [ord::get_db]
set block [ord::get_db_block]
set reports $build/reports
source flow/eco_common.tcl

# TIMING BEFORE
read_parasitics $::env(ECO_SPEF)
set before [list [corner_slack slow max] [corner_slack fast min]]
puts "before the change: setup [lindex $before 0] ps at slow, hold [lindex $before 1] ps at fast"

# Every cell, fill and taps included, with its master and place.
set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# PATCH
# The patch only makes nets and moves pins between nets: the spares that it
# uses are already placed, so no cell is added, removed, moved or resized,
# and the fill stays where it is.
set changed_nets {}
proc note_net {net} {
  if {$net ne "NULL"} {
    dict set ::changed_nets [$net getName] 1
    $net setDoNotTouch 0
  }
}

# The spares and their tie nets are dont_touch in the base, and are freed
# where the patch reconnects them.
proc free_pin {inst_name pin_name} {
  set inst [find_inst $inst_name]
  $inst setDoNotTouch 0
  set pin [$inst findITerm $pin_name]
  if {$pin eq "NULL"} { error "no pin $pin_name on $inst_name" }
  return $pin
}
set spares_used {}
set channel [open $::env(ECO_PATCH)]
foreach line [split [read $channel] \n] {
  if {$line eq ""} continue
  set fields [split $line \t]
  switch [lindex $fields 0] {
    net {
      odb::dbNet_create $block [lindex $fields 1]
    }
    connect {
      set pin [free_pin [lindex $fields 1] [lindex $fields 2]]
      note_net [$pin getNet]
      set net [find_net [lindex $fields 3]]
      note_net $net
      $pin connect $net
    }
    disconnect {
      set pin [free_pin [lindex $fields 1] [lindex $fields 2]]
      note_net [$pin getNet]
      $pin disconnect
    }
    spare {
      dict lappend spares_used [lindex $fields 2] [lindex $fields 1]
    }
    default {
      error "a metal-only patch holds only nets, connections and spares: $line"
    }
  }
}
close $channel

# A net that lost its last pin goes with its wires.
foreach name [dict keys $changed_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    dict unset changed_nets $name
    odb::dbNet_destroy $net
  }
}
puts "patch: [dict size $changed_nets] nets changed, spares used [dict size $spares_used] kinds"

# ROUTING OF THE CHANGED NETS
# Only the changed nets lose their wires. Their global routes stay on M2 to
# eco_top_layer, which the detailed router follows, so that the layers above
# keep their masks. The detailed router still gets every layer, since it
# checks the access to every pin, those on M6 and M7 included.
set_routing_layers -signal M2-$eco_top_layer -clock $clock_layers
global_route -start_incremental
foreach name [dict keys $changed_nets] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental
detailed_route -output_drc $reports/eco_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
stage_hook eco_route_end
global_connect
set antennas [check_antennas -report_file $reports/eco_antennas.rpt]

# RESULTS
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename "[$net getName]_out"
  }
}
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

# FIGURES
# Every cell of the start, fill and taps included, against the result.
set added 0
set resized 0
set moved 0
set kept {}
foreach inst [$block getInsts] {
  set name [$inst getName]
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
  spares_used [tcl::mathop::+ 0 {*}[lmap {kind names} $spares_used { llength $names }]] \
  nets_rerouted [dict size $changed_nets] \
  top_layer $eco_top_layer \
  setup_slow_before_ps [lindex $before 0] \
  setup_slow_after_ps [lindex $after 0] \
  hold_fast_before_ps [lindex $before 1] \
  hold_fast_after_ps [lindex $after 1] \
  limit_violations_after $limits_after \
  antenna_violations $antennas]
dict for {key value} $summary { puts "eco $key $value" }
set channel [open $reports/eco_summary.txt w]
dict for {key value} $summary { puts $channel "$key $value" }
dict for {kind names} $spares_used { puts $channel "spares $kind [llength $names]" }
close $channel
if {$added || $removed || $resized || $moved} {
  error "the metal-only change touched cells: $added added, $removed removed, $resized resized, $moved moved"
}
