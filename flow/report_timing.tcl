source flow/open.tcl

estimate_parasitics -placement
report_checks -path_delay max -scenes slow -group_path_count 30 -endpoint_path_count 1 -sort_by_slack -format end
report_checks -path_delay max -scenes slow -group_path_count 5 -endpoint_path_count 1 -sort_by_slack \
    -fields {slew cap fanout} -digits 3
report_checks -path_delay min -scenes fast -group_path_count 10 -endpoint_path_count 1 -sort_by_slack -format end
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
