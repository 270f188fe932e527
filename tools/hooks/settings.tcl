# laypnr's hold repair otherwise pads ends that already meet the margin.
lappend ::hold_repair_options -hold_missed_only
