name,figure,value
syrma_dpd,bench_cycles,23691
syrma_dpd,bench_dac_word_interval_cycles,2
syrma_dpd,bench_error_register_latency_max_cycles,5.96
syrma_dpd,bench_error_register_latency_min_cycles,4.1
syrma_dpd,bench_error_to_tap_max_cycles,16.64
syrma_dpd,bench_residual_error_lsb_channel0,1
syrma_dpd,bench_residual_error_lsb_channel1,1
syrma_dpd,bench_residual_error_lsb_channel2,0
syrma_dpd,bench_residual_error_lsb_channel3,1
syrma_dpd,bench_step_interval_cycles,8
syrma_dpd,cell_area_um2,446881
syrma_dpd,core_area_um2,4.0194e+06
syrma_dpd,die_area_um2,4.10661e+06
syrma_dpd,excepted_endpoints,6004
syrma_dpd,exceptions,11
syrma_dpd,hold_slack_ns,0.106813
syrma_dpd,max_delays_ns,52.5
syrma_dpd,period_ns,12.5
syrma_dpd,power_mw,80.1095
syrma_dpd,setup_slack_ns,0.618071
syrma_dpd,synth_cells,28054
syrma_dpd,timed_endpoints,28655
syrma_dpd,wire_length_um,3.27268e+06
