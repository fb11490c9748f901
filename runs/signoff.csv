name,figure,value
buyo_cfr,bench_iterations,1
buyo_cfr,bench_latency_periods,80
buyo_cfr,bench_loop_cycles,216
buyo_cfr,bench_sample_msps,491.52
buyo_cfr,cell_area_um2,13610.2
buyo_cfr,core_area_um2,26503.4
buyo_cfr,die_area_um2,27969.5
buyo_cfr,excepted_endpoints,8
buyo_cfr,exceptions,5
buyo_cfr,hold_slack_ns,0.008755
buyo_cfr,latency_periods_per_iteration,80
buyo_cfr,latency_spread_periods,0
buyo_cfr,max_delays_ns,0.3
buyo_cfr,period_ns,0.709
buyo_cfr,power_mw,65.5481
buyo_cfr,setup_slack_ns,0.00885
buyo_cfr,synth_cells,68453
buyo_cfr,timed_endpoints,86996
buyo_cfr,wire_length_um,612087
buyo_cfr_i2,bench_iterations,2
buyo_cfr_i2,bench_latency_periods,159
buyo_cfr_i2,bench_loop_cycles,442
buyo_cfr_i2,bench_sample_msps,491.52
buyo_cfr_i2,cell_area_um2,18764.1
buyo_cfr_i2,core_area_um2,34962.8
buyo_cfr_i2,die_area_um2,36643.6
buyo_cfr_i2,excepted_endpoints,8
buyo_cfr_i2,exceptions,5
buyo_cfr_i2,hold_slack_ns,0.008787
buyo_cfr_i2,latency_periods_per_iteration,79.5
buyo_cfr_i2,latency_spread_periods,0
buyo_cfr_i2,max_delays_ns,0.3
buyo_cfr_i2,period_ns,0.709
buyo_cfr_i2,power_mw,83.1141
buyo_cfr_i2,setup_slack_ns,0.005886
buyo_cfr_i2,synth_cells,97108
buyo_cfr_i2,timed_endpoints,110605
buyo_cfr_i2,wire_length_um,726430
buyo_cfr_i2_eco1,bench_iterations,2
buyo_cfr_i2_eco1,bench_latency_periods,159
buyo_cfr_i2_eco1,bench_loop_cycles,442
buyo_cfr_i2_eco1,bench_sample_msps,491.52
buyo_cfr_i2_eco1,cell_area_um2,18768.8
buyo_cfr_i2_eco1,core_area_um2,34962.8
buyo_cfr_i2_eco1,die_area_um2,36643.6
buyo_cfr_i2_eco1,excepted_endpoints,8
buyo_cfr_i2_eco1,exceptions,5
buyo_cfr_i2_eco1,hold_slack_ns,0.008788
buyo_cfr_i2_eco1,latency_periods_per_iteration,79.5
buyo_cfr_i2_eco1,latency_spread_periods,0
buyo_cfr_i2_eco1,max_delays_ns,0.3
buyo_cfr_i2_eco1,period_ns,0.709
buyo_cfr_i2_eco1,power_mw,83.1348
buyo_cfr_i2_eco1,setup_slack_ns,0.001791
buyo_cfr_i2_eco1,synth_cells,98223
buyo_cfr_i2_eco1,timed_endpoints,110605
buyo_cfr_i2_eco1,wire_length_um,728102
buyo_cfr_i2_lp,bench_iterations,2
buyo_cfr_i2_lp,bench_latency_periods,159
buyo_cfr_i2_lp,bench_loop_cycles,442
buyo_cfr_i2_lp,bench_sample_msps,491.52
buyo_cfr_i2_lp,cell_area_um2,18103.4
buyo_cfr_i2_lp,core_area_um2,34962.8
buyo_cfr_i2_lp,die_area_um2,36643.6
buyo_cfr_i2_lp,excepted_endpoints,8
buyo_cfr_i2_lp,exceptions,5
buyo_cfr_i2_lp,hold_slack_ns,0.009984
buyo_cfr_i2_lp,latency_periods_per_iteration,79.5
buyo_cfr_i2_lp,latency_spread_periods,0
buyo_cfr_i2_lp,logic_power_mw,32.0417
buyo_cfr_i2_lp,max_delays_ns,0.3
buyo_cfr_i2_lp,period_ns,0.709
buyo_cfr_i2_lp,power_mw,69.1151
buyo_cfr_i2_lp,setup_slack_ns,0.012648
buyo_cfr_i2_lp,synth_cells,96571
buyo_cfr_i2_lp,timed_endpoints,111421
buyo_cfr_i2_lp,wire_length_um,735644
