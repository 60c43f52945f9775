source flow/open.tcl

global_placement -timing_driven -density $::env(PLACE_DENSITY)

estimate_parasitics -placement
report_worst_slack -max > $reports/5_global_place.slack.txt
report_tns >> $reports/5_global_place.slack.txt

source flow/save.tcl
