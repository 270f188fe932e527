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
  with_output_to_variable messages { read_sdc $sdc }
  puts -nonewline $messages
  if {[regexp {not found|does nothing} $messages]} {
    error "a constraint of $sdc matches nothing"
  }
  unset_case_analysis [get_ports scan_en]
  source $::platform/setRC.tcl
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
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
