name,figure,value
bpa_lane,bench_pulse_cycles,528
bpa_lane,cell_area_um2,102834
bpa_lane,core_area_um2,197695
bpa_lane,die_area_um2,208775
bpa_lane,excepted_endpoints,0
bpa_lane,exceptions,2
bpa_lane,hold_slack_ns,0.094186
bpa_lane,period_ns,12.5
bpa_lane,power_mw,10.9769
bpa_lane,setup_slack_ns,0.759816
bpa_lane,synth_cells,9125
bpa_lane,timed_endpoints,8428
bpa_lane,wire_length_um,448671
