set ::clock_tree_built 1
source flow/open.tcl
source flow/report_stage.tcl

# modes
# each mode keeps its own constraints and scenes, so that nothing of one mode's file carries over into the
# other's repair
set first_mode ""
foreach sdc $::env(SDC_MODES) {
    set mode [lindex [split [file rootname [file tail $sdc]] _] end]
    read_sdc -mode $mode $sdc
    if {$first_mode eq ""} {
        set first_mode $mode
    } else {
        define_scene ${mode}_slow -mode $mode -liberty [concat $::env(LIB_SLOW) $::env(ADDITIONAL_LIBS)]
        define_scene ${mode}_fast -mode $mode -liberty [concat $::env(LIB_FAST) $::env(ADDITIONAL_LIBS)]
    }
    set_mode $mode
    set_propagated_clock [all_clocks]
}
set_mode $first_mode

set_placement_padding -masters $::env(PADDED_CELLS) -left 1 -right 1

# global route
# lower layers keep room for pin access; the adjustments hold only for the router, not the placer
foreach {layer adjustment} $::env(ROUTE_LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations $::env(ROUTE_CONGESTION_ITERATIONS) \
    -congestion_report_file $reports/9_global_route.congestion.rpt -verbose

# repair on global routes, in every mode at both corners
estimate_parasitics -global_routing
global_route -start_incremental
with_test_pins_free {repair_design -slew_margin $::env(REPAIR_SLEW_MARGIN)}
repair_timing -setup -setup_margin $::env(ROUTE_SETUP_MARGIN) -skip_pin_swap
repair_timing -hold -hold_margin $::env(ROUTE_HOLD_MARGIN)

# tap sizing again
# repair since the spare stage has added and resized control gates, and this is the last placement before
# the detailed route
set tap_stage 9_global_route
source flow/tap_sizing.tcl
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
