source flow/setup.tcl
set ::clock_tree_built 1
read_db $::env(ECO_START)
read_constraints
set db [ord::get_db]
set block [ord::get_db_block]
set reports $build/reports
set units [$block getDbUnitsPerMicron]
source flow/eco_common.tcl

# TIMING BEFORE
read_parasitics $::env(ECO_SPEF)
set before [list [corner_slack slow max] [corner_slack fast min]]
puts "before the change: setup [lindex $before 0] ps at slow, hold [lindex $before 1] ps at fast"

set placed_before {}
foreach inst [$block getInsts] {
  dict set placed_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# CHAIN LENGTHS
# A chain runs from scan_in through scan inputs and lockup latches. Repair
# buffers and inverter pairs on a chain net are followed.
proc chain_step {net} {
  set nets [list $net]
  foreach depth {0 1 2 3 4 5 6 7 8 9} {
    set further {}
    foreach net $nets {
      foreach pin [$net getITerms] {
        set inst [$pin getInst]
        set master [[$inst getMaster] getName]
        set role [[$pin getMTerm] getName]
        if {$role eq "SI" && [string match SDFH* $master]} { return [list 1 [[$inst findITerm QN] getNet]] }
        if {$role eq "D" && [string match DLL* $master]} { return [list 0 [[$inst findITerm Q] getNet]] }
        if {[regexp {^(BUF|HB|INV)} $master] && [$pin isInputSignal]} {
          foreach other [$inst getITerms] {
            if {[$other isOutputSignal] && [$other getNet] ne "NULL"} { lappend further [$other getNet] }
          }
        }
      }
    }
    set nets $further
  }
  return {}
}
proc chain_lengths {} {
  set lengths {}
  foreach port [$::block getBTerms] {
    if {![string match scan_in* [$port getName]]} continue
    set net [$port getNet]
    set length 0
    while {[llength [set step [chain_step $net]]]} {
      lassign $step count net
      incr length $count
      if {$length > 100000} { error "scan chain from [$port getName] does not end" }
    }
    lappend lengths $length
  }
  return $lengths
}
set lengths_before [chain_lengths]

# PATCH
# Each line of the patch is one edit of the netlist, in order: nets and
# cells to create, pins to connect or free, cells to remove, and the new
# registers with the clock that they must hang on.
remove_fillers
global_route -start_incremental

set changed_nets {}
set new_insts {}
set new_flops {}
proc note_net {net} {
  if {$net ne "NULL"} { dict set ::changed_nets [$net getName] 1 }
}

set channel [open $::env(ECO_PATCH)]
set removed {}
foreach line [split [read $channel] \n] {
  if {$line eq ""} continue
  set fields [split $line \t]
  switch [lindex $fields 0] {
    net {
      odb::dbNet_create $block [lindex $fields 1]
    }
    cell {
      set master [$db findMaster [lindex $fields 2]]
      if {$master eq "NULL"} { error "no cell [lindex $fields 2]" }
      lappend new_insts [odb::dbInst_create $block $master [lindex $fields 1]]
    }
    connect {
      set pin [[find_inst [lindex $fields 1]] findITerm [lindex $fields 2]]
      note_net [$pin getNet]
      $pin connect [find_net [lindex $fields 3]]
      note_net [$pin getNet]
    }
    disconnect {
      set pin [[find_inst [lindex $fields 1]] findITerm [lindex $fields 2]]
      note_net [$pin getNet]
      $pin disconnect
    }
    remove {
      lappend removed [lindex $fields 1]
    }
    flop {
      lappend new_flops [lrange $fields 1 end]
    }
    default {
      error "unknown edit in the patch: $line"
    }
  }
}
close $channel

# A removed register leaves its scan chain, whose next element then takes the
# register's own scan input.
foreach name $removed {
  set inst [find_inst $name]
  foreach pin [$inst getITerms] {
    note_net [$pin getNet]
  }
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set from [[$inst findITerm SI] getNet]
    set output [[$inst findITerm QN] getNet]
    if {$output ne "NULL"} {
      foreach next [$output getITerms] {
        if {[[$next getMTerm] getName] eq "SI" || [string match scan_out* [[[$next getInst] getMaster] getName]]} {
          $next disconnect
          $next connect $from
        }
      }
    }
  }
  odb::dbInst_destroy $inst
}
foreach name [dict keys $changed_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    dict unset changed_nets $name
    odb::dbNet_destroy $net
  }
}
puts "patch: [llength $new_insts] cells added, [llength $removed] removed, [dict size $changed_nets] nets changed"

