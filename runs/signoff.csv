name,figure,value
bpa_lane,bench_pulse_cycles,655
bpa_lane,cell_area_um2,104962
bpa_lane,core_area_um2,197695
bpa_lane,die_area_um2,208775
bpa_lane,excepted_endpoints,0
bpa_lane,exceptions,2
bpa_lane,hold_slack_ns,0.092194
bpa_lane,period_ns,10
bpa_lane,power_mw,11.4497
bpa_lane,setup_slack_ns,0.339663
bpa_lane,synth_cells,9130
bpa_lane,timed_endpoints,8550
bpa_lane,wire_length_um,433503
bpa_top,bench_pulse_cycles,655
bpa_top,cell_area_um2,276702
bpa_top,core_area_um2,7.51794e+06
bpa_top,die_area_um2,7.63772e+06
bpa_top,excepted_endpoints,344
bpa_top,exceptions,14
bpa_top,hold_slack_ns,0.123291
bpa_top,max_delays_ns,50
bpa_top,period_ns,10
bpa_top,power_mw,142.28
bpa_top,setup_slack_ns,0.419474
bpa_top,synth_cells,10183
bpa_top,timed_endpoints,18831
bpa_top,wire_length_um,2.38705e+06
bpa_top_eco,bench_pulse_cycles,655
bpa_top_eco,cell_area_um2,253149
bpa_top_eco,core_area_um2,7.51794e+06
bpa_top_eco,die_area_um2,7.63772e+06
bpa_top_eco,excepted_endpoints,344
bpa_top_eco,exceptions,14
bpa_top_eco,hold_slack_ns,0.104247
bpa_top_eco,max_delays_ns,52.5
bpa_top_eco,period_ns,12.5
bpa_top_eco,power_mw,157.336
bpa_top_eco,setup_slack_ns,1.12361
bpa_top_eco,synth_cells,10637
bpa_top_eco,timed_endpoints,18413
bpa_top_eco,wire_length_um,2.39669e+06
bpa_top_rehearsal,bench_pulse_cycles,655
bpa_top_rehearsal,cell_area_um2,253149
bpa_top_rehearsal,core_area_um2,7.51794e+06
bpa_top_rehearsal,die_area_um2,7.63772e+06
bpa_top_rehearsal,excepted_endpoints,344
bpa_top_rehearsal,exceptions,14
bpa_top_rehearsal,hold_slack_ns,0.104096
bpa_top_rehearsal,max_delays_ns,52.5
bpa_top_rehearsal,period_ns,12.5
bpa_top_rehearsal,power_mw,157.347
bpa_top_rehearsal,setup_slack_ns,1.12427
bpa_top_rehearsal,synth_cells,10424
bpa_top_rehearsal,timed_endpoints,18409
bpa_top_rehearsal,wire_length_um,2.39352e+06
