source flow/open.tcl

# ports and electrical repair
# every port gets a buffer of its own, so the top sees one pin load and one driver; a level may name a
# stronger buffer for its outputs
estimate_parasitics -placement
buffer_ports -inputs
if {[info exists ::env(DETAIL_OUTPUT_BUFFER)] && $::env(DETAIL_OUTPUT_BUFFER) ne ""} {
    buffer_ports -outputs -buffer_cell $::env(DETAIL_OUTPUT_BUFFER)
} else {
    buffer_ports -outputs
}
with_test_pins_free {repair_design -max_wire_length $::env(DETAIL_MAX_WIRE)}

set_placement_padding -masters $::env(PADDED_CELLS) -left 1 -right 1
detailed_placement
optimize_mirroring
check_placement -verbose

# placed timing, with ideal clocks
estimate_parasitics -placement
report_worst_slack -max > $reports/7_detail_place.slack.txt
report_tns -max >> $reports/7_detail_place.slack.txt
report_worst_slack -min >> $reports/7_detail_place.slack.txt
report_tns -min >> $reports/7_detail_place.slack.txt
report_checks -path_delay max -scenes slow -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > $reports/7_detail_place.setup.txt
report_checks -path_delay min -scenes fast -group_path_count 10 -digits 3 > $reports/7_detail_place.hold.txt
with_test_pins_free {report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/7_detail_place.electrical.txt}
report_design_area > $reports/7_detail_place.area.txt

source flow/save.tcl
write_verilog -remove_cells [list $::env(TAP_CELL) $::env(ENDCAP_CELL)] $stage_output.v
