set ::clock_tree_built 1
source flow/open.tcl
source flow/report_stage.tcl
set_propagated_clock [all_clocks]

# a level's own steps just before and after the detailed route
if {$::env(PRE_DETAIL_ROUTE_TCL) ne ""} {
    source $::env(PRE_DETAIL_ROUTE_TCL)
}

# detailed route
detailed_route -output_drc $reports/10_detail_route.drc.rpt \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -droute_end_iter $::env(ROUTE_DETAIL_ITERATIONS) -verbose 1
if {$::env(POST_DETAIL_ROUTE_TCL) ne ""} {
    source $::env(POST_DETAIL_ROUTE_TCL)
}
set antenna_violations [check_antennas -report_file $reports/10_detail_route.antenna.txt]

# the database and DEF are written before extraction, which drops the router's patches
source flow/save.tcl

extract_corners $stage_output
report_stage 10_detail_route router_violations [drc_count $reports/10_detail_route.drc.rpt] \
    antenna_violations $antenna_violations
