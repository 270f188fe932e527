name,figure,value
mmu,bench_cycles,24853
mmu,bench_hit_latency_cycles,5
mmu,bench_lookups_per_cycle,1
mmu,cell_area_um2,7743.25
mmu,core_area_um2,37745.5
mmu,die_area_um2,38601.6
mmu,excepted_endpoints,16
mmu,exceptions,6
mmu,hold_slack_ns,0.005299
mmu,max_delays_ns,3.75
mmu,period_ns,1.25
mmu,power_mw,67.555
mmu,setup_slack_ns,0.100923
mmu,synth_cells,39932
mmu,timed_endpoints,47604
mmu,wire_length_um,544942
mmu-1g,bench_cycles,24853
mmu-1g,bench_hit_latency_cycles,5
mmu-1g,bench_lookups_per_cycle,1
mmu-1g,cell_area_um2,7735.61
mmu-1g,core_area_um2,37745.5
mmu-1g,die_area_um2,38601.6
mmu-1g,excepted_endpoints,16
mmu-1g,exceptions,10
mmu-1g,hold_slack_ns,0.006662
mmu-1g,max_delays_ns,6.75
mmu-1g,period_ns,1
mmu-1g,power_mw,83.4442
mmu-1g,setup_slack_ns,0.037391
mmu-1g,synth_cells,40195
mmu-1g,timed_endpoints,47648
mmu-1g,wire_length_um,524166
mmu-b1,bench_cycles,24853
mmu-b1,bench_hit_latency_cycles,5
mmu-b1,bench_lookups_per_cycle,1
mmu-b1,cell_area_um2,7759.16
mmu-b1,core_area_um2,37745.5
mmu-b1,die_area_um2,38601.6
mmu-b1,excepted_endpoints,16
mmu-b1,exceptions,6
mmu-b1,hold_slack_ns,0.006125
mmu-b1,max_delays_ns,3.75
mmu-b1,period_ns,1.25
mmu-b1,power_mw,67.5708
mmu-b1,setup_slack_ns,0.079731
mmu-b1,synth_cells,40229
mmu-b1,timed_endpoints,47644
mmu-b1,wire_length_um,549962
mmu-b2,bench_cycles,24853
mmu-b2,bench_hit_latency_cycles,5
mmu-b2,bench_lookups_per_cycle,1
mmu-b2,cell_area_um2,7759.16
mmu-b2,core_area_um2,37745.5
mmu-b2,die_area_um2,38601.6
mmu-b2,excepted_endpoints,16
mmu-b2,exceptions,6
mmu-b2,hold_slack_ns,0.00545
mmu-b2,max_delays_ns,3.75
mmu-b2,period_ns,1.25
mmu-b2,power_mw,67.5767
mmu-b2,setup_slack_ns,0.07938
mmu-b2,synth_cells,40363
mmu-b2,timed_endpoints,47646
mmu-b2,wire_length_um,553680
