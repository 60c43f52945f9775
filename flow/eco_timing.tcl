# worst slacks of one mode on a saved database, in a session of its own
# a mode read over another's constraints keeps exceptions that only the other sets, so each mode of the
# ECO is timed alone, as sign-off times it
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
set corners {slow fast}
define_corners {*}$corners
foreach corner $corners {
    foreach lib [list {*}$::env(LIB_[string toupper $corner]) {*}$::env(ADDITIONAL_LIBS)] {
        read_liberty -corner $corner $lib
    }
}
read_db $::env(ECO_TIMING_DB)
foreach corner $corners {
    read_spef -corner $corner $::env(ECO_TIMING_STEM).$corner.spef
}
set ::clock_tree_built 1
read_sdc $::env(ECO_TIMING_SDC)
set_propagated_clock [all_clocks]

set output [open $::env(ECO_TIMING_OUTPUT) w]
foreach scene [sta::scenes] {
    puts $output [format "%s setup %.4f" [$scene name] [expr {[sta::worst_slack_scene $scene max] * 1e9}]]
    puts $output [format "%s hold %.4f" [$scene name] [expr {[sta::worst_slack_scene $scene min] * 1e9}]]
}
close $output
