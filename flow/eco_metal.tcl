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
set pins_before {}
proc pin_names {net} {
  lmap pin [$net getITerms] { list [[$pin getInst] getName] [[$pin getMTerm] getName] }
}
proc note_net {net} {
  if {$net ne "NULL"} {
    set name [$net getName]
    if {![dict exists $::changed_nets $name]} {
      dict set ::pins_before $name [pin_names $net]
    }
    dict set ::changed_nets $name 1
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

# HELD WIRING
# The router moves neighbours and takes changed nets onto any layer it may
# use, so the changed nets are routed in a session of their own, in which
# every other net is special wiring that no router touches. A changed net
# that keeps every pin it had keeps its wiring as well, and only the pins
# that it gains are routed, as branches from that wiring, so that its wire
# above the routing layers stays. Every other changed net loses its wires
# and is routed anew. This session writes the patched layout, the changed
# nets, the pins that the branched nets gain and the cells as they stand,
# for the routing and finishing sessions.
set channel [open $build/eco_branches.txt w]
foreach name [dict keys $changed_nets] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set pins_then [dict get $pins_before $name]
  set pins_now [pin_names $net]
  set lost [lmap pin $pins_then { if {$pin in $pins_now} continue; set pin }]
  set gained [lmap pin $pins_now { if {$pin in $pins_then} continue; set pin }]
  if {[llength $lost] == 0 && [llength $gained] > 0} {
    foreach pin $gained { puts $channel "$name [join $pin]" }
  } else {
    odb::dbWire_destroy $wire
  }
}
close $channel
write_def $build/eco_patched.def

set channel [open $build/eco_changed_nets.txt w]
foreach name [lsort [dict keys $changed_nets]] {
  if {[$block findNet $name] ne "NULL"} { puts $channel $name }
}
close $channel

set channel [open $build/eco_start.txt w]
puts $channel "before_setup [lindex $before 0]"
puts $channel "before_hold [lindex $before 1]"
dict for {name entry} $cells_before { puts $channel "cell $name $entry" }
dict for {kind names} $spares_used { puts $channel "spares $kind [llength $names]" }
close $channel
