source flow/open.tcl
source flow/report_stage.tcl

# conb_1 beside some cells breaks npc.2, so it keeps a site free on each side in every legalization
set_placement_padding -masters $::env(PADDED_CELLS) -left 1 -right 1

# clock tree
# the lane's tree starts at its own clock pin, and the top balances its other core_clk sinks to the
# lane's mean arrival
estimate_parasitics -placement
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) {*}$::env(PNR_CTS_ARGS)
report_cts -out_file $reports/8_cts.tree.txt

# constraints against the built tree
# port budgets count from the mean arrival at the lane's registers, which is only known now
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# setup repair
# pins and logic cones stay as synthesized, which keeps the routed netlist easy to prove equal to the RTL;
# the lane has slack to spare
with_test_pins_free {repair_design}
repair_timing -setup -setup_margin $::env(CTS_SETUP_MARGIN) -skip_pin_swap

# hold repair in every mode
# shift mode times the scan paths from each flop to the next, which functional mode holds off by
# case analysis
foreach sdc $::env(SDC_MODES) {
    read_sdc $sdc
    set_propagated_clock [all_clocks]
    repair_timing -hold -hold_margin $::env(CTS_HOLD_MARGIN)
}
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage 8_cts

source flow/save.tcl
