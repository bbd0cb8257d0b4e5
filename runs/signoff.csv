name,figure,value
bpu,bench_cycles,4024
bpu,bench_handoff_cycles,2
bpu,bench_mbist_end_ns,3849.3
bpu,bench_mbist_start_ns,1057.3
bpu,bench_peak_blocks_per_100_cycles,200
bpu,bench_sustained_blocks_per_100_cycles,66.1
bpu,cell_area_um2,9508.46
bpu,core_area_um2,29115.4
bpu,die_area_um2,30046.8
bpu,excepted_endpoints,248
bpu,exceptions,14
bpu,hold_slack_ns,0.001786
bpu,max_delays_ns,1.0667
bpu,period_ns,1.0667
bpu,power_mw,36.3281
bpu,setup_slack_ns,0.007485
bpu,synth_cells,60441
bpu,timed_endpoints,89309
bpu,wire_length_um,531214
