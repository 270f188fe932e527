name,figure,value
mmu,bench_cycles,24853
mmu,bench_hit_latency_cycles,5
mmu,bench_lookups_per_cycle,1
mmu,cell_area_um2,7639.31
mmu,core_area_um2,37745.5
mmu,die_area_um2,38601.6
mmu,excepted_endpoints,8
mmu,exceptions,6
mmu,hold_slack_ns,0.003596
mmu,max_delays_ns,3.75
mmu,period_ns,1.25
mmu,power_mw,67.365
mmu,setup_slack_ns,0.100603
mmu,synth_cells,40242
mmu,timed_endpoints,47442
mmu,wire_length_um,523819
mmu-b1,bench_cycles,24853
mmu-b1,bench_hit_latency_cycles,5
mmu-b1,bench_lookups_per_cycle,1
mmu-b1,cell_area_um2,7653.89
mmu-b1,core_area_um2,37745.5
mmu-b1,die_area_um2,38601.6
mmu-b1,excepted_endpoints,8
mmu-b1,exceptions,6
mmu-b1,hold_slack_ns,0.003415
mmu-b1,max_delays_ns,3.75
mmu-b1,period_ns,1.25
mmu-b1,power_mw,67.3791
mmu-b1,setup_slack_ns,0.089628
mmu-b1,synth_cells,40782
mmu-b1,timed_endpoints,47474
mmu-b1,wire_length_um,528687
