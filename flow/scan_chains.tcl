source flow/setup.tcl
open_stage 3_scan

# FIRST PLACEMENT
# A placement without timing gives the flop places by which the chains are cut.
global_placement -density $place_density -skip_io

# Flops whose D pin a net reaches through buffers and inverters.
proc flops_behind {net} {
  set found {}
  foreach pin [$net getITerms] {
    if {![$pin isInputSignal]} continue
    set inst [$pin getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && [[$pin getMTerm] getName] eq "D"} {
      lappend found $inst
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set out [lindex [lmap other [$inst getITerms] { if {[$other isOutputSignal]} { set other } else continue }] 0]
      if {[$out getNet] ne "NULL"} { lappend found {*}[flops_behind [$out getNet]] }
    }
  }
  return $found
}

set db [ord::get_db]
set block [ord::get_db_block]
set flops [lmap inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set inst
}]

# SYNCHRONIZERS
# A reset synchronizer's first stage shifts straight into its second, so no
# chain ends on a first stage and the first stage feeds no other flop.
set follower {}
foreach port {rst_n axi_aresetn} {
  foreach first [flops_behind [[$block findBTerm $port] getNet]] {
    set second [flops_behind [[$first findITerm QN] getNet]]
    if {[llength $second] != 1} {
      error "synchronizer stage [$first getName] feeds [llength $second] flops"
    }
    dict set follower $first [lindex $second 0]
  }
}
set seconds [dict values $follower]

# CHAIN ORDER
# Units of one flop, or of a synchronizer's two stages, are cut into bands of
# equal flop count by height. Each chain runs east through the lower half of
# its band and back west through the upper half. The AXI clock flops, which
# sit in the upper west strip, close the topmost chain, so that only this
# chain crosses between the clock trees.
proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc serpentine {band} {
  set half [expr {[llength $band] / 2}]
  concat [lsort -integer -index 0 [lrange $band 0 [expr {$half - 1}]]] \
         [lsort -integer -decreasing -index 0 [lrange $band $half end]]
}
set core_units {}
set axi_units {}
foreach inst $flops {
  if {$inst in $seconds} continue
  set members [list $inst]
  if {[dict exists $follower $inst]} { lappend members [dict get $follower $inst] }
  lassign [center $inst] x y
  set domain [clock_port [[$inst findITerm CLK] getNet]]
  if {$domain eq "clk"} {
    lappend core_units [list $x $y $domain $members]
  } elseif {$domain eq "axi_clk"} {
    lappend axi_units [list $x $y $domain $members]
  } else {
    error "flop [$inst getName] has no clock port"
  }
}
set total [llength $flops]
set chains {}
set band {}
set count 0
foreach unit [lsort -integer -index 1 $core_units] {
  lappend band $unit
  incr count [llength [lindex $unit 3]]
  if {[llength $chains] < $scan_chains - 1 && $count >= ([llength $chains] + 1) * $total / double($scan_chains)} {
    lappend chains [serpentine $band]
    set band {}
  }
}
lappend chains [concat [serpentine $band] [lsort -integer -decreasing -index 1 $axi_units]]

# STITCHING
proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

set latches 0
set lengths {}
set index 0
foreach chain $chains {
  set from [[$block findBTerm "scan_in\[$index\]"] getNet]
  set domain ""
  set length 0
  foreach unit $chain {
    set unit_domain [lindex $unit 2]
    foreach inst [lindex $unit 3] {
      if {$domain ne "" && $unit_domain ne $domain} {
        # lockup latch, open while the launching clock is low
        set latch [odb::dbInst_create $block [$db findMaster DLLx1_ASAP7_75t_R] "scan_lockup_$index"]
        [$latch findITerm D] connect $from
        [$latch findITerm CLK] connect [[$last findITerm CLK] getNet]
        set from [odb::dbNet_create $block "scan_lockup_$index"]
        [$latch findITerm Q] connect $from
        $latch setLocation {*}[lrange [center $last] 0 1]
        $latch setPlacementStatus PLACED
        incr latches
      }
      [$inst findITerm SI] connect $from
      set from [output_net $inst QN]
      set domain $unit_domain
      set last $inst
      incr length
    }
  }

  # The port's buffer now takes the chain's end in place of the tie.
  set port_net [[$block findBTerm "scan_out\[$index\]"] getNet]
  set driver [[$port_net getFirstOutput] getInst]
  if {![string match BUF* [[$driver getMaster] getName]]} {
    error "scan_out\[$index\] is driven by [[$driver getMaster] getName], not a buffer"
  }
  set input [$driver findITerm A]
  $input disconnect
  $input connect $from
  lappend lengths $length
  incr index
}

remove_idle_ties

# CHAIN REPORT
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
puts "scan chains: lengths {$lengths}, $latches lockup latches, [dict size $follower] synchronizers"
if {$longest > 1.05 * $shortest} {
  error "chains differ by more than 5%: $shortest to $longest flops"
}

global_connect
stage_hook scan_chains_end
save_stage 4_chains
