set ::clock_tree_built 1
source flow/open.tcl
source flow/report_stage.tcl
set_propagated_clock [all_clocks]

# fillers
filler_placement $::env(FILL_CELLS)
check_placement -verbose

# checks of the final layout
drt::check_drc -output_file $reports/11_finish.drc.rpt
set antenna_violations [check_antennas -report_file $reports/11_finish.antenna.txt]
check_power_grid -net $::env(POWER_NET)
check_power_grid -net $::env(GROUND_NET)

source flow/save.tcl

extract_corners $stage_output
report_stage 11_finish router_violations [drc_count $reports/11_finish.drc.rpt] \
    antenna_violations $antenna_violations
