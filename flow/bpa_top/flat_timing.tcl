set reports $::env(REPORT_DIR)
set failures 0

proc verdict {name ok detail} {
    global failures
    if {$ok} {
        puts "PASS $name: $detail"
    } else {
        puts "FAIL $name: $detail"
        incr failures
    }
}

# whole hierarchy, linked from Liberty alone
# each lane copy is its own netlist under the top, so every flop inside it is timed through its own tree
define_corners slow fast
foreach lib $::env(LIB_SLOW) {
    read_liberty -corner slow $lib
}
foreach lib $::env(LIB_FAST) {
    read_liberty -corner fast $lib
}
foreach lib $::env(ADDITIONAL_LIBS) {
    read_liberty -corner slow $lib
    read_liberty -corner fast $lib
}
read_verilog $::env(FLAT_LANE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design $::env(DESIGN_NAME)

set lanes [lsort [lmap cell [get_cells -filter "ref_name == bpa_lane" *] {get_full_name $cell}]]
if {[llength $lanes] != 4} {
    verdict hierarchy 0 "expected four lanes, found [llength $lanes]"
}

# parasitics of both levels
foreach corner {slow fast} {
    read_spef -corner $corner $::env(FLAT_TOP_SPEF_[string toupper $corner])
    foreach lane $lanes {
        read_spef -corner $corner -path $lane $::env(FLAT_LANE_SPEF_[string toupper $corner])
    }
}

report_parasitic_annotation

# clock arrival at a pin, early and late, in one corner
proc pin_arrival {pin corner} {
    with_output_to_variable text {report_arrival -scene $corner -digits 4 $pin}
    if {[regexp "\\($::env(CLOCK_NAME) \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        return [list $early $late]
    }
    return {}
}

proc spread {values} {
    list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
        [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# one mode in the session
# a constraint that one mode's file sets and the other's leaves out would stay behind if both were read
set mode $::env(FLAT_MODE)
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]
set summary [open $reports/flat_timing.$mode.summary.txt w]

# setup and hold
foreach corner {slow fast} {
    set scene [lindex [lmap item [sta::scenes] {expr {[$item name] eq $corner ? $item : [continue]}}] 0]
    set setup [expr {[sta::worst_slack_scene $scene max] * 1e9}]
    set hold [expr {[sta::worst_slack_scene $scene min] * 1e9}]
    set setup_tns [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e9}]
    set hold_tns [expr {[sta::total_negative_slack_scene_cmd $scene min] * 1e9}]
    puts $summary [format "%s setup_wns_ns %.3f" $corner $setup]
    puts $summary [format "%s setup_tns_ns %.3f" $corner $setup_tns]
    puts $summary [format "%s hold_wns_ns %.3f" $corner $hold]
    puts $summary [format "%s hold_tns_ns %.3f" $corner $hold_tns]
    verdict "setup $mode $corner" [expr {$setup >= 0}] [format "worst %.3f ns, total %.3f ns" $setup $setup_tns]
    verdict "hold $mode $corner" [expr {$hold >= 0}] [format "worst %.3f ns, total %.3f ns" $hold $hold_tns]
    report_checks -path_delay max -scenes $corner -group_path_count 10 -format full_clock_expanded \
        -digits 3 > $reports/flat_timing.$mode.$corner.setup.txt
    report_checks -path_delay min -scenes $corner -group_path_count 10 -format full_clock_expanded \
        -digits 3 > $reports/flat_timing.$mode.$corner.hold.txt
}

# clock sinks of both levels
# every core_clk sink counts: each lane's flops, each macro clock pin and the top's flops
set groups {}
foreach pin [get_pins -hierarchical -filter "is_clock" *] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_hierarchical]} continue
    if {[string match sky130_sram* [get_property $cell ref_name]]} {
        dict lappend groups [get_full_name $pin] $pin
    } elseif {[get_property $pin is_register_clock]} {
        set group top
        foreach lane $lanes {
            if {[string match $lane/* [get_full_name $pin]]} {
                set group $lane
            }
        }
        dict lappend groups $group $pin
    }
}

# insertion and skew
# a sink's insertion is its late arrival of the rising edge, and the skew is the spread of these over
# every sink of the clock
set clock_report [open $reports/flat_timing.$mode.clock.txt w]
set sink_report [open $reports/flat_timing.$mode.sinks.txt w]
foreach corner {slow fast} {
    set arrivals {}
    puts $clock_report [format "%-30s %-5s %6s %8s %8s %8s %8s" sinks corner count min_ns max_ns mean_ns spread_ns]
    dict for {group pins} $groups {
        set late {}
        foreach pin $pins {
            set arrival [pin_arrival $pin $corner]
            if {$arrival ne ""} {
                lappend late [lindex $arrival 1]
                puts $sink_report [format "%s %s %.3f" $corner [get_full_name $pin] [lindex $arrival 1]]
            }
        }
        if {![llength $late]} {
            verdict "clock $group" 0 "no $::env(CLOCK_NAME) arrival at its clock pins"
            continue
        }
        lassign [spread $late] low high mean
        puts $clock_report [format "%-30s %-5s %6d %8.3f %8.3f %8.3f %8.3f" $group $corner [llength $late] \
            $low $high $mean [expr {$high - $low}]]
        set arrivals [concat $arrivals $late]
    }
    lassign [spread $arrivals] low high mean
    set skew [expr {$high - $low}]
    puts $clock_report [format "%-30s %-5s %6d %8.3f %8.3f %8.3f %8.3f" all $corner [llength $arrivals] \
        $low $high $mean $skew]
    puts $clock_report ""
    puts $summary [format "%s clock_insertion_max_ns %.3f" $corner $high]
    puts $summary [format "%s clock_skew_ns %.3f" $corner $skew]
    if {$corner eq "slow"} {
        verdict "insertion $mode" [expr {$high <= $::env(FLAT_MAX_INSERTION)}] \
            [format "%.3f ns at the slow corner, limit %.2f" $high $::env(FLAT_MAX_INSERTION)]
    }
    verdict "skew $mode $corner" [expr {$skew <= $::env(FLAT_MAX_SKEW)}] \
        [format "%.3f ns over %d sinks, limit %.2f" $skew [llength $arrivals] $::env(FLAT_MAX_SKEW)]
}

# transition at the SRAM address and mask pins
# the macro's own 0.04 ns limit is replaced by the SDC's, so the figure at each pin is kept for the record
set sram_report [open $reports/flat_timing.$mode.sram_pins.txt w]
set sram_slews {}
foreach pattern $::env(FLAT_SRAM_PINS) {
    foreach pin [get_pins -hierarchical $pattern] {
        set slew [get_property $pin slew_max]
        lappend sram_slews $slew
        puts $sram_report [format "%s %.4f" [get_full_name $pin] $slew]
    }
}
close $sram_report
if {[llength $sram_slews]} {
    lassign [spread $sram_slews] low high mean
    puts $summary [format "slow sram_pin_slew_min_ns %.4f" $low]
    puts $summary [format "slow sram_pin_slew_max_ns %.4f" $high]
    puts $summary [format "slow sram_pin_slew_mean_ns %.4f" $mean]
    puts $summary [format "sram_pins %d" [llength $sram_slews]]
} else {
    verdict "sram pins $mode" 0 "no pin matches $::env(FLAT_SRAM_PINS)"
}

# hold cells of both levels
set cell_area 0.0
set hold_area 0.0
set hold_count 0
foreach cell [get_cells -hierarchical *] {
    if {[get_property $cell is_hierarchical]} continue
    set lib_cell [get_lib_cells -of_objects $cell]
    if {$lib_cell eq "" || [get_property $lib_cell is_memory]} continue
    set area [get_property $lib_cell area]
    set cell_area [expr {$cell_area + $area}]
    set leaf [lindex [split [get_full_name $cell] /] end]
    foreach pattern $::env(HOLD_CELL_PATTERNS) {
        if {[string match $pattern [get_property $cell ref_name]] || [string match $pattern $leaf]} {
            set hold_area [expr {$hold_area + $area}]
            incr hold_count
            break
        }
    }
}
set hold_share [expr {100.0 * $hold_area / $cell_area}]
puts $summary [format "cell_area_um2 %.1f" $cell_area]
puts $summary [format "hold_cells %d" $hold_count]
puts $summary [format "hold_area_um2 %.1f" $hold_area]
puts $summary [format "hold_area_pct %.2f" $hold_share]
puts $clock_report [format "hold cells %d, %.1f um2 of %.1f um2 of cells (%.2f%%)" $hold_count $hold_area \
    $cell_area $hold_share]
verdict "hold cells $mode" [expr {$hold_share < $::env(FLAT_MAX_HOLD_SHARE)}] \
    [format "%.2f%% of cell area, limit %.1f%%" $hold_share $::env(FLAT_MAX_HOLD_SHARE)]

close $clock_report
close $sink_report
close $summary
puts "$failures failed"
exit [expr {$failures > 0}]
