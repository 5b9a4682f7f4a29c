name,figure,value
hmu_link,bench_cycles,3883
hmu_link,bench_egress_cells_per_1000_cycles,938
hmu_link,cell_area_um2,3582.13
hmu_link,core_area_um2,6407.5
hmu_link,die_area_um2,6765.12
hmu_link,excepted_endpoints,70
hmu_link,exceptions,13
hmu_link,hold_slack_ns,0.010399
hmu_link,max_delays_ns,5.4
hmu_link,period_ns,0.8
hmu_link,power_mw,49.9747
hmu_link,setup_slack_ns,0.055094
hmu_link,synth_cells,18316
hmu_link,timed_endpoints,23507
hmu_link,wire_length_um,149740
