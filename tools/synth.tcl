set output $::env(SYNTH_OUTPUT)
set reports [file rootname $output]
set_thread_count $::env(THREADS)

# libraries, slow corner first so that its units hold, macros last
foreach lib $::env(LIB_SLOW) {
    read_liberty $lib
}
foreach lib $::env(ADDITIONAL_LIBS) {
    read_liberty $lib
}
read_lef -tech $::env(TECH_LEF)
read_lef -library $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef -library $lef
}
set_dont_use $::env(DONT_USE_CELLS)
set_tie_cells -high {sky130_fd_sc_hd__conb_1 HI} -low {sky130_fd_sc_hd__conb_1 LO}

# registers as written
# every register of the source keeps its name and polarity, constant and equal ones included, so that
# the sign-off check pairs them with the RTL and scan reaches each of them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# design
foreach module $::env(SYNTH_BLACKBOXES) {
    read_rtl -blackbox $module
}
set defines {}
foreach define $::env(RTL_DEFINES) {
    lappend defines -define $define
}
read_rtl -top $::env(DESIGN_NAME) {*}$defines {*}$::env(RTL_FILES)
read_sdc -read_dir $::env(SDC_HELPER_DIR) $::env(SDC_FILE)

# a level may ask for more effort than the default
set effort [expr {[info exists ::env(SYNTH_EFFORT)] ? $::env(SYNTH_EFFORT) : "medium"}]
synthesize -effort $effort -stages $reports.stages

report_results > $reports.results.txt
report_cell_usage > $reports.cells.txt
report_checks -path_count 20 > $reports.paths.txt
report_estimate > $reports.estimate.txt
write_netlist $output
