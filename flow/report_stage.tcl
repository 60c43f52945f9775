proc hold_cell_area {} {
    set area 0.0
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        set hold 0
        foreach pattern $::env(HOLD_CELL_PATTERNS) {
            if {[string match $pattern [$master getName]] || [string match $pattern [$inst getName]]} {
                set hold 1
            }
        }
        if {$hold} {
            incr count
            set area [expr {$area + [$master getWidth] * [$master getHeight]}]
        }
    }
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    list $count [expr {$area / $dbu / $dbu}]
}

# logic area leaves out taps, end caps and fillers
proc logic_cell_area {} {
    set area 0.0
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        set physical [expr {[$master getType] ne "CORE"}]
        foreach pattern [list $::env(TAP_CELL) $::env(ENDCAP_CELL) {*}$::env(FILL_CELLS)] {
            if {[string match $pattern [$master getName]]} {
                set physical 1
            }
        }
        if {!$physical} {
            incr count
            set area [expr {$area + [$master getWidth] * [$master getHeight]}]
        }
    }
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    list $count [expr {$area / $dbu / $dbu}]
}

# early and late arrival of the clock's rising edge at a pin
proc rise_arrival {pin scene} {
    with_output_to_variable text {report_arrival -scene $scene -digits 4 $pin}
    if {[regexp "\\($::env(CLOCK_NAME) \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        return [list $early $late]
    }
    return {}
}

proc report_stage {stage args} {
    set reports $::reports
    set summary [open $reports/$stage.summary.txt w]
    foreach scene [sta::scenes] {
        set name [$scene name]
        puts $summary [format "%s setup_wns_ns %.3f" $name [expr {[sta::worst_slack_scene $scene max] * 1e9}]]
        puts $summary [format "%s setup_tns_ns %.3f" $name [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e9}]]
        puts $summary [format "%s hold_wns_ns %.3f" $name [expr {[sta::worst_slack_scene $scene min] * 1e9}]]
        puts $summary [format "%s hold_tns_ns %.3f" $name [expr {[sta::total_negative_slack_scene_cmd $scene min] * 1e9}]]
    }
    lassign [logic_cell_area] cells area
    lassign [hold_cell_area] hold_cells hold_area
    puts $summary [format "cells %d" $cells]
    puts $summary [format "cell_area_um2 %.1f" $area]
    puts $summary [format "hold_cells %d" $hold_cells]
    puts $summary [format "hold_area_um2 %.1f" $hold_area]
    puts $summary [format "hold_area_pct %.2f" [expr {100.0 * $hold_area / $area}]]
    set propagated [[lindex [get_clocks $::env(CLOCK_NAME)] 0] is_propagated]
    # insertion counts from the clock port, whose driving cell stands in for the top's tree
    if {$propagated} {
        set root [get_pins -of_objects [get_nets -of_objects [get_ports $::env(CLOCK_NAME)]] -filter "direction == input"]
        foreach scene [sta::scenes] {
            set name [$scene name]
            set early {}
            set late {}
            foreach pin [all_registers -clock_pins -edge_triggered] {
                lassign [rise_arrival $pin $name] low high
                if {$low eq ""} {
                    continue
                }
                lappend early $low
                lappend late $high
            }
            set mean [expr {([tcl::mathop::+ {*}$early] + [tcl::mathop::+ {*}$late]) / (2.0 * [llength $early])}]
            puts $summary [format "%s clock_sinks %d" $name [llength $early]]
            puts $summary [format "%s clock_root_input_ns %.3f" $name [lindex [rise_arrival [lindex $root 0] $name] 1]]
            puts $summary [format "%s clock_insertion_min_ns %.3f" $name [tcl::mathfunc::min {*}$early]]
            puts $summary [format "%s clock_insertion_max_ns %.3f" $name [tcl::mathfunc::max {*}$late]]
            puts $summary [format "%s clock_insertion_mean_ns %.3f" $name $mean]
            puts $summary [format "%s clock_spread_ns %.3f" $name \
                [expr {[tcl::mathfunc::max {*}$late] - [tcl::mathfunc::min {*}$early]}]]
        }
    }
    foreach {key value} $args {
        puts $summary "$key $value"
    }
    close $summary

    report_checks -path_delay max -scenes slow -group_path_count 20 -format full_clock_expanded \
        -fields {slew cap fanout} -digits 3 > $reports/$stage.setup.txt
    report_checks -path_delay min -scenes fast -group_path_count 20 -format full_clock_expanded \
        -digits 3 > $reports/$stage.hold.txt
    with_test_pins_free {report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/$stage.electrical.txt}
    report_design_area > $reports/$stage.area.txt
    if {$propagated} {
        close [open $reports/$stage.clock.txt w]
        foreach scene [sta::scenes] {
            report_clock_latency -scenes [$scene name] -digits 3 >> $reports/$stage.clock.txt
            report_clock_skew -setup -scenes [$scene name] -digits 3 >> $reports/$stage.clock.txt
            report_clock_skew -hold -scenes [$scene name] -digits 3 >> $reports/$stage.clock.txt
        }
    }
}

# parasitics of the routed layout, each corner with its own extraction rules
proc extract_corners {stem} {
    foreach scene [sta::scenes] {
        set name [$scene name]
        extract_parasitics -ext_model_file $::env(RC_RULES_[string toupper $name])
        write_spef $stem.$name.spef
        read_spef -corner $name $stem.$name.spef
    }
}

proc drc_count {report} {
    set count 0
    set file [open $report]
    foreach line [split [read $file] \n] {
        if {[string match "violation type:*" [string trim $line]]} {
            incr count
        }
    }
    close $file
    return $count
}
