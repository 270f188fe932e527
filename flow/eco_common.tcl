# ECO STAGES
# Procedures that the functional and the metal-only ECO stages share.

# Worst setup slack at the slow corner and worst hold slack at the fast one, in ps.
proc corner_slack {corner delay} {
  with_output_to_variable text {
    report_checks -path_delay $delay -corner $corner -format end -group_path_count 1 -digits 1
  }
  set worst ""
  foreach line [split $text \n] {
    if {[regexp {\s(-?[0-9.]+) \((MET|VIOLATED)\)$} $line -> slack]} {
      if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
  }
  if {$worst eq ""} { error "no $delay path at the $corner corner" }
  return $worst
}

proc read_parasitics {spef} {
  foreach corner $::corners {
    read_spef -corner $corner $spef
  }
}

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} { error "the patch names an instance that the layout lacks: $name" }
  return $inst
}
proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} { error "the patch names a net that the layout lacks: $name" }
  return $net
}

proc extract_and_read {spef} {
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $spef
  read_parasitics $spef
}
# Pins over their slew or load limit, at any corner.
proc limit_violations {} {
  with_output_to_variable text { report_check_types -max_slew -max_capacitance -violators }
  regexp -all {VIOLATED} $text
}
