name,figure,value
bpa_lane,bench_pulse_cycles,655
bpa_lane,cell_area_um2,102834
bpa_lane,core_area_um2,197695
bpa_lane,die_area_um2,208775
bpa_lane,excepted_endpoints,0
bpa_lane,exceptions,2
bpa_lane,hold_slack_ns,0.094186
bpa_lane,period_ns,12.5
bpa_lane,power_mw,10.7131
bpa_lane,setup_slack_ns,0.759816
bpa_lane,synth_cells,9125
bpa_lane,timed_endpoints,8428
bpa_lane,wire_length_um,448671
bpa_top,bench_pulse_cycles,655
bpa_top,cell_area_um2,229738
bpa_top,core_area_um2,7.51794e+06
bpa_top,die_area_um2,7.63772e+06
bpa_top,excepted_endpoints,344
bpa_top,exceptions,14
bpa_top,hold_slack_ns,0.13084
bpa_top,max_delays_ns,52.5
bpa_top,period_ns,12.5
bpa_top,power_mw,154.981
bpa_top,setup_slack_ns,0.810388
bpa_top,synth_cells,10549
bpa_top,timed_endpoints,18069
bpa_top,wire_length_um,2.23513e+06
