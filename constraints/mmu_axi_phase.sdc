# AXI4-LITE PHASE
# The chip delivers clk and axi_clk in phase at the pins and balances both
# against the insertion delay of clk, so the AXI4-Lite budgets count from the
# mean arrival of clk at its registers. They are written against the
# reference register of axi_clk and widened by the gap between the two mean
# arrivals. axi_late is how much later the axi_clk registers are clocked
# than the clk registers, and axi_early how much earlier. A session with
# several corners takes the largest gap of each sign, and before the clock
# tree both are zero.
set axi_corners {""}
if {[info commands ::sta::scenes] ne "" && [llength [sta::scenes]] > 1} {
  set axi_corners [lmap scene [sta::scenes] { $scene name }]
}
set axi_late 0.0
set axi_early 0.0
foreach corner $axi_corners {
  set gap [expr {[mean_clock_arrival axi_clk $corner] - [mean_clock_arrival clk $corner]}]
  set axi_late [expr {max($axi_late, $gap)}]
  set axi_early [expr {max($axi_early, -$gap)}]
}