# CLOCK LEAVES
# A leaf is a clock net that reaches register pins. Its root, a clock port
# or a clock gate, is found through the tree's buffers and inverters.
proc clock_root {net} {
  while {[llength [$net getBTerms]] == 0} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} { return [$inst getName] }
    set inputs [lmap pin [$inst getITerms] { if {[$pin isInputSignal]} { set pin } else continue }]
    if {[llength $inputs] != 1} { return "" }
    set net [[lindex $inputs 0] getNet]
  }
  [lindex [$net getBTerms] 0] getName
}
set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set sinks [lmap pin [$net getITerms] {
    if {[[$pin getMTerm] getName] ne "CLK" || [string match ICG* [[[$pin getInst] getMaster] getName]]} continue
    $pin getInst
  }]
  if {[llength $sinks]} {
    dict lappend leaves [clock_root $net] [list $net $sinks]
  }
}
# PLACEMENT OF THE NEW CELLS
# A new cell starts at the mean place of the placed cells that it connects
# to, new cells that connect only to new cells after those, and is then
# legalized with every other cell locked where it stands. A new register
# starts beside the register pin of its clock leaf that lies nearest to that
# mean place instead, so that its clock arrives with its neighbours' and the
# shift path from its scan neighbour keeps its hold margin.
proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
set flop_sources {}
foreach entry $new_flops {
  lassign $entry name kind source
  dict set flop_sources [[find_inst $name] getName] $source
}
set placed {}
foreach round {1 2 3 4} {
  foreach inst $new_insts {
    if {[dict exists $placed [$inst getName]]} continue
    set xs {}
    set ys {}
    foreach pin [$inst getITerms] {
      set net [$pin getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst} continue
        if {[lsearch -exact $new_insts $neighbour] >= 0 && ![dict exists $placed [$neighbour getName]]} continue
        lassign [center $neighbour] x y
        lappend xs $x
        lappend ys $y
      }
    }
    if {![llength $xs]} continue
    set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
    set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    if {[dict exists $flop_sources [$inst getName]]} {
      set source [dict get $flop_sources [$inst getName]]
      if {![dict exists $leaves $source]} { error "no clock leaf under $source for [$inst getName]" }
      set best ""
      foreach leaf [dict get $leaves $source] {
        foreach sink [lindex $leaf 1] {
          lassign [center $sink] sx sy
          set gap [expr {abs($sx - $x) + abs($sy - $y)}]
          if {$best eq "" || $gap < [lindex $best 0]} { set best [list $gap $sx $sy] }
        }
      }
      lassign $best gap x y
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    dict set placed [$inst getName] 1
  }
}
if {[dict size $placed] != [llength $new_insts]} {
  error "[expr {[llength $new_insts] - [dict size $placed]}] new cells connect to nothing placed"
}

set statuses {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $new_insts $inst] >= 0 || ![$inst isPlaced]} continue
  dict set statuses [$inst getName] [$inst getPlacementStatus]
  $inst setPlacementStatus LOCKED
}
detailed_placement
dict for {name status} $statuses {
  [$block findInst $name] setPlacementStatus $status
}
global_connect
foreach inst $new_insts {
  foreach pin [$inst getITerms] { note_net [$pin getNet] }
}

# CLOCKS OF THE NEW REGISTERS
# Each new register joins the nearest leaf under its clock port or gate.
proc clock_port_of {net} {
  set root [clock_root $net]
  while {$root ne "" && [$::block findBTerm $root] eq "NULL"} {
    set root [clock_root [[[$::block findInst $root] findITerm CLK] getNet]]
  }
  return $root
}
proc domain_of {net} {
  if {![dict exists $::domains [$net getName]]} {
    dict set ::domains [$net getName] [clock_port_of $net]
  }
  dict get $::domains [$net getName]
}
set domains {}
proc distance {a b} {
  lassign [center $a] ax ay
  lassign [center $b] bx by
  expr {abs($ax - $bx) + abs($ay - $by)}
}
set clock_report {}
foreach entry $new_flops {
  lassign $entry name kind source
  set flop [find_inst $name]
  if {![dict exists $leaves $source]} { error "no clock leaf under $source for $name" }
  set best ""
  foreach leaf [dict get $leaves $source] {
    lassign $leaf net sinks
    foreach sink $sinks {
      set gap [distance $flop $sink]
      if {$best eq "" || $gap < [lindex $best 0]} { set best [list $gap $net $sink] }
    }
  }
  lassign $best gap net sink
  [$flop findITerm CLK] connect $net
  note_net $net
  lappend clock_report "$name [$net getName] [format %.1f [expr {$gap / double($units)}]]"
}

