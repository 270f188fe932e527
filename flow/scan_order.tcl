# SCAN ORDER AFTER THE TREE
# Chains were cut by location before the tree existed, so neighbours in a
# chain often hang on different clock nets, and the skew between those nets
# costs the shift path its hold margin. Each chain keeps its flops but now
# visits the flops of one clock net together: the nets are taken in the order
# in which the chain first reached them, and each net's flops in chain order.
# A synchronizer's two stages stay together, and the flop in front of a
# lockup latch, or at the chain's end, stays where it is.
set block [ord::get_db_block]

# The next scan input or lockup latch that a net reaches, through buffers and
# inverter pairs, with the net that reaches it. Placement's repairs split a
# register's output with inverter pairs and can leave the scan input behind
# one. A scan input behind an odd number of inverters is not the chain's next
# flop, so the walk goes on past it. The inverters passed are noted, so that
# those that serve only an old scan connection can be taken out.
set chain_inverters {}
proc chain_step {net {inverted 0} {depth 0}} {
  if {$depth > 12} {
    error "scan order: the chain at net [$net getName] passes more than 12 buffers and inverters"
  }
  if {!$inverted} {
    foreach pin [$net getITerms] {
      if {![$pin isInputSignal]} continue
      set inst [$pin getInst]
      set master [[$inst getMaster] getName]
      set name [[$pin getMTerm] getName]
      if {([string match SDFH* $master] && $name eq "SI") || ([string match DLL* $master] && $name eq "D")} {
        return [list $inst $net]
      }
    }
  }
  foreach pin [$net getITerms] {
    if {![$pin isInputSignal]} continue
    set inst [$pin getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|HB|INV)} $master]} continue
    set out [[$inst findITerm Y] getNet]
    if {$out eq "NULL"} continue
    set flip [expr {[string match INV* $master] ? !$inverted : $inverted}]
    set found [chain_step $out $flip [expr {$depth + 1}]]
    if {$found ne ""} {
      if {[string match INV* $master]} { lappend ::chain_inverters $inst }
      return $found
    }
  }
  return ""
}

# The walk must end at the chain's scan output, through buffers and
# inverters, or part of the chain would keep its old order unseen.
proc reaches_port {net port {depth 0}} {
  if {$depth > 12} { return 0 }
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $port} { return 1 }
  }
  foreach pin [$net getITerms] {
    if {![$pin isInputSignal]} continue
    set inst [$pin getInst]
    if {![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} continue
    set out [[$inst findITerm Y] getNet]
    if {$out ne "NULL" && [reaches_port $out $port [expr {$depth + 1}]]} { return 1 }
  }
  return 0
}

proc scan_output {inst} {
  if {[string match DLL* [[$inst getMaster] getName]]} {
    return [[$inst findITerm Q] getNet]
  }
  return [[$inst findITerm QN] getNet]
}

set crossings_before 0
set crossings_after 0
for {set index 0} {$index < $scan_chains} {incr index} {
  # Walk the chain from its port into segments that end at a lockup latch or at the chain's end.
  set segments {}
  set segment {}
  set start ""
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  while {[set step [chain_step $net]] ne ""} {
    lassign $step inst reached
    if {$start eq ""} { set start $reached }
    if {[string match DLL* [[$inst getMaster] getName]]} {
      lappend segments [list $segment $inst]
      set segment {}
    } else {
      lappend segment $inst
    }
    set net [scan_output $inst]
  }
  lappend segments [list $segment ""]
  if {![reaches_port $net "scan_out\[$index\]"]} {
    error "scan order: the walk of chain $index stops at net [$net getName], short of scan_out\[$index\]"
  }

  set from $start
  foreach entry $segments {
    lassign $entry flops latch
    set clock_net {}
    foreach inst $flops {
      lappend clock_net [[[$inst findITerm CLK] getNet] getName]
    }
    for {set i 1} {$i < [llength $flops]} {incr i} {
      if {[lindex $clock_net $i] ne [lindex $clock_net [expr {$i - 1}]]} { incr crossings_before }
    }

    # Units: a synchronizer's first stage with its second, else one flop.
    set units {}
    for {set i 0} {$i < [llength $flops] - 1} {incr i} {
      set inst [lindex $flops $i]
      set next [lindex $flops [expr {$i + 1}]]
      if {[string match *sync_stage1* [$inst getName]] && [string match *sync_stage2* [$next getName]]} {
        lappend units [list [lindex $clock_net $i] [list $inst $next]]
        incr i
      } else {
        lappend units [list [lindex $clock_net $i] [list $inst]]
      }
    }
    if {$i == [llength $flops] - 1} {
      set last [list [lindex $flops end]]
    } else {
      set last [lindex [lindex $units end] 1]
      set units [lrange $units 0 end-1]
    }

    set groups [dict create]
    foreach unit $units {
      dict lappend groups [lindex $unit 0] {*}[lindex $unit 1]
    }
    set order {}
    dict for {clock members} $groups {
      lappend order {*}$members
    }
    lappend order {*}$last

    # Restitch the segment in the new order.
    set previous_clock ""
    foreach inst $order {
      set pin [$inst findITerm SI]
      $pin disconnect
      $pin connect $from
      set from [scan_output $inst]
      set clock [[[$inst findITerm CLK] getNet] getName]
      if {$previous_clock ne "" && $clock ne $previous_clock} { incr crossings_after }
      set previous_clock $clock
    }
    if {$latch ne ""} {
      set pin [$latch findITerm D]
      $pin disconnect
      $pin connect $from
      set from [scan_output $latch]
    }
  }

}

# Buffers that served only an old scan connection now drive nothing.
set removed 1
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]] || [$inst isDoNotTouch]} continue
    set out [[$inst findITerm Y] getNet]
    if {$out ne "NULL" && ([llength [$out getITerms]] > 1 || [llength [$out getBTerms]] > 0)} continue
    odb::dbInst_destroy $inst
    if {$out ne "NULL"} { odb::dbNet_destroy $out }
    incr removed
  }
}
# Inverters of an old scan connection that now drive nothing, output first.
set chain_inverters [lsort -unique $chain_inverters]
set removed 1
while {$removed} {
  set removed 0
  set kept {}
  foreach inst $chain_inverters {
    set out [[$inst findITerm Y] getNet]
    if {[$inst isDoNotTouch] || ($out ne "NULL" && ([llength [$out getITerms]] > 1 || [llength [$out getBTerms]] > 0))} {
      lappend kept $inst
      continue
    }
    odb::dbInst_destroy $inst
    if {$out ne "NULL"} { odb::dbNet_destroy $out }
    incr removed
  }
  set chain_inverters $kept
}

puts "scan order: $crossings_before changes of clock net along the chains before, $crossings_after after"
