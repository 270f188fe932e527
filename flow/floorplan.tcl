source flow/setup.tcl

# DESIGN
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_masters {
  read_lef $lef_dir/$macro.lef
}
read_verilog $::env(NETLIST)
link_design mmu
read_constraints
stage_hook floorplan_start

# STARTING UTILIZATION
# Reported for the targets check, with flops at the area of their scan twins,
# which replace them after this stage. The outline itself is fixed.
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regsub {^DFFHQN} [$master getName] SDFH scan_name]} {
    set master [$db findMaster $scan_name]
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# CORE
set row_height 0.27
set site_width 0.054
set core_width [expr {$die_width - 2 * $core_margin}]
set core_height [expr {$die_height - 2 * $core_margin}]
set rows [expr {$core_height / $row_height}]
set sites [expr {$core_width / $site_width}]
if {abs($rows - round($rows)) > 1e-6 || abs($sites - round($sites)) > 1e-6} {
  error [format "core %.3f x %.3f um is not a whole number of rows and sites" $core_width $core_height]
}
set core_left $core_margin
set core_bottom $core_margin
set core_right [expr {$core_margin + $core_width}]
set core_top [expr {$core_margin + $core_height}]
puts [format "cells after scan %.1f um2, macros %.1f um2, core %.2f x %.2f um, die %.2f x %.2f um" \
  $cell_area $macro_area $core_width $core_height $die_width $die_height]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_left $core_bottom $core_right $core_top]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# MACRO BAND
# Eight 256x128 macros in four facing pairs across the middle of the height,
# east of the west strip. The west macro of a pair is mirrored so that both
# pin edges face the channel between them. Pairs serve, from west to east,
# 4 KB ways 0-1, 4 KB ways 2-3, 64 KB ways 0-1 and 2 MB ways 0-1.
proc macro_size {master} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}

set band_order {{4k 0} {4k 1} {4k 2} {4k 3} {64k 0} {64k 1} {2m 0} {2m 1}}
set band {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
  set name [$inst getName]
  if {![regexp -nocase {(64k|4k|2m)\D*?(\d+)} $name -> array way]} {
    error "macro $name names no array and way"
  }
  set key [list [string tolower $array] $way]
  if {[dict exists $band $key]} {
    error "macros [dict get $band $key] and $name both hold $key"
  }
  dict set band $key $inst
}
if {[lsort [dict keys $band]] ne [lsort $band_order]} {
  error "the band needs ways {$band_order}, found {[dict keys $band]}"
}

lassign [macro_size [$db findMaster fakeram_256x128]] band_width band_height
set band_channel [expr {($core_width - $west_strip - 8 * $band_width) / 4}]
set band_bottom [expr {$core_bottom + round(($core_height - $band_height) / 2 / $row_height) * $row_height}]
puts [format "band channel %.2f um" $band_channel]
foreach key $band_order {
  set index [lsearch $band_order $key]
  set pair_left [expr {$core_left + $west_strip + ($index / 2) * (2 * $band_width + $band_channel)}]
  if {$index % 2 == 0} {
    place_macro -macro_name [[dict get $band $key] getName] -location [list $pair_left $band_bottom] -orientation MY
  } else {
    set x [expr {$pair_left + $band_width + $band_channel}]
    place_macro -macro_name [[dict get $band $key] getName] -location [list $x $band_bottom] -orientation R0
  }
}

# NORTH MACROS
# Walk cache and guest-to-host cache, each a facing pair, flush with the north
# edge at its east end; the walk port pins lie west of them.
set caches [lsort [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_128x64"} continue
  $inst getName
}]]
if {[llength $caches] != 4} {
  error "expected four fakeram7_128x64, found [llength $caches]"
}
lassign [macro_size [$db findMaster fakeram7_128x64]] cache_width cache_height
# The macro placer puts pins on the M4 tracks, 0.048 um apart, so the north
# pairs start on that grid at or below the core's top.
set cache_bottom [expr {floor(($core_top - $cache_height) / 0.048) * 0.048}]
set pair_width [expr {2 * $cache_width + $small_macro_channel}]
foreach {west east} $caches pair {1 0} {
  set pair_left [expr {$core_right - ($pair + 1) * $pair_width}]
  place_macro -macro_name $west -location [list $pair_left $cache_bottom] -orientation MY
  set x [expr {$pair_left + $cache_width + $small_macro_channel}]
  place_macro -macro_name $east -location [list $x $cache_bottom] -orientation R0
}
set caches_left [expr {$core_right - 2 * $pair_width}]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# FILL STAGE REGION
# The fill bus register stage stays in the west strip, within the middle third
# of the height, so that its two halves of the corridor are alike.
set fill_flops [lmap inst [$block getInsts] {
  if {![string match "$fill_stage.*" [$inst getName]] || ![[$inst getMaster] isSequential]} continue
  set inst
}]
if {[llength $fill_flops] < 552} {
  error "found [llength $fill_flops] flops under $fill_stage, fewer than the 552 of the fill bus"
}
set third [expr {$core_height / 3}]
set fill_region [odb::dbRegion_create $block fill_stage]
odb::dbBox_create $fill_region \
  [expr {round($core_left * $dbu)}] [expr {round(($core_bottom + $third) * $dbu)}] \
  [expr {round(($core_left + $west_strip) * $dbu)}] [expr {round(($core_bottom + 2 * $third) * $dbu)}]