# SCAN
# A new register goes into the chain right after the nearest register of
# the same clock whose chain successor is a register too, and takes that
# register's scan enable. Reset synchronizer stages and chain ends are left
# as they are.
proc scan_successor {inst} {
  set output [[$inst findITerm QN] getNet]
  if {$output eq "NULL"} { return "" }
  foreach pin [$output getITerms] {
    if {[[$pin getMTerm] getName] eq "SI"} { return $pin }
  }
  return ""
}
proc behind_port {port} {
  set found {}
  set nets [list [[$::block findBTerm $port] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach pin [$net getITerms] {
      if {![$pin isInputSignal]} continue
      set inst [$pin getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master]} {
        dict set found [$inst getName] 1
      } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        foreach other [$inst getITerms] {
          if {[$other isOutputSignal] && [$other getNet] ne "NULL"} { lappend nets [$other getNet] }
        }
      }
    }
  }
  return $found
}
set synchronizers [dict merge [behind_port rst_n] [behind_port axi_aresetn]]
set registers [lmap inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || [lsearch -exact $new_insts $inst] >= 0} continue
  if {[dict exists $synchronizers [$inst getName]]} continue
  set inst
}]
set scan_report {}
foreach entry $new_flops {
  lassign $entry name
  set flop [find_inst $name]
  set root [clock_root [[$flop findITerm CLK] getNet]]
  set best ""
  foreach inst $registers {
    set next [scan_successor $inst]
    if {$next eq "" || ![string match SDFH* [[[$next getInst] getMaster] getName]]} continue
    set gap [distance $flop $inst]
    if {$best ne "" && $gap >= [lindex $best 0]} continue
    if {[dict exists $synchronizers [[$next getInst] getName]]} continue
    if {[domain_of [[$inst findITerm CLK] getNet]] ne [domain_of [[$flop findITerm CLK] getNet]]} continue
    set best [list $gap $inst $next]
  }
  if {$best eq ""} { error "no scan chain place for $name" }
  lassign $best gap previous next
  set link [[$previous findITerm QN] getNet]
  [$flop findITerm SI] connect $link
  [$flop findITerm SE] connect [[$previous findITerm SE] getNet]
  $next disconnect
  $next connect [[$flop findITerm QN] getNet]
  foreach pin {SI SE QN} { note_net [[$flop findITerm $pin] getNet] }
  lappend registers $flop
  lappend scan_report "$name after [$previous getName]"
}

set lengths [chain_lengths]
puts "scan chains before: lengths {$lengths_before}"
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
puts "scan chains: lengths {$lengths}"
if {$longest > 1.05 * $shortest} {
  error "chains differ by more than 5%: $shortest to $longest flops"
}

# ROUTING OF THE CHANGED NETS
# Only the nets whose pins changed lose their wires. The detailed router
# keeps every other wire and routes what has none, on the layers of the
# routed design.
set rerouted 0
foreach name [dict keys $changed_nets] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  incr rerouted
}
global_route -end_incremental
set_routing_layers -signal $signal_layers -clock $clock_layers
detailed_route -output_drc $reports/eco_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
stage_hook eco_route_end

# TIMING AFTER ROUTING
extract_and_read $build/eco_routed.spef
set routed [list [corner_slack slow max] [corner_slack fast min]]
puts "after routing: setup [lindex $routed 0] ps at slow, hold [lindex $routed 1] ps at fast"

set limits_routed [limit_violations]
puts "after routing: $limits_routed pins over their slew or load limit"

