# SPARE CELLS
# Clusters of spare gates and scan flops are dropped into the standard-cell
# area after global placement, so that a later metal-only change finds free
# cells of every kind within spare_reach of any point. Sourced by the
# placement stage before its repairs, which then leave the spares alone.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# STANDARD-CELL AREA
# Sample points on a grid over the core, less every macro and its halo.
set core [$block getCoreArea]
set blocked {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend blocked [list [expr {[$box xMin] / double($dbu) - $macro_halo}] [expr {[$box yMin] / double($dbu) - $macro_halo}] \
    [expr {[$box xMax] / double($dbu) + $macro_halo}] [expr {[$box yMax] / double($dbu) + $macro_halo}]]
}
set points {}
for {set x [expr {[$core xMin] / double($dbu) + 1}]} {$x < [$core xMax] / double($dbu)} {set x [expr {$x + $spare_grid}]} {
  for {set y [expr {[$core yMin] / double($dbu) + 1}]} {$y < [$core yMax] / double($dbu)} {set y [expr {$y + $spare_grid}]} {
    set free 1
    foreach box $blocked {
      lassign $box x0 y0 x1 y1
      if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} { set free 0; break }
    }
    if {$free} { lappend points [list $x $y] }
  }
}

proc nearest_site {x y sites} {
  set best -1
  set best_distance 1e30
  set index 0
  foreach site $sites {
    lassign $site sx sy
    set distance [expr {hypot($x - $sx, $y - $sy)}]
    if {$distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  list $best $best_distance
}

# Moves each site to the mean of the points nearest to it, then onto the
# nearest point, so that no site falls inside a macro's halo.
proc center_sites {sites points} {
  set sums [lrepeat [llength $sites] {0 0 0}]
  foreach point $points {
    lassign $point x y
    set index [lindex [nearest_site $x $y $sites] 0]
    lassign [lindex $sums $index] sx sy count
    lset sums $index [list [expr {$sx + $x}] [expr {$sy + $y}] [incr count]]
  }
  set moved {}
  foreach sum $sums {
    lassign $sum sx sy count
    if {$count == 0} continue
    set mean_x [expr {$sx / $count}]
    set mean_y [expr {$sy / $count}]
    set best [lindex $points [lindex [nearest_site $mean_x $mean_y $points] 0]]
    lappend moved $best
  }
  return $moved
}

proc farthest_point {sites points} {
  set worst {}
  set worst_distance -1
  foreach point $points {
    lassign $point x y
    set distance [lindex [nearest_site $x $y $sites] 1]
    if {$distance > $worst_distance} {
      set worst $point
      set worst_distance $distance
    }
  }
  list $worst $worst_distance
}

# CLUSTER SITES
# A square grid at spare_pitch, centred on the area that each site serves;
# wherever a point is still farther than spare_reach from every site, a site
# is added there and the sites are centred again.
set sites {}
for {set x [expr {[$core xMin] / double($dbu) + $spare_pitch / 2}]} {$x < [$core xMax] / double($dbu)} {set x [expr {$x + $spare_pitch}]} {
  for {set y [expr {[$core yMin] / double($dbu) + $spare_pitch / 2}]} {$y < [$core yMax] / double($dbu)} {set y [expr {$y + $spare_pitch}]} {
    lappend sites [list $x $y]
  }
}
foreach round {1 2 3} {
  set sites [center_sites $sites $points]
}
set added 0
while {1} {
  lassign [farthest_point $sites $points] worst worst_distance
  if {$worst_distance <= $spare_reach} break
  if {[incr added] > 40} { error "spare clusters do not reach every point within $spare_reach um" }
  lappend sites $worst
  set sites [center_sites $sites $points]
}
puts [format "spare clusters: %d sites, farthest point %.1f um from its cluster" [llength $sites] $worst_distance]

# CLUSTER SIZES
# Each cluster holds one unit and two ties. What is left of spare_share of
# the placed cells goes in whole units to the clusters with the most placed
# cells around them.
set logic_cells 0
set flops 0
set weights [lrepeat [llength $sites] 0]
set domain_flops {clk 0 axi_clk 0}
set domain_sums {clk {0 0} axi_clk {0 0}}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  incr logic_cells
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set index [lindex [nearest_site $x $y $sites] 0]
  lset weights $index [expr {[lindex $weights $index] + 1}]
  if {[string match SDFH* [$master getName]]} {
    incr flops
    set domain [clock_port [[$inst findITerm CLK] getNet]]
    dict incr domain_flops $domain
    lassign [dict get $domain_sums $domain] sx sy
    dict set domain_sums $domain [list [expr {$sx + $x}] [expr {$sy + $y}]]
  }
}
set unit_cells [expr {[llength $spare_unit] + 1}]
set target [expr {round($spare_share * $logic_cells)}]
set extra [expr {max(0, ($target - [llength $sites] * ($unit_cells + 2)) / $unit_cells)}]
set shares {}
set index 0
foreach weight $weights {
  lappend shares [list $index [expr {double($extra) * $weight / $logic_cells}]]
  incr index
}
set units [lrepeat [llength $sites] 1]
set given 0
foreach share $shares {
  lassign $share index amount
  lset units $index [expr {1 + int($amount)}]
  incr given [expr {int($amount)}]
}
foreach share [lsort -real -decreasing -index 1 [lmap share $shares { list [lindex $share 0] [expr {[lindex $share 1] - int([lindex $share 1])}] }]] {
  if {$given >= $extra} break
  lset units [lindex $share 0] [expr {[lindex $units [lindex $share 0]] + 1}]
  incr given
}

# FLOP DOMAINS
# Spare flops follow the register count of each clock: the axi_clk share goes
# to the clusters nearest the mean place of the axi_clk registers.
set axi_spares [expr {max(1, round([tcl::mathop::+ {*}$units] * double([dict get $domain_flops axi_clk]) / $flops))}]
lassign [dict get $domain_sums axi_clk] sx sy
set axi_x [expr {$sx / [dict get $domain_flops axi_clk]}]
set axi_y [expr {$sy / [dict get $domain_flops axi_clk]}]
set axi_order [lsort -real -index 1 [lmap site $sites index [lsearch -all $sites *] {
  list $index [expr {hypot([lindex $site 0] - $axi_x, [lindex $site 1] - $axi_y)}]
}]]
set axi_clusters [lmap entry [lrange $axi_order 0 [expr {$axi_spares - 1}]] { lindex $entry 0 }]

# SCAN LINKS
# A spare flop joins its chain right after the nearest register of its clock
# whose scan output feeds another register's scan input, so no chain end,
# lockup latch or synchronizer is disturbed. Chains are found from their
# ports. A spare goes to a chain that has taken the fewest spares so far,
# or where its clock has no such chain, to the nearest of its clock.
set chain_of {}
for {set index 0} {$index < $scan_chains} {incr index} {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  while {1} {
    set next ""
    foreach pin [$net getITerms] {
      set inst [$pin getInst]
      set master [[$inst getMaster] getName]
      set name [[$pin getMTerm] getName]
      if {([string match SDFH* $master] && $name eq "SI") || ([string match DLL* $master] && $name eq "D")} {
        set next $inst
      }
    }
    if {$next eq ""} break
    dict set chain_of [$next getName] $index
    set net [[$next findITerm [expr {[string match DLL* [[$next getMaster] getName]] ? "Q" : "QN"}]] getNet]
  }
}
set links {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || [string match *sync_stage1* [$inst getName]]} continue
  set output [[$inst findITerm QN] getNet]
  set successor ""
  foreach pin [$output getITerms] {
    if {[[$pin getMTerm] getName] eq "SI" && [string match SDFH* [[[$pin getInst] getMaster] getName]]} { set successor $pin }
  }
  if {$successor eq ""} continue
  set box [$inst getBBox]
  lappend links [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] \
    [clock_port [[$inst findITerm CLK] getNet]] [dict get $chain_of [$inst getName]] $inst]
}
set chain_spares [lrepeat $scan_chains 0]

