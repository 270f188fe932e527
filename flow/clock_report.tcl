source flow/setup.tcl
set ::clock_tree_built 1
open_stage $::env(FLOW_STAGE)
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# CLOCK PINS
# One corner a session, as sign-off reads them: the arrival and slew of every
# register and macro clock pin, and their spread by kind.
set corner $::env(FLOW_CORNERS)
set channel [open $build/reports/$::env(FLOW_STAGE)_clock_$corner.tsv w]
puts $channel "pin\tclock\tkind\tarrival_ps\tslew_ps"
set figures {}
foreach clock {clk axi_clk} {
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set kind [expr {[string match fakeram* [get_property [$pin instance] ref_name]] ? "macro" : "flop"}]
    set arrival [get_property $pin arrival_max_rise]
    set slew [get_property $pin slew_max_rise]
    puts $channel "[get_full_name $pin]\t$clock\t$kind\t$arrival\t$slew"
    dict lappend figures "$clock $kind arrival" $arrival
    dict lappend figures "$clock $kind slew" $slew
  }
}
close $channel
dict for {key values} $figures {
  puts [format "%s %s: %d pins, min %.1f, mean %.1f, max %.1f ps" $corner $key [llength $values] \
    [tcl::mathfunc::min {*}$values] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [tcl::mathfunc::max {*}$values]]
}
