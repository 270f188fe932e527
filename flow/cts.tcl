source flow/setup.tcl
open_stage 5_place
stage_hook cts_start
set block [ord::get_db_block]
set reports $build/reports

# PORT BUFFERS
# A port that switches must meet a buffer or an inverter first, never a gate
# or a register. The resets, which have no hold check and so get no hold
# buffer, need one too.
set port_buffers 0
set port_buffer_names {}
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$port getName] in {clk axi_clk}} continue
  set logic 0
  foreach pin [$net getITerms] {
    set master [[$pin getInst] getMaster]
    if {![regexp {^(BUF|HB|INV)} [$master getName]]} { set logic 1 }
  }
  if {!$logic} continue
  set buffer [insert_buffer -net [$net getName] -buffer_cell BUFx4_ASAP7_75t_R -buffer_name port_buffer -net_name port_buffer]
  lappend port_buffer_names [get_name $buffer]
  incr port_buffers
}

# Repairs would take these buffers out again as they rebuild the logic behind
# the ports, so they are kept as they are.
if {$port_buffers} {
  set_dont_touch [get_cells $port_buffer_names]
}
puts "$port_buffers ports get a buffer"
detailed_placement

# CLOCK WIRES
# The tree is routed on M4 to M7, so its wires are estimated on M5 rather
# than at the platform's average over all layers.
set_wire_rc -clock -layer M5

# TREE
# Both trees are built in one call, with the twelve macro clock pins as sinks
# like the flop pins. Leaves drive at most 32 pins, because the packed fill
# stage otherwise gets 60 on a leaf and a clock slew of 60 ps at the typical
# corner. The slew and skew bounds reach the tree builder through its hook.
set clock_slew 40
set clock_skew 30
set tree_options {}
stage_hook cts_tree

# The tree builder cannot hang a dont_touch flop on a leaf, so the spare
# flops are free while it runs and while the chains are reordered.
unset_dont_touch [get_cells spare_*_ff_*]
clock_tree_synthesis \
  -root_buf BUFx24_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L} \
  -sink_clustering_size 32 \
  -apply_ndr none \
  {*}$tree_options

# MACRO LEAVES
# A macro clock pin weighs as much as about 50 flop pins, so each one hangs on
# a leaf driver that drives nothing else. A macro that shares its leaf gets a
# buffer of its own, which makes it one buffer later than its neighbours.
proc macro_clock_pins {} {
  lmap inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    $inst findITerm clk
  }
}
proc shared_leaves {} {
  lmap pin [macro_clock_pins] {
    if {[llength [[$pin getNet] getITerms]] == 2} continue
    set pin
  }
}
set separated 0
foreach pin [shared_leaves] {
  set name [[$pin getInst] getName]
  insert_buffer -load_pins [list $name/clk] -buffer_cell BUFx6f_ASAP7_75t_L \
    -buffer_name clock_macro_$separated -net_name clock_macro_$separated
  incr separated
}
puts "$separated macro clock pins moved to leaf drivers of their own"
if {$separated} {
  detailed_placement
}
if {[llength [shared_leaves]]} {
  error "macro clock pins share a leaf driver: [lmap pin [shared_leaves] { [$pin getInst] getName }]"
}

# AXI TREE DELAY
# axi_clk is clk divided by two, and paths between the two are timed over one
# core period, so the smaller axi_clk tree is delayed at its root by buffers
# of the tree's own kind until it ends with the clk tree's mean.
proc mean_arrival {clock} {
  set arrivals [lmap pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    get_property $pin arrival_max_rise
  }]
  expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}
}
set axi_root [lindex [[[$block findBTerm axi_clk] getNet] getITerms] 0]
set root_place [[$axi_root getInst] getLocation]
set delays 0
while {$delays < 16} {
  estimate_parasitics -placement
  set gap [expr {[mean_arrival clk] - [mean_arrival axi_clk]}]
  puts [format "axi_clk ends %.1f ps before clk" $gap]
  if {$gap < 12} break
  insert_buffer -net [[[$block findBTerm axi_clk] getNet] getName] -buffer_cell BUFx4_ASAP7_75t_L \
    -buffer_name axi_clock_delay -net_name axi_clock_delay \
    -location [lmap coordinate $root_place { expr {$coordinate / double([$block getDbUnitsPerMicron])} }]
  incr delays
}
detailed_placement

# TRUNK RULE
# Clock nets that reach no register, gate or macro pin are the trunks, and get
# double spacing. They keep the least width, because the kit's width table
# allows nothing between that and five times it on M2 to M7, so a double-width
# rule is drawn as a taper of least width and spacing.
create_ndr -name clock_trunk -spacing *2
set trunks 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set leaf 0
  foreach pin [$net getITerms] {
    if {![$pin isInputSignal] && [[$pin getMTerm] getSigType] ne "CLOCK"} continue
    set master [[$pin getInst] getMaster]
    if {![regexp {^(BUF|INV)} [$master getName]]} { set leaf 1 }
  }
  if {$leaf} continue
  assign_ndr -ndr clock_trunk -net [$net getName]
  incr trunks
}
puts "$trunks trunk nets take the double-spacing rule"

source flow/scan_order.tcl

# SPARE FLOPS
# Sinks of the tree and reordered in their chains, they are held again.
set_dont_touch [get_cells spare_*_ff_*]

# CONSTRAINTS AFTER THE TREE
# The port budgets now count from the mean arrival at the port registers.
set ::clock_tree_built 1
read_constraints
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set repair_from [list [sta::worst_slack -max] [sta::worst_slack -min]]

# SETUP AND HOLD REPAIR
# Setup is repaired at the slow corner and hold at the fast one, with the
# other corners in view.
repair_timing -setup
hold_inputs_early $port_hold_margin
repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_options
hold_inputs_early 0
detailed_placement
check_placement -verbose
stage_hook cts_end

# REPORTS
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/6_cts_setup.rpt
report_checks -path_delay min -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/6_cts_hold.rpt
report_clock_skew -digits 1 > $reports/6_cts_skew.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_cts_limits.rpt

set summary [dict create \
  setup_wns_before_repair_ps [format %.1f [lindex $repair_from 0]] \
  hold_wns_before_repair_ps [format %.1f [lindex $repair_from 1]] \
  setup_wns_ps [format %.1f [sta::worst_slack -max]] \
  setup_tns_ps [format %.1f [sta::total_negative_slack -max]] \
  hold_wns_ps [format %.1f [sta::worst_slack -min]] \
  hold_tns_ps [format %.1f [sta::total_negative_slack -min]] \
  port_buffers $port_buffers \
  macro_leaves_separated $separated \
  axi_clock_delays $delays \
  trunk_nets $trunks \
  utilization_pct [format %.1f [expr {100.0 * [rsz::utilization]}]]]
dict for {key value} $summary { puts "cts $key $value" }
set channel [open $reports/6_cts_summary.txt w]
dict for {key value} $summary { puts $channel "$key $value" }
close $channel

source flow/check_placed.tcl
save_stage 6_cts