# INSERTION
set scan_enable [$block findNet scan_en]
set spares {}
set spare_flops {}
proc new_spare {master name location} {
  set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  return $inst
}
# A cluster that falls in a placement region joins the region's group, since
# the legalizer keeps every other cell out of it.
proc region_group {x y} {
  foreach group [$::block getGroups] {
    set region [$group getRegion]
    if {$region eq "NULL"} continue
    foreach box [$region getBoundaries] {
      if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} { return $group }
    }
  }
  return ""
}

set index 0
foreach site $sites count $units {
  lassign $site x y
  set cluster [format %02d $index]
  set location [list [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]]
  set first [llength $spares]
  set first_flop [llength $spare_flops]
  set ties {}
  foreach level {low high} master {TIELOx1_ASAP7_75t_R TIEHIx1_ASAP7_75t_R} pin {L H} name {tielo tiehi} {
    set tie [new_spare $master "spare_${cluster}_$name" $location]
    set net [odb::dbNet_create $block "spare_${cluster}_$level"]
    [$tie findITerm $pin] connect $net
    dict set ties $level $net
    lappend spares $tie
  }
  set kinds {}
  for {set unit 0} {$unit < $count} {incr unit} {
    foreach entry $spare_unit {
      lassign $entry kind master level
      dict incr kinds $kind
      set inst [new_spare $master "spare_${cluster}_${kind}_[dict get $kinds $kind]" $location]
      foreach pin [$inst getITerms] {
        if {[$pin isInputSignal]} { $pin connect [dict get $ties $level] }
      }
      lappend spares $inst
    }

    # one scan flop a unit, on the clock of its cluster
    set domain [expr {$index in $axi_clusters && $unit == 0 ? "axi_clk" : "clk"}]
    dict incr kinds ff
    set number [dict get $kinds ff]
    set flop [new_spare SDFHx1_ASAP7_75t_R "spare_${cluster}_ff_$number" $location]
    [$flop findITerm D] connect [dict get $ties low]
    [$flop findITerm SE] connect $scan_enable
    [$flop findITerm CLK] connect [[$block findBTerm $domain] getNet]
    set best ""
    foreach limit [list [tcl::mathfunc::min {*}$chain_spares] [tcl::mathfunc::max {*}$chain_spares]] {
      foreach link $links {
        lassign $link lx ly link_domain chain
        if {$link_domain ne $domain || [lindex $chain_spares $chain] > $limit} continue
        set distance [expr {hypot($lx - $x, $ly - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $link] }
      }
      if {$best ne ""} break
    }
    if {$best eq ""} { error "no scan link for spare_${cluster}_ff_$number" }
    lassign [lindex $best 1] lx ly link_domain chain previous
    set output [[$previous findITerm QN] getNet]
    foreach pin [$output getITerms] {
      if {[[$pin getMTerm] getName] eq "SI"} { set successor $pin }
    }
    $successor disconnect
    [$flop findITerm SI] connect $output
    set link_net [odb::dbNet_create $block "spare_${cluster}_scan_$number"]
    [$flop findITerm QN] connect $link_net
    $successor connect $link_net
    lset chain_spares $chain [expr {[lindex $chain_spares $chain] + 1}]
    lappend spare_flops $flop
  }
  set group [region_group {*}$location]
  if {$group ne ""} {
    foreach inst [concat [lrange $spares $first end] [lrange $spare_flops $first_flop end]] {
      $group addInst $inst
    }
  }
  incr index
}
global_connect

# Timing repair and resizing leave every spare and the tie nets alone. The
# clock-tree stage frees the flops while it builds the tree.
set_dont_touch [get_cells [lmap inst [concat $spares $spare_flops] { $inst getName }]]
set_dont_touch [get_nets spare_*_low]
set_dont_touch [get_nets spare_*_high]
puts [format "spare cells: %d gates and ties, %d flops (%d on axi_clk), %d clusters, spares on chains {%s}" \
  [llength $spares] [llength $spare_flops] $axi_spares [llength $sites] $chain_spares]
