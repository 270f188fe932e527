# CLOCKS
# The tester runs both clocks at 100 MHz in phase during shift.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name axi_clk -period 10000 [get_ports axi_clk]

set_clock_uncertainty -setup 40 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# TEST MODE
# Shift mode holds the scan enable high, so every flop shifts and every clock
# gate is open.
set_case_analysis 1 [get_ports scan_en]

source constraints/mmu_common.sdc

# PORT BUDGETS, 30% OF THE PERIOD
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set axi [at_mean_arrival axi_clk]
source constraints/mmu_axi_phase.sdc

set core_inputs [get_ports {l1i_* l1d_* walk_* inv_* fill_in_* scan_en scan_in*} -filter "direction == input"]
set core_outputs [get_ports {l1i_* l1d_* walk_* fill_out_* scan_out*} -filter "direction == output"]
set_input_delay {*}$core -max 3000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 3000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

set_input_delay {*}$axi -max [expr {3000 + $axi_early}] [get_ports $axi_inputs]
set_input_delay {*}$axi -min [expr {-$axi_late}] [get_ports $axi_inputs]
set_output_delay {*}$axi -max [expr {3000 + $axi_late}] [get_ports $axi_outputs]
set_output_delay {*}$axi -min [expr {-$axi_early}] [get_ports $axi_outputs]

source constraints/mmu_resets.sdc
