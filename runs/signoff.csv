name,figure,value
mmu,bench_cycles,24853
mmu,bench_hit_latency_cycles,5
mmu,bench_lookups_per_cycle,1
mmu,cell_area_um2,7634.38
mmu,core_area_um2,37745.5
mmu,die_area_um2,38601.6
mmu,excepted_endpoints,8
mmu,exceptions,6
mmu,hold_slack_ns,0.005065
mmu,max_delays_ns,3.75
mmu,period_ns,1.25
mmu,power_mw,67.1037
mmu,setup_slack_ns,0.121997
mmu,synth_cells,40242
mmu,timed_endpoints,47516
mmu,wire_length_um,527182
mmu-1g,bench_cycles,24853
mmu-1g,bench_hit_latency_cycles,5
mmu-1g,bench_lookups_per_cycle,1
mmu-1g,cell_area_um2,7741.43
mmu-1g,core_area_um2,37745.5
mmu-1g,die_area_um2,38601.6
mmu-1g,excepted_endpoints,8
mmu-1g,exceptions,10
mmu-1g,hold_slack_ns,0.004936
mmu-1g,max_delays_ns,6.75
mmu-1g,period_ns,1
mmu-1g,power_mw,83.7522
mmu-1g,setup_slack_ns,0.031651
mmu-1g,synth_cells,40479
mmu-1g,timed_endpoints,47554
mmu-1g,wire_length_um,538813
mmu-b1,bench_cycles,24853
mmu-b1,bench_hit_latency_cycles,5
mmu-b1,bench_lookups_per_cycle,1
mmu-b1,cell_area_um2,7648.65
mmu-b1,core_area_um2,37745.5
mmu-b1,die_area_um2,38601.6
mmu-b1,excepted_endpoints,8
mmu-b1,exceptions,6
mmu-b1,hold_slack_ns,0.005065
mmu-b1,max_delays_ns,3.75
mmu-b1,period_ns,1.25
mmu-b1,power_mw,67.1184
mmu-b1,setup_slack_ns,0.100435
mmu-b1,synth_cells,40782
mmu-b1,timed_endpoints,47548
mmu-b1,wire_length_um,532134
mmu-b2,bench_cycles,24853
mmu-b2,bench_hit_latency_cycles,5
mmu-b2,bench_lookups_per_cycle,1
mmu-b2,cell_area_um2,7648.65
mmu-b2,core_area_um2,37745.5
mmu-b2,die_area_um2,38601.6
mmu-b2,excepted_endpoints,8
mmu-b2,exceptions,6
mmu-b2,hold_slack_ns,0.005065
mmu-b2,max_delays_ns,3.75
mmu-b2,period_ns,1.25
mmu-b2,power_mw,67.1278
mmu-b2,setup_slack_ns,0.100323
mmu-b2,synth_cells,40376
mmu-b2,timed_endpoints,47550
mmu-b2,wire_length_um,536000
