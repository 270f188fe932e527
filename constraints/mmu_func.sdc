# CLOCKS
create_clock -name clk -period 1250 [get_ports clk]

# The clock unit divides clk by two with rising edges aligned, so axi_clk is
# declared in phase with clk and paths between the two are timed.
create_clock -name axi_clk -period 2500 [get_ports axi_clk]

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
set_input_delay {*}$core -max 500 [get_ports {l1i_* l1d_*} -filter "direction == input"]
set_input_delay {*}$core -min 0 [get_ports {l1i_* l1d_*} -filter "direction == input"]
set_output_delay {*}$core -max 500 [get_ports {l1i_* l1d_*} -filter "direction == output"]
set_output_delay {*}$core -min 0 [get_ports {l1i_* l1d_*} -filter "direction == output"]

# walk reads
set_input_delay {*}$core -max 680 [get_ports walk_* -filter "direction == input"]
set_input_delay {*}$core -min 0 [get_ports walk_* -filter "direction == input"]
set_output_delay {*}$core -max 680 [get_ports walk_* -filter "direction == output"]
set_output_delay {*}$core -min 0 [get_ports walk_* -filter "direction == output"]

# invalidations
set_input_delay {*}$core -max 560 [get_ports inv_*]
set_input_delay {*}$core -min 0 [get_ports inv_*]

# fill bus
set_input_delay {*}$core -max 625 [get_ports fill_in_*]
set_input_delay {*}$core -min 0 [get_ports fill_in_*]
set_output_delay {*}$core -max 625 [get_ports fill_out_*]
set_output_delay {*}$core -min 0 [get_ports fill_out_*]

# AXI4-Lite
set_input_delay {*}$axi -max [expr {1125 + $axi_early}] [get_ports $axi_inputs]
set_input_delay {*}$axi -min [expr {-$axi_late}] [get_ports $axi_inputs]
set_output_delay {*}$axi -max [expr {1125 + $axi_late}] [get_ports $axi_outputs]
set_output_delay {*}$axi -min [expr {-$axi_early}] [get_ports $axi_outputs]

# scan, 30% of the core period
set_input_delay {*}$core -max 375 [get_ports {scan_en scan_in*}]
set_input_delay {*}$core -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$core -max 375 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]

source constraints/mmu_resets.sdc
