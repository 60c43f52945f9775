# read-back of a hand-off SDC on the views alone
# a fresh session with the corner's libraries, the final netlist, the corner's parasitics and the plain
# constraints must give the worst setup and hold slack of the routed database within the tolerance
set failures 0
proc verdict {name ok detail} {
    global failures
    puts "[expr {$ok ? "PASS" : "FAIL"}] $name: $detail"
    if {!$ok} {
        incr failures
    }
}

proc figures {path} {
    if {![file exists $path]} {
        error "readback: no figures in $path"
    }
    set stream [open $path]
    set found {}
    foreach line [split [string trim [read $stream]] \n] {
        if {![regexp {^(\S+) (\S+) ([-0-9.]+)$} $line -> scene key value] \
                && ![regexp {^(\S+) ([-0-9.]+|none)$} $line -> key value]} {
            error "readback: unread line in $path: $line"
        }
        if {[info exists scene]} {
            dict set found "$scene $key" $value
            unset scene
        } else {
            dict set found $key $value
        }
    }
    close $stream
    return $found
}

# the file must stand alone: no helper, no reference register
set stream [open $::env(READBACK_SDC)]
set text [read $stream]
close $stream
verdict "plain $::env(READBACK_MODE) $::env(READBACK_CORNER)" \
    [expr {![regexp {reference_pin|at_mean_arrival|\msource\M} $text]}] "no helper and no reference register"

foreach lib $::env(READBACK_LIBS) {
    read_liberty $lib
}
read_verilog $::env(READBACK_NETLIST)
link_design $::env(DESIGN_NAME)
read_spef $::env(READBACK_SPEF)
read_sdc $::env(READBACK_SDC)
report_parasitic_annotation

set name "$::env(READBACK_MODE) $::env(READBACK_CORNER)"
set tolerance $::env(READBACK_TOLERANCE)
set setup [expr {[sta::worst_slack_cmd max] * 1e9}]
set hold [expr {[sta::worst_slack_cmd min] * 1e9}]
set reference [figures $::env(READBACK_REFERENCE)]
foreach {check value} [list setup $setup hold $hold] {
    set expected [dict get $reference ${check}_wns_ns]
    verdict "$check $name" [expr {abs($value - $expected) <= $tolerance}] \
        [format "%.4f ns read back, %.4f ns on the routed database" $value $expected]
}

# paths from the inputs and to the outputs, which carry the rewritten delays
foreach {group ports} [list inputs [all_inputs -no_clocks] outputs [all_outputs]] {
    set through [expr {$group eq "inputs" ? "-from" : "-to"}]
    foreach check {max min} {
        # one path a group, and the worst of the groups counts
        set paths $::env(REPORT_DIR)/readback.$::env(READBACK_MODE).$::env(READBACK_CORNER).$group.$check.txt
        report_checks -path_delay $check $through $ports -digits 6 > $paths
        set stream [open $paths]
        set slacks [lmap {match slack} [regexp -all -inline {([-0-9.]+)\s+slack \((?:MET|VIOLATED)\)} [read $stream]] {
            set slack
        }]
        close $stream
        set value [expr {[llength $slacks] ? [format %.4f [tcl::mathfunc::min {*}$slacks]] : "none"}]
        set key ${group}_${check}_wns_ns
        if {![dict exists $reference $key]} {
            verdict "$group $check $name" 0 "no $key in $::env(READBACK_REFERENCE)"
            continue
        }
        set expected [dict get $reference $key]
        if {$expected eq "none" || $value eq "none"} {
            verdict "$group $check $name" [expr {$expected eq $value}] "$value read back, $expected on the routed database"
        } else {
            verdict "$group $check $name" [expr {abs($value - $expected) <= $tolerance}] \
                [format "%.4f ns read back, %.4f ns on the routed database" $value $expected]
        }
    }
}

# the functional constraints must also give the flow's own final report
if {$::env(READBACK_FINAL) ne ""} {
    set final [figures $::env(READBACK_FINAL)]
    foreach {check value} [list setup $setup hold $hold] {
        set key "$::env(READBACK_CORNER) ${check}_wns_ns"
        if {![dict exists $final $key]} {
            verdict "$check $name final" 0 "no $key in $::env(READBACK_FINAL)"
            continue
        }
        set expected [dict get $final $key]
        verdict "$check $name final" [expr {abs($value - $expected) <= $tolerance}] \
            [format "%.4f ns read back, %.3f ns in the final report" $value $expected]
    }
}
puts "$failures failed"
exit [expr {$failures > 0}]
