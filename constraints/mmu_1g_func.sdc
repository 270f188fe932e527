# CLOCKS
create_clock -name clk -period 1000 [get_ports clk]

# The clock unit divides clk by two with rising edges aligned, so axi_clk is
# declared in phase with clk and paths between the two are timed.
create_clock -name axi_clk -period 2000 [get_ports axi_clk]

set_clock_uncertainty -setup 40 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# TEST MODE
# Functional mode holds the scan enable low, which takes the scan multiplexers
# and the clock gates' test inputs out of the paths.
set_case_analysis 0 [get_ports scan_en]

source constraints/mmu_common.sdc

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set axi [at_mean_arrival axi_clk]
source constraints/mmu_axi_phase.sdc

# instruction and data L1
set_input_delay {*}$core -max 400 [get_ports {l1i_* l1d_*} -filter "direction == input"]
set_input_delay {*}$core -min 0 [get_ports {l1i_* l1d_*} -filter "direction == input"]
set_output_delay {*}$core -max 400 [get_ports {l1i_* l1d_*} -filter "direction == output"]
set_output_delay {*}$core -min 0 [get_ports {l1i_* l1d_*} -filter "direction == output"]

# walk reads
set_input_delay {*}$core -max 544 [get_ports walk_* -filter "direction == input"]
set_input_delay {*}$core -min 0 [get_ports walk_* -filter "direction == input"]
set_output_delay {*}$core -max 544 [get_ports walk_* -filter "direction == output"]
set_output_delay {*}$core -min 0 [get_ports walk_* -filter "direction == output"]

# invalidations
set_input_delay {*}$core -max 448 [get_ports inv_*]
set_input_delay {*}$core -min 0 [get_ports inv_*]

# fill bus
set_input_delay {*}$core -max 500 [get_ports fill_in_*]
set_input_delay {*}$core -min 0 [get_ports fill_in_*]
set_output_delay {*}$core -max 500 [get_ports fill_out_*]
set_output_delay {*}$core -min 0 [get_ports fill_out_*]

# AXI4-Lite
set_input_delay {*}$axi -max [expr {900 + $axi_early}] [get_ports $axi_inputs]
set_input_delay {*}$axi -min [expr {-$axi_late}] [get_ports $axi_inputs]
set_output_delay {*}$axi -max [expr {900 + $axi_late}] [get_ports $axi_outputs]
set_output_delay {*}$axi -min [expr {-$axi_early}] [get_ports $axi_outputs]

# scan, 30% of the core period
set_input_delay {*}$core -max 300 [get_ports {scan_en scan_in*}]
set_input_delay {*}$core -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$core -max 300 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]

# RESETS
# rst_n and axi_aresetn are asynchronous at the port and enter two-flop
# synchronizers. The wire to the first stage gets a bound of one period of
# its clock in place of a budget, and no hold check, because the second stage
# resolves the timing.
set_input_delay 0 -clock clk [get_ports rst_n]
set_input_delay 0 -clock axi_clk [get_ports axi_aresetn]
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 2000 -ignore_clock_latency -from [get_ports axi_aresetn]
set_false_path -hold -from [get_ports axi_aresetn]
