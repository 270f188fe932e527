# Opens, dead ends and rings that the incremental route may leave, by
# laypnr's own wiring check. The stage stops on any.
set wiring_faults [check_wiring]
puts "wiring faults after the ECO route: $wiring_faults"
if {$wiring_faults} {
  error "the ECO route left $wiring_faults wiring faults"
}
