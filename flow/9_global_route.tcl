set ::clock_tree_built 1
source flow/open.tcl
source flow/report_stage.tcl
set_propagated_clock [all_clocks]

set_placement_padding -masters $::env(PADDED_CELLS) -left 1 -right 1

# global route
# lower layers keep room for pin access; the adjustments hold only for the router, not the placer
foreach {layer adjustment} $::env(ROUTE_LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations $::env(ROUTE_CONGESTION_ITERATIONS) \
    -congestion_report_file $reports/9_global_route.congestion.rpt -verbose

# repair on global routes
estimate_parasitics -global_routing
global_route -start_incremental
with_test_pins_free {repair_design}
repair_timing -setup -setup_margin $::env(ROUTE_SETUP_MARGIN) -skip_pin_swap
foreach sdc $::env(SDC_MODES) {
    read_sdc $sdc
    set_propagated_clock [all_clocks]
    repair_timing -hold -hold_margin $::env(ROUTE_HOLD_MARGIN)
}
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $reports/9_global_route.congestion.rpt

# antennas
# diodes go on the global routes, so the detailed route starts from a clean antenna check
repair_antennas $::env(DIODE_CELL) -iterations 5 -ratio_margin $::env(ROUTE_ANTENNA_MARGIN)
set antenna_violations [check_antennas -report_file $reports/9_global_route.antenna.txt]
check_placement -verbose

estimate_parasitics -global_routing
report_stage 9_global_route antenna_violations $antenna_violations

source flow/save.tcl
