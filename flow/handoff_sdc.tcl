# hand-off constraints of one mode, one file a corner
# the project's SDCs place their port delays at the block's mean clock arrival through the sign-off
# helper, which an integrator does not have, so each delay becomes a plain number counted from the
# clock's ideal edge, with the corner's arrival at the same reference register added in
# every corner is loaded, as in the flow's own reports, so that the helper picks the same register
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
set corners $::env(HANDOFF_CORNERS)
define_corners {*}$corners
foreach corner $corners {
    foreach lib [list {*}$::env(LIB_[string toupper $corner]) {*}$::env(ADDITIONAL_LIBS)] {
        read_liberty -corner $corner $lib
    }
}
read_db $::env(STAGE_INPUT)
set mode $::env(HANDOFF_MODE)

# the parasitics come first, as in the final stage, so that the helper picks its register on the
# extracted clock arrival
foreach corner $corners {
    read_spef -corner $corner $::env(HANDOFF_SPEF_[string toupper $corner])
}
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_MODE_SDC)
set_propagated_clock [all_clocks]
# the reference figures are timed on the kit's cell delays alone, as the read-back's timer times them, since
# the router's term for inputs that switch together made the geometry unit's carry arcs 46 ps slower there
source $::env(PNR_KIT_DELAYS)

proc scene_of {corner} {
    lindex [lmap scene [sta::scenes] {expr {[$scene name] eq $corner ? $scene : [continue]}}] 0
}

# early and late arrival of a clock edge at a register clock pin
proc edge_arrival {pin clock edge corner} {
    with_output_to_variable text {report_arrival -scene $corner -digits 6 [get_pins $pin]}
    if {![regexp "\\($clock [string map {^ \\^} $edge]\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        error "handoff: no arrival of $clock $edge at $pin in the $corner corner"
    }
    list $early $late
}

# the pessimism that the launch and capture clock paths share on the worst path through a port
# a reference register shares the block's clock tree, so its constraint earns this credit and a plain
# number must carry it
proc port_credit {command side port corner} {
    set through [expr {$command eq "set_input_delay" ? "-from" : "-to"}]
    set check [expr {$side eq "max" ? "max" : "min"}]
    with_output_to_variable text {report_checks -path_delay $check -scenes $corner $through [get_ports $port] \
        -format full_clock_expanded -digits 6}
    # one path a group, and the worst of them counts
    set worst ""
    set credit 0.0
    foreach path [lrange [split [string map {Startpoint: \x01} $text] \x01] 1 end] {
        if {![regexp {([-0-9.]+)\s+slack \((?:MET|VIOLATED)\)} $path -> slack]} {
            error "handoff: no slack on a path through $port"
        }
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
            set credit 0.0
            regexp {([-0-9.]+)\s+[-0-9.]+\s+clock reconvergence pessimism} $path -> credit
        }
    }
    return $credit
}

# worst slack of the paths from the inputs and to the outputs, which carry the rewritten delays
proc port_groups {} {
    list inputs [all_inputs -no_clocks] outputs [all_outputs]
}
proc port_slack {group ports check corner} {
    set through [expr {$group eq "inputs" ? "-from" : "-to"}]
    with_output_to_variable text {report_checks -path_delay $check -scenes $corner $through $ports -digits 6}
    set slacks [lmap {match slack} [regexp -all -inline {([-0-9.]+)\s+slack \((?:MET|VIOLATED)\)} $text] {
        set slack
    }]
    expr {[llength $slacks] ? [format %.4f [tcl::mathfunc::min {*}$slacks]] : "none"}
}

write_sdc -digits 6 $::env(REPORT_DIR)/handoff.$mode.raw.sdc
set raw [open $::env(REPORT_DIR)/handoff.$mode.raw.sdc]
set lines [split [string trimright [read $raw] \n] \n]
close $raw

foreach corner $corners {
    set output $::env(HANDOFF_OUTPUT_[string toupper $corner])
    set scene [scene_of $corner]

    # the figures that the read-back must give again
    set reference [open $::env(REPORT_DIR)/handoff.$mode.$corner.reference w]
    puts $reference [format "setup_wns_ns %.4f" [expr {[sta::worst_slack_scene $scene max] * 1e9}]]
    puts $reference [format "hold_wns_ns %.4f" [expr {[sta::worst_slack_scene $scene min] * 1e9}]]
    foreach {group ports} [port_groups] {
        foreach check {max min} {
            puts $reference [format "%s_%s_wns_ns %s" $group $check [port_slack $group $ports $check $corner]]
        }
    }
    close $reference

    set sdc [open $output w]
    puts $sdc "# $::env(DESIGN_NAME), $mode mode, [file rootname [file tail [lindex $::env(LIB_[string toupper $corner]) 0]]]"
    puts $sdc "# written by flow/handoff_sdc.tcl from the routed database and the constraints of the mode"
    puts $sdc "# port delays count from the clock's ideal edge and hold this corner's clock arrival at the"
    puts $sdc "# register that the budgets are counted from, less the clock path that the port's worst path"
    puts $sdc "# shares with that register"
    set references {}
    foreach line $lines {
        if {[regexp {^#} $line] || [regexp {^\s*$} $line]} {
            continue
        }
        if {[regexp {^(set_input_delay|set_output_delay) ([-0-9.e]+) (.*) -reference_pin \[get_pins \{([^\}]+)\}\] \[get_ports \{([^\}]+)\}\]$} \
                $line -> command delay options pin port]} {
            if {![regexp {\-clock \[get_clocks \{([^\}]+)\}\]} $options -> clock]} {
                error "handoff: no clock in: $line"
            }
            set edge [expr {[regexp {\-clock_fall} $options] ? "v" : "^"}]
            if {[regexp {\-min} $options]} {
                set sides min
            } elseif {[regexp {\-max} $options]} {
                set sides max
            } else {
                set sides {min max}
            }
            lassign [edge_arrival $pin $clock $edge $corner] early late
            dict set references "$clock $pin" [list $early $late]
            set plain {}
            foreach side $sides {
                set credit [port_credit $command $side $port $corner]
                # an input launches with the late arrival for setup and the early one for hold, and an
                # output is captured with the early one for setup and the late one for hold
                # the credit is signed as the report adds it to the required time
                set arrival [expr {($command eq "set_input_delay") == ($side eq "max") ? $late : $early}]
                if {$command eq "set_input_delay"} {
                    set value [expr {$delay + $arrival - $credit}]
                } else {
                    set value [expr {$delay - $arrival - $credit}]
                }
                set flags [expr {[llength $sides] > 1 ? "$options -$side" : $options}]
                if {[llength $sides] > 1 && ![regexp {\-add_delay} $flags]} {
                    append flags " -add_delay"
                }
                lappend plain [format "%s %.4f %s \[get_ports {%s}\]" $command $value $flags $port]
            }
            set line [join $plain \n]
        } elseif {[regexp {reference_pin} $line]} {
            error "handoff: unread reference pin in: $line"
        }
        # the cell is found in the corner's own library, as in the project's constraints
        regsub {^(set_driving_cell) -library \S+} $line {\1} line
        puts $sdc $line
    }
    close $sdc

    dict for {key arrival} $references {
        lassign $key clock pin
        utl::report [format "handoff: %s %s %s at %s, %.4f ns early, %.4f ns late" $mode $corner $clock $pin {*}$arrival]
    }
}
