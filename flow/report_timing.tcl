# a stage after the clock tree is timed on its tree, and a routed one on its own parasitics
set stage [file rootname [file tail $::env(STAGE_INPUT)]]
set after_tree [expr {$stage in {8_cts 9_global_route 10_detail_route 11_finish}}]
if {$after_tree} {
    set ::clock_tree_built 1
}
source flow/open.tcl
if {$after_tree} {
    set_propagated_clock [all_clocks]
}

set spef_stem [file rootname $::env(STAGE_INPUT)]
if {[file exists $spef_stem.slow.spef] && [file exists $spef_stem.fast.spef]} {
    read_spef -corner slow $spef_stem.slow.spef
    read_spef -corner fast $spef_stem.fast.spef
} else {
    estimate_parasitics -placement
}
report_checks -path_delay max -scenes slow -group_path_count 30 -endpoint_path_count 1 -sort_by_slack -format end
report_checks -path_delay max -scenes slow -group_path_count 5 -endpoint_path_count 1 -sort_by_slack \
    -fields {slew cap fanout} -digits 3
report_checks -path_delay min -scenes fast -group_path_count 10 -endpoint_path_count 1 -sort_by_slack -format end
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
