# RESETS
# rst_n and axi_aresetn are asynchronous at the port and enter two-flop
# synchronizers. They are launched at the clock edge of their domain and get a
# bound on the wire to the first stage in place of a budget, and no hold
# check, because the second stage resolves the timing.
set_input_delay 0 -clock clk [get_ports rst_n]
set_input_delay 0 -clock axi_clk [get_ports axi_aresetn]
set_max_delay 1250 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 2500 -ignore_clock_latency -from [get_ports axi_aresetn]
set_false_path -hold -from [get_ports axi_aresetn]