# REPAIR OF THE CHANGED NETS
# Setup under setup_margin, hold under the flow's margin, or a slew or load
# over its limit is repaired on the changed nets, the new cells and the A0 cells that
# drive a changed net: every other net and cell is held as it is while the
# repair runs. A new cell often hangs on a long A0 net, so its input slew is
# the first to go, and its A0 driver may have to grow. Slew and load are
# repaired with a margin, since the repair sees estimated wires and the check
# after it extracted ones.
set repaired {}
set hold_margin 5
set setup_margin 50
if {[lindex $routed 0] < $setup_margin || [lindex $routed 1] < $hold_margin || $limits_routed > 0} {
  global_route -start_incremental
  set held {}
  foreach net [$block getNets] {
    if {[dict exists $changed_nets [$net getName]] || [$net isDoNotTouch]} continue
    $net setDoNotTouch 1
    lappend held $net
  }
  foreach inst [$block getInsts] {
    if {[lsearch -exact $new_insts $inst] >= 0 || [$inst isDoNotTouch]} continue
    set drives_changed 0
    foreach pin [$inst getITerms] {
      if {[$pin isOutputSignal] && [$pin getNet] ne "NULL" && [dict exists $changed_nets [[$pin getNet] getName]]} {
        set drives_changed 1
      }
    }
    if {$drives_changed} continue
    $inst setDoNotTouch 1
    lappend held $inst
  }
  set known {}
  foreach inst [$block getInsts] { dict set known [$inst getName] [[$inst getMaster] getName] }
  if {$limits_routed > 0} { repair_design -slew_margin 10 -cap_margin 10 }
  if {[lindex $routed 0] < $setup_margin} { repair_timing -setup -setup_margin $setup_margin -skip_cell_moves }
  if {[lindex $routed 1] < $hold_margin} { repair_timing -hold -hold_margin $hold_margin -skip_cell_moves }
  foreach item $held { $item setDoNotTouch 0 }
  set resized_insts {}
  foreach inst [$block getInsts] {
    if {[dict exists $known [$inst getName]]} {
      if {[dict get $known [$inst getName]] ne [[$inst getMaster] getName]} {
        lappend resized_insts $inst
        foreach pin [$inst getITerms] { note_net [$pin getNet] }
      }
      continue
    }
    lappend new_insts $inst
    lappend repaired [$inst getName]
    foreach pin [$inst getITerms] { note_net [$pin getNet] }
  }

  # A resized A0 cell is legalized with the new ones.
  set statuses {}
  foreach inst [$block getInsts] {
    if {[lsearch -exact $new_insts $inst] >= 0 || [lsearch -exact $resized_insts $inst] >= 0 || ![$inst isPlaced]} continue
    dict set statuses [$inst getName] [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
  detailed_placement
  dict for {name status} $statuses {
    [$block findInst $name] setPlacementStatus $status
  }
  foreach name [dict keys $changed_nets] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  global_route -end_incremental
  detailed_route -output_drc $reports/eco_repair_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
  stage_hook eco_route_end
  extract_and_read $build/eco_routed.spef
  puts "repair added [llength $repaired] cells, [limit_violations] pins over their slew or load limit left"
}

# FILL
set fillers {}
foreach vt {R L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fillers
global_connect
check_placement -verbose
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
# Cells are compared by name with the A0 layout, fill and taps aside.
proc physical {master} { regexp {^(DECAP|FILLER|TAPCELL)} $master }
set added 0
set resized 0
set moved 0
set kept {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[physical $master]} continue
  set name [$inst getName]
  dict set kept $name 1
  if {![dict exists $placed_before $name]} {
    incr added
    continue
  }
  lassign [dict get $placed_before $name] old_master x y
  if {$old_master ne $master} { incr resized }
  if {[list $x $y] ne [$inst getLocation]} { incr moved }
}
set removed_count 0
dict for {name entry} $placed_before {
  if {![physical [lindex $entry 0]] && ![dict exists $kept $name]} { incr removed_count }
}
set summary [dict create \
  cells_added $added \
  cells_removed $removed_count \
  cells_resized $resized \
  cells_moved $moved \
  repair_cells [llength $repaired] \
  nets_rerouted [dict size $changed_nets] \
  scan_chain_lengths [join $lengths ,] \
  setup_slow_before_ps [lindex $before 0] \
  setup_slow_after_ps [lindex $after 0] \
  hold_fast_before_ps [lindex $before 1] \
  hold_fast_after_ps [lindex $after 1] \
  limit_violations_routed $limits_routed \
  limit_violations_after $limits_after \
  antenna_violations $antennas]
dict for {key value} $summary { puts "eco $key $value" }
set channel [open $reports/eco_summary.txt w]
dict for {key value} $summary { puts $channel "$key $value" }
foreach line $clock_report { puts $channel "clock $line" }
foreach line $scan_report { puts $channel "scan $line" }
close $channel
