source flow/open.tcl
source flow/report_stage.tcl

# conb_1 beside some cells breaks npc.2, so it keeps a site free on each side in every legalization
set_placement_padding -masters $::env(PADDED_CELLS) -left 1 -right 1

# clock tree
# the tree builder takes each lane's insertion from the lane's timing view and drives the lane's clock
# pin that much earlier; each macro clock pin hangs behind its own gate, fixed beside the pin, and the
# builder counts the gate's delay, so the pins land with the lanes' flops and the top's registers
estimate_parasitics -placement
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) {*}$::env(PNR_CTS_ARGS)
report_cts -out_file $reports/8_cts.tree.txt

# lane clock pins
# where the tree drives each lane's pin earlier than the lane's own insertion asks for, a buffer beside the
# pin brings the lanes' flops to the mean arrival of the top's; it is kept out of repair, which would
# otherwise size it away
foreach lane [expr {$::env(CTS_LANE_BUFFER) eq "" ? {} : [get_cells -filter "ref_name == bpa_lane" *]}] {
    set name [get_full_name $lane]
    set box [[$block findITerm $name/$::env(CLOCK_NAME)] getBBox]
    set location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu) - 8.0}]]
    set buffer [insert_buffer -buffer_cell $::env(CTS_LANE_BUFFER) -load_pins [get_pins $name/$::env(CLOCK_NAME)] \
        -location $location -buffer_name ${name}_clock_buffer -net_name ${name}_clock]
    set_dont_touch $buffer
}

# modes against the built tree
# each mode keeps its own constraints and scenes, so that a setting which one mode's file makes and the
# other's leaves out (the reset ports' input delays, their hold exceptions) never carries over
set ::clock_tree_built 1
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
estimate_parasitics -placement

# repair in every mode at both corners
with_test_pins_free {repair_design -slew_margin $::env(REPAIR_SLEW_MARGIN)}
repair_timing -setup -setup_margin $::env(CTS_SETUP_MARGIN) -skip_pin_swap
repair_timing -hold -hold_margin $::env(CTS_HOLD_MARGIN)

detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage 8_cts

source flow/save.tcl