set fill_group [odb::dbGroup_create $fill_region fill_stage]
foreach inst $fill_flops {
  $fill_group addInst $inst
}

# TAPS AND KEEP-OUTS
# Rows stop macro_halo short of every macro edge.
tapcell -distance $tap_distance \
  -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# FILL BUS PINS
# Each fill_in bit sits straight above its fill_out bit in the west strip,
# even signals on M5 and odd ones on M7, each on every second track. M5 tracks
# under the supply straps are passed over, so that every bit can run straight.
set m5_track [expr {int(ceil(($core_left + 2.0 - 0.012) / 0.048))}]
set m7_track [expr {int(ceil(($core_left + 2.0 - 0.016) / 0.064))}]
set strap_span [expr {2 * $strap_width + $strap_spacing}]
for {set index 0} {$index < 552} {incr index} {
  set bit [expr {$index == 0 ? "valid" : "data\[[expr {$index - 1}]\]"}]
  if {$index % 2 == 0} {
    set layer M5
    while {fmod(0.012 + $m5_track * 0.048 - $core_left - $strap_offset + 0.036, $strap_pitch) < $strap_span + 0.072} {
      incr m5_track
    }
    set x [expr {0.012 + $m5_track * 0.048}]
    incr m5_track 2
  } else {
    set layer M7
    set x [expr {0.016 + $m7_track * 0.064}]
    incr m7_track 2
  }
  place_pin -pin_name fill_in_$bit -layer $layer -location [list $x $die_height] -force_to_die_boundary
  place_pin -pin_name fill_out_$bit -layer $layer -location [list $x 0] -force_to_die_boundary
}

# CLOCK PINS
# Both clocks enter at mid-height of the west edge.
set middle [expr {$die_height / 2}]
place_pin -pin_name clk -layer M6 -location [list 0 $middle] -force_to_die_boundary
place_pin -pin_name axi_clk -layer M6 -location [list 0 [expr {$middle + 2.0}]] -force_to_die_boundary

# OTHER PINS
set strip_right [expr {$core_left + $west_strip}]
set l1_right [expr {$strip_right + 3 * (2 * $band_width + $band_channel)}]
set third [expr {$die_height / 3}]
set_io_pin_constraint -pin_names [get_ports walk_*] -region top:$strip_right-[expr {$caches_left - 1.0}]
set_io_pin_constraint -pin_names [get_ports {l1i_* l1d_*}] -region bottom:[expr {$strip_right + 2.0}]-$l1_right
set axi_ports [lmap port [get_ports axi_*] {
  if {[get_name $port] in {axi_clk axi_aresetn}} continue
  set port
}]
set_io_pin_constraint -pin_names $axi_ports -region left:[expr {2 * $third}]-[expr {$die_height - 2.0}]
set_io_pin_constraint -pin_names [get_ports {rst_n axi_aresetn scan_*}] -region left:$third-[expr {2 * $third}]
set_io_pin_constraint -pin_names [get_ports inv_*] -region left:2.0-$third
place_pins -hor_layers {M4 M6} -ver_layers {M5 M7}

# CHECKS
foreach port [$block getBTerms] {
  if {[$port getFirstPinPlacementStatus] ni {PLACED FIXED LOCKED FIRM}} {
    error "port [$port getName] is not placed"
  }
}
source flow/check_macros.tcl

stage_hook floorplan_end
save_stage 1_floorplan
