read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}

define_corners slow fast
foreach lib $::env(LIB_SLOW) {
    read_liberty -corner slow $lib
}
foreach lib $::env(LIB_FAST) {
    read_liberty -corner fast $lib
}
# the SRAM has a typical view only, which stands in at both corners
foreach lib $::env(ADDITIONAL_LIBS) {
    read_liberty -corner slow $lib
    read_liberty -corner fast $lib
}

set stage_input $::env(STAGE_INPUT)
if {[file extension $stage_input] eq ".v"} {
    read_verilog $stage_input
    link_design $::env(DESIGN_NAME)
} else {
    read_db $stage_input
}

read_sdc $::env(SDC_FILE)

# test pins
# the functional constraints hold the test pins by case analysis, which leaves their nets out of the
# electrical repair and checks, so those run with the hold lifted
proc with_test_pins_free {script} {
    set ports [get_ports -quiet $::env(TEST_PORTS)]
    unset_case_analysis $ports
    uplevel 1 $script
    set_case_analysis 0 $ports
}
source $::env(RC_FILE)
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
if {[llength [$block getTrackGrids]]} {
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
}
set dbu [$block getDbUnitsPerMicron]
set stage_output $::env(STAGE_OUTPUT)
set reports $::env(REPORT_DIR)
