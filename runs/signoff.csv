name,figure,value
bpa_lane,bench_pulse_cycles,655
bpa_lane,cell_area_um2,101954
bpa_lane,core_area_um2,197695
bpa_lane,die_area_um2,208775
bpa_lane,excepted_endpoints,0
bpa_lane,exceptions,2
bpa_lane,hold_slack_ns,0.085645
bpa_lane,period_ns,12.5
bpa_lane,power_mw,10.5545
bpa_lane,setup_slack_ns,0.414906
bpa_lane,synth_cells,9146
bpa_lane,timed_endpoints,8426
bpa_lane,wire_length_um,440199
bpa_top,bench_pulse_cycles,655
bpa_top,cell_area_um2,234880
bpa_top,core_area_um2,7.51794e+06
bpa_top,die_area_um2,7.63772e+06
bpa_top,excepted_endpoints,344
bpa_top,exceptions,14
bpa_top,hold_slack_ns,0.129751
bpa_top,max_delays_ns,52.5
bpa_top,period_ns,12.5
bpa_top,power_mw,154.48
bpa_top,setup_slack_ns,1.10913
bpa_top,synth_cells,10549
bpa_top,timed_endpoints,18095
bpa_top,wire_length_um,2.23417e+06
bpa_top_eco,bench_pulse_cycles,655
bpa_top_eco,cell_area_um2,236828
bpa_top_eco,core_area_um2,7.51794e+06
bpa_top_eco,die_area_um2,7.63772e+06
bpa_top_eco,excepted_endpoints,344
bpa_top_eco,exceptions,14
bpa_top_eco,hold_slack_ns,0.128755
bpa_top_eco,max_delays_ns,52.5
bpa_top_eco,period_ns,12.5
bpa_top_eco,power_mw,154.589
bpa_top_eco,setup_slack_ns,1.10899
bpa_top_eco,synth_cells,10709
bpa_top_eco,timed_endpoints,18209
bpa_top_eco,wire_length_um,2.26069e+06
