name,figure,value
tmu,bench_hit_latency_cycles,17
tmu,bench_hit_samples_per_clock,4
tmu,cell_area_um2,7173.62
tmu,core_area_um2,63055.7
tmu,die_area_um2,63055.7
tmu,excepted_endpoints,28
tmu,exceptions,5
tmu,hold_slack_ns,0.005179
tmu,max_delays_ns,0.9434
tmu,period_ns,0.9434
tmu,power_mw,256.098
tmu,setup_slack_ns,0.020824
tmu,synth_cells,38807
tmu,timed_endpoints,43528
tmu,wire_length_um,500618
tmu_pipe,bench_hit_latency_cycles,17
tmu_pipe,bench_hit_samples_per_clock,4
tmu_pipe,cell_area_um2,4264.77
tmu_pipe,core_area_um2,11342.1
tmu_pipe,die_area_um2,11852.4
tmu_pipe,excepted_endpoints,0
tmu_pipe,exceptions,2
tmu_pipe,hold_slack_ns,0.008572
tmu_pipe,period_ns,0.9434
tmu_pipe,power_mw,55.0952
tmu_pipe,setup_slack_ns,0.025927
tmu_pipe,synth_cells,29783
tmu_pipe,timed_endpoints,14370
tmu_pipe,wire_length_um,175839
