name,figure,value
xcorr_chip,bench_cycles,162072
xcorr_chip,bench_lag0_latency_cycles,18.12
xcorr_chip,bench_lane_msps,100
xcorr_chip,bench_samples_dropped,0
xcorr_chip,cell_area_um2,1.24778e+06
xcorr_chip,core_area_um2,4.35373e+06
xcorr_chip,die_area_um2,7.7618e+06
xcorr_chip,excepted_endpoints,2212
xcorr_chip,exceptions,19
xcorr_chip,hold_slack_ns,0.014179
xcorr_chip,max_delays_ns,8.51
xcorr_chip,multicycles,5
xcorr_chip,period_ns,8.51
xcorr_chip,power_mw,65.5331
xcorr_chip,setup_slack_ns,0.121767
xcorr_chip,synth_cells,108766
xcorr_chip,timed_endpoints,61165
xcorr_chip,wire_length_um,5.83405e+06
