source flow/setup.tcl
open_stage 2_grid

# SCAN FLOPS
# Each DFFHQN becomes the SDFH of its size and threshold under its own name
# and in its own placement group, with its enable on scan_en. The scan input stays open until the chains are
# stitched after the first placement.
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
set swapped 0
foreach inst [$block getInsts] {
  if {![regsub {^DFFHQN} [[$inst getMaster] getName] SDFH scan_name]} continue
  set name [$inst getName]
  set nets [lmap pin {D CLK QN} { [$inst findITerm $pin] getNet }]
  set group [$inst getGroup]
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block [$db findMaster $scan_name] $name]
  if {$group ne "NULL"} {
    $group addInst $scan
  }
  foreach pin {D CLK QN} net $nets {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SE] connect $scan_enable
  incr swapped
}
puts "$swapped flops swapped to scan flops"

# CLOCK GATE TEST ENABLES
# Synthesis ties the test enable of the clock gates that it infers low. In
# shift every gate must pass the clock, so all take scan_en.
set gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set enable [$inst findITerm SE]
  if {[$enable getNet] ne $scan_enable} {
    $enable disconnect
    $enable connect $scan_enable
    incr gates
  }
}
puts "$gates clock gate test enables moved to scan_en"

remove_idle_ties

global_connect
stage_hook scan_swap_end
save_stage 3_scan
