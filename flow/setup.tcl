# KIT
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set lef_dir $platform/lef
set macro_masters {fakeram_256x128 fakeram7_128x64}
set build $::env(FLOW_BUILD)
file mkdir $build/reports

# Each level has a settings file, which starts from A0's and changes what
# its grade needs.
if {[info exists ::env(FLOW_SETTINGS)]} {
  source $::env(FLOW_SETTINGS)
} else {
  source flow/settings.tcl
}

# LIBRARIES
# Stages up to placement time at the slow corner alone. Later stages name
# their corners in FLOW_CORNERS, so that hold is repaired at the fast corner
# while setup is still seen at the slow one.
set kit_corners {slow SS typical TT fast FF}
set corners slow
if {[info exists ::env(FLOW_CORNERS)]} {
  set corners $::env(FLOW_CORNERS)
  define_corners {*}$corners
}
foreach corner $corners {
  set kit [dict get $kit_corners $corner]
  set option [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
  foreach vt {LVT RVT SLVT} {
    read_liberty {*}$option $lib_dir/asap7sc7p5t_INVBUF_${vt}_${kit}_nldm_220122.lib.gz
    read_liberty {*}$option $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${kit}_nldm_211120.lib.gz
    read_liberty {*}$option $lib_dir/asap7sc7p5t_AO_${vt}_${kit}_nldm_211120.lib.gz
    read_liberty {*}$option $lib_dir/asap7sc7p5t_OA_${vt}_${kit}_nldm_211120.lib.gz
    read_liberty {*}$option $lib_dir/asap7sc7p5t_SEQ_${vt}_${kit}_nldm_220123.lib
  }
  foreach macro $macro_masters {
    read_liberty {*}$option $lib_dir/$macro.lib
  }
}

# Reads the database of an earlier stage with the functional constraints.
proc open_stage {name} {
  read_db $::build/$name.odb
  read_constraints
}

# The functional SDC with the scan enable left free, so that shift paths and
# the enable's own tree are timed and repaired in the flow as well. A name
# that matches nothing stops the flow.
proc read_constraints {{sdc ""}} {
  if {$sdc eq ""} {
    set sdc $::func_sdc
  }
  set tree [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]

  # The port budgets take the register nearest the mean clock arrival as
  # their reference. Chosen from arrivals without wires, that register can
  # sit some ps after the mean once the wires are there, and every input
  # then looks later to hold than sign-off finds it.
  if {$tree && $::port_reference_on_wires} {
    source $::platform/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
  }

  with_output_to_variable messages { read_sdc $sdc }
  puts -nonewline $messages
  if {[regexp {not found|does nothing} $messages]} {
    error "a constraint of $sdc matches nothing"
  }
  unset_case_analysis [get_ports scan_en]
  if {$tree && $::port_hold_margin > 0} {
    foreach clock {clk axi_clk} {
      set ::port_reference($clock) [at_mean_arrival $clock]
    }
  }

  source $::platform/setRC.tcl
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
}

# Moves the minimum delay of every input with a hold check margin ps earlier
# than the functional constraints give it, against the same reference, so
# that hold repair holds inputs to that much more. The reference is the one
# that the constraints took when they were read. Repair stages call it with
# port_hold_margin and then with 0 again, for their reports.
proc hold_inputs_early {margin} {
  if {$::port_hold_margin == 0} return
  set axi [get_ports $::axi_inputs]
  set skip [concat {clk axi_clk rst_n axi_aresetn} [lmap port $axi { get_name $port }]]
  set core {}
  foreach port [all_inputs] {
    if {[get_name $port] ni $skip} { lappend core $port }
  }
  set_input_delay {*}$::port_reference(clk) -min [expr {-$margin}] $core
  set_input_delay {*}$::port_reference(axi_clk) -min [expr {-$margin - $::axi_late}] $axi
}

# Runs the tool's own additions to a stage, where the make include names a folder for them.
proc stage_hook {name} {
  if {[info exists ::env(FLOW_HOOKS)] && [file exists $::env(FLOW_HOOKS)/$name.tcl]} {
    uplevel #0 [list source $::env(FLOW_HOOKS)/$name.tcl]
  }
}

# Removes tie cells whose output drives nothing, with their nets.
proc remove_idle_ties {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} continue
    set out [lindex [lmap pin [$inst getITerms] { if {[$pin isOutputSignal]} { set pin } else continue }] 0]
    set net [$out getNet]
    if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} { odb::dbNet_destroy $net }
    }
  }
}

# The clock port that reaches a pin, through clock gates, buffers and inverters.
proc clock_port {net} {
  while {[llength [$net getBTerms]] == 0} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      set inputs [lmap pin [$inst getITerms] { if {[$pin isInputSignal]} { set pin } else continue }]
      if {[llength $inputs] != 1} { return "" }
      set net [[lindex $inputs 0] getNet]
    }
  }
  [lindex [$net getBTerms] 0] getName
}

proc save_stage {name} {
  write_db $::build/$name.odb
}

stage_hook settings
