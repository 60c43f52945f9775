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
proc pin_arrival {pin corner {clock ""}} {
    if {$clock eq ""} {
        set clock $::env(CLOCK_NAME)
    }
    with_output_to_variable text {report_arrival -scene $corner -digits 4 $pin}
    if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        return [list $early $late]
    }
    return {}
}

# the level that holds an instance or pin: a lane copy, or the top's own
proc level_of {name} {
    global lanes
    set level top
    foreach lane $lanes {
        if {[string match $lane/* $name]} {
            set level $lane
        }
    }
    return $level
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
# an earlier run's clock and budget figures are removed, so that a run which stops short leaves none behind
file delete -force $reports/flat_timing.$mode.clock_figures.txt $reports/flat_timing.$mode.lane_budgets.txt \
    $reports/flat_timing.$mode.reset_figures.txt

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
    verdict "setup $mode $corner" [expr {$setup >= $::env(FLAT_MIN_SETUP)}] \
        [format "worst %.3f ns, total %.3f ns, at least %.2f ns" $setup $setup_tns $::env(FLAT_MIN_SETUP)]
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
        dict lappend groups [level_of [get_full_name $pin]] $pin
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
        dict set sink_arrivals $corner $group $late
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
    dict set domain_figures $corner [list $high $skew [llength $arrivals]]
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
foreach level [list top {*}$lanes] {
    set level_cell_area($level) 0.0
    set level_hold_area($level) 0.0
    set level_hold_count($level) 0
}
foreach cell [get_cells -hierarchical *] {
    if {[get_property $cell is_hierarchical]} continue
    set lib_cell [get_lib_cells -of_objects $cell]
    if {$lib_cell eq "" || [get_property $lib_cell is_memory]} continue
    set area [get_property $lib_cell area]
    set cell_area [expr {$cell_area + $area}]
    set level [level_of [get_full_name $cell]]
    set level_cell_area($level) [expr {$level_cell_area($level) + $area}]
    set leaf [lindex [split [get_full_name $cell] /] end]
    foreach pattern $::env(HOLD_CELL_PATTERNS) {
        if {[string match $pattern [get_property $cell ref_name]] || [string match $pattern $leaf]} {
            set hold_area [expr {$hold_area + $area}]
            incr hold_count
            set level_hold_area($level) [expr {$level_hold_area($level) + $area}]
            incr level_hold_count($level)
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

# SRAM clock gates
# every macro clock pin is driven by a clock gate of its own, whose output net reaches nothing else
set gate_of {}
dict for {group pins} $groups {
    if {$group eq "top" || $group in $lanes} continue
    set net [get_nets -of_objects [lindex $pins 0]]
    set drivers [get_pins -of_objects $net -filter "direction == output"]
    set loads [get_pins -of_objects $net -filter "direction == input"]
    set gate [expr {[llength $drivers] == 1 ? [get_cells -of_objects $drivers] : ""}]
    if {$gate eq "" || ![get_property [get_lib_cells -of_objects $gate] is_clock_gate] || [llength $loads] != 1} {
        verdict "sram clock gate $group" 0 "the pin is not driven by a clock gate of its own"
        continue
    }
    dict set gate_of $group $gate
}
if {[dict size $gate_of] != 16} {
    verdict "sram clock gates $mode" 0 "[dict size $gate_of] of the sixteen SRAM clock pins are gated"
}

# late slew of a pin in one corner
proc pin_slew {pin corner} {
    with_output_to_variable text {report_slews -scenes $corner -digits 4 $pin}
    if {[regexp {\^ [-0-9.]+:([-0-9.]+) v [-0-9.]+:([-0-9.]+)} $text -> rise fall]} {
        return [expr {max($rise, $fall)}]
    }
    return ""
}

# enables, and the data paths of the gated macros
# without a gated pin none of them can be found, so the run ends failed here
if {![dict size $gate_of]} {
    puts "$failures failed"
    exit 1
}
set gate_enables {}
foreach pin [get_pins -of_objects [dict values $gate_of] -filter "direction == input"] {
    if {![get_property $pin is_clock]} {
        lappend gate_enables $pin
    }
}
set macros [get_cells [lmap group [dict keys $gate_of] {file dirname $group}]]
foreach side {max min} name {setup hold} {
    foreach corner {slow fast} {
        foreach {label selection} [list enable [list -to $gate_enables] read [list -from $macros] \
            write [list -to $macros]] {
            set paths [find_timing_paths {*}$selection -path_delay $side -scenes $corner]
            if {![llength $paths]} {
                verdict "sram gate paths $mode" 0 "no $name path for the macros' $label at the $corner corner"
                continue
            }
            puts $summary [format "%s sram_%s_%s_ns %.3f" $corner $label $name \
                [get_property [lindex $paths 0] slack]]
        }
        report_checks -path_delay $side -scenes $corner -to $gate_enables -group_path_count 16 \
            -format full_clock_expanded -digits 3 > $reports/flat_timing.$mode.$corner.sram_gates.$name.txt
    }
}

# clock slew
# the largest over every clock pin of either level and the outputs of the macros' gates
set clock_slew 0.0
foreach pin [concat [get_pins -hierarchical -filter "is_clock" *] [get_pins -of_objects [dict values $gate_of] \
    -filter "direction == output"]] {
    set clock_slew [expr {max($clock_slew, [get_property $pin slew_max])}]
}
puts $summary [format "clock_pin_slew_max_ns %.4f" $clock_slew]
puts $clock_report [format "largest slew at a clock pin %.3f ns" $clock_slew]

# clock figures for the clock report
# the timer gives a lane's hierarchical clock pin the arrival of the top's buffer that drives it, so the
# inputs of the lane's root buffers on the net inside are written too, past the top's wire
set figures [open $reports/flat_timing.$mode.clock_figures.txt w]
set clock_names [lmap clock [all_clocks] {get_name $clock}]
foreach corner {slow fast} {
    foreach lane $lanes {
        set arrival [pin_arrival [get_pins $lane/$::env(CLOCK_NAME)] $corner]
        if {$arrival ne ""} {
            puts $figures [format "%s %s pin_early %.4f" $corner $lane [lindex $arrival 0]]
            puts $figures [format "%s %s pin_late %.4f" $corner $lane [lindex $arrival 1]]
        }
        set early {}
        set late {}
        foreach pin [get_pins -of_objects [get_nets $lane/$::env(CLOCK_NAME)]] {
            if {[get_property $pin is_hierarchical] || [get_property $pin direction] ne "input"} continue
            set arrival [pin_arrival $pin $corner]
            if {$arrival ne ""} {
                lappend early [lindex $arrival 0]
                lappend late [lindex $arrival 1]
            }
        }
        if {[llength $late]} {
            puts $figures [format "%s %s root_early %.4f" $corner $lane [tcl::mathfunc::min {*}$early]]
            puts $figures [format "%s %s root_late %.4f" $corner $lane [tcl::mathfunc::max {*}$late]]
            puts $figures [format "%s %s root_pins %d" $corner $lane [llength $late]]
        }
    }

    # lane registers and macro clock pins
    dict for {group late} [dict get $sink_arrivals $corner] {
        if {$group eq "top" || ![llength $late]} continue
        lassign [spread $late] low high mean
        if {$group ni $lanes} {
            puts $figures [format "%s %s late %.4f" $corner $group $high]
            if {[dict exists $gate_of $group]} {
                set gate [dict get $gate_of $group]
                set clock_pin [get_pins -of_objects $gate -filter "direction == input && is_clock"]
                set gated_pin [get_pins -of_objects $gate -filter "direction == output"]
                set gate_arrival [pin_arrival $clock_pin $corner]
                set slews [list [pin_slew $gated_pin $corner] [pin_slew [lindex [dict get $groups $group] 0] $corner]]
                if {$gate_arrival ne "" && "" ni $slews} {
                    puts $figures [format "%s %s gate_late %.4f" $corner $group [lindex $gate_arrival 1]]
                    puts $figures [format "%s %s gate_slew %.4f" $corner $group [lindex $slews 0]]
                    puts $figures [format "%s %s pin_slew %.4f" $corner $group [lindex $slews 1]]
                }
            }
            continue
        }
        puts $figures [format "%s %s count %d" $corner $group [llength $late]]
        puts $figures [format "%s %s min %.4f" $corner $group $low]
        puts $figures [format "%s %s max %.4f" $corner $group $high]
        puts $figures [format "%s %s mean %.4f" $corner $group $mean]
        puts $figures [format "%s %s spread %.4f" $corner $group [expr {$high - $low}]]
        puts $figures [format "%s %s unclocked %d" $corner $group \
            [expr {[llength [dict get $groups $group]] - [llength $late]}]]
    }

    # top registers by clock
    # each register's arrival is taken from every clock, so an APB register counts with apb_clk
    set clock_late {}
    set unclocked 0
    foreach pin [dict get $groups top] {
        set found 0
        foreach clock $clock_names {
            set arrival [pin_arrival $pin $corner $clock]
            if {$arrival ne ""} {
                dict lappend clock_late $clock [lindex $arrival 1]
                set found 1
            }
        }
        if {!$found} {
            incr unclocked
        }
    }
    dict for {clock late} $clock_late {
        lassign [spread $late] low high mean
        puts $figures [format "%s top.%s count %d" $corner $clock [llength $late]]
        puts $figures [format "%s top.%s min %.4f" $corner $clock $low]
        puts $figures [format "%s top.%s max %.4f" $corner $clock $high]
        puts $figures [format "%s top.%s mean %.4f" $corner $clock $mean]
        puts $figures [format "%s top.%s spread %.4f" $corner $clock [expr {$high - $low}]]
    }
    puts $figures [format "%s top unclocked %d" $corner $unclocked]

    if {[dict exists $domain_figures $corner]} {
        lassign [dict get $domain_figures $corner] insertion skew count
        puts $figures [format "%s all insertion %.4f" $corner $insertion]
        puts $figures [format "%s all skew %.4f" $corner $skew]
        puts $figures [format "%s all count %d" $corner $count]
    }
}

# hold cells by level, the same in every corner
foreach level [list top {*}$lanes] {
    if {$level_cell_area($level) <= 0} continue
    puts $figures [format "any %s hold_cells %d" $level $level_hold_count($level)]
    puts $figures [format "any %s hold_area_um2 %.1f" $level $level_hold_area($level)]
    puts $figures [format "any %s cell_area_um2 %.1f" $level $level_cell_area($level)]
    puts $figures [format "any %s hold_pct %.3f" $level [expr {100.0 * $level_hold_area($level) / $level_cell_area($level)}]]
}
puts $figures [format "any all hold_cells %d" $hold_count]
puts $figures [format "any all hold_area_um2 %.1f" $hold_area]
puts $figures [format "any all cell_area_um2 %.1f" $cell_area]
puts $figures [format "any all hold_pct %.3f" $hold_share]
close $figures

# core clock times at a pin, the early and late values of every edge in the timer's report
proc data_times {command pin corner} {
    with_output_to_variable text {$command -scene $corner -digits 4 $pin}
    set early {}
    set late {}
    set pattern "^\\($::env(CLOCK_NAME) \[v^\]\\) r (\\S+):(\\S+) f (\\S+):(\\S+)"
    foreach {line rise_early rise_late fall_early fall_late} [regexp -all -inline -line $pattern $text] {
        foreach value [list $rise_early $fall_early] {
            if {[string is double -strict $value]} {
                lappend early $value
            }
        }
        foreach value [list $rise_late $fall_late] {
            if {[string is double -strict $value]} {
                lappend late $value
            }
        }
    }
    list $early $late
}

# lane port budgets
# the port groups of the lane's functional constraints, each against what the assembled design gives at
# every lane copy's pins, counted from that lane's own mean clock arrival
set budget_failures $failures
if {$mode eq "func"} {
    set budget_groups {}
    set source [open $::env(FLAT_LANE_SDC)]
    foreach line [split [read $source] \n] {
        regexp {^create_clock .*-period ([0-9.]+)} $line -> lane_period
        # a period given by the grade's variable is the core clock's of this session, which sets it alike
        if {[regexp {^create_clock .*-period \$core_period\M} $line]} {
            set lane_period [expr {[get_property [get_clocks core_clk] period]}]
        }
        if {[regexp {^set_clock_uncertainty -(setup|hold) ([0-9.]+)} $line -> side value]} {
            set lane_uncertainty($side) $value
        }
        if {![regexp {^set_(input|output)_delay\M} $line]} continue
        # a budget that follows the grade's period is read at this session's period
        while {[info exists lane_period]
            && [regexp {\[expr \{\$core_period( / 2)? ([-+]) ([0-9.]+)\}\]} $line whole half sign amount]} {
            set value [format %.4f [expr "$lane_period $half $sign $amount"]]
            set line [string map [list $whole $value] $line]
        }
        if {[regexp {^set_(input|output)_delay \{\*\}\$\w+ -(max|min) ([-0-9.]+) \[get_ports (\{[^\}]*\}|\S+)\]\s*$} \
            $line -> direction side value ports]} {
            dict set budget_groups [list $direction [join [string trim $ports "{}"] ,]] $side $value
        } else {
            verdict "lane budgets" 0 "unparsed line of $::env(FLAT_LANE_SDC): $line"
        }
    }
    close $source
    if {![info exists lane_period] || ![info exists lane_uncertainty(setup)] || ![info exists lane_uncertainty(hold)]} {
        verdict "lane budgets" 0 "no period or uncertainty in $::env(FLAT_LANE_SDC)"
    }
    if {![dict size $budget_groups]} {
        verdict "lane budgets" 0 "no port delays in $::env(FLAT_LANE_SDC)"
    }
    dict for {key sides} $budget_groups {
        if {![dict exists $sides max] || ![dict exists $sides min]} {
            verdict "lane budgets" 0 "[join $key { }] has no -max or no -min delay"
        }
    }
}

# every group needs both its delays, and the lane's period and uncertainties
if {$mode eq "func" && $failures == $budget_failures} {
    # mean clock arrival of each lane
    # the midpoint of early and late at each rising-edge register, macros and clock gates left out
    foreach pin [all_registers -rise_clock $::env(CLOCK_NAME) -edge_triggered -clock_pins] {
        set cell [get_cells -of_objects $pin]
        set level [level_of [get_full_name $pin]]
        if {$level eq "top" || [get_property $cell is_macro]} continue
        if {1 in [lmap out [get_pins -of_objects $cell -filter "direction == output"] {sta::is_clock $out}]} continue
        foreach corner {slow fast} {
            set arrival [pin_arrival $pin $corner]
            if {$arrival ne ""} {
                lappend midpoints($corner,$level) [expr {([lindex $arrival 0] + [lindex $arrival 1]) / 2.0}]
            }
        }
    }
    set budgets [open $reports/flat_timing.$mode.lane_budgets.txt w]
    puts $budgets [format "any lane period %.3f" $lane_period]
    puts $budgets [format "any lane setup_uncertainty %.3f" $lane_uncertainty(setup)]
    puts $budgets [format "any lane hold_uncertainty %.3f" $lane_uncertainty(hold)]
    foreach corner {slow fast} {
        foreach lane $lanes {
            if {![info exists midpoints($corner,$lane)]} {
                verdict "lane budgets" 0 "no mean clock arrival in $lane at the $corner corner"
                continue
            }
            set values $midpoints($corner,$lane)
            set mean_arrival($corner,$lane) [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
            puts $budgets [format "%s %s mean_clock %.4f" $corner $lane $mean_arrival($corner,$lane)]
            puts $budgets [format "%s %s mean_clock_pins %d" $corner $lane [llength $values]]
        }
    }

    # figures at each pin
    # an input is timed at the lane's loads on its net and an output at the lane's driver, so the short wire
    # inside the lane is counted with the top's
    set worst {}
    set left_out {}
    set timed {}
    foreach lane $lanes {
        foreach pin [get_pins -of_objects [get_cells $lane]] {
            set port [string range [get_full_name $pin] [string length $lane/] end]
            set direction [get_property $pin direction]
            set group ""
            foreach key [dict keys $budget_groups] {
                if {[lindex $key 0] ne $direction} continue
                foreach pattern [split [lindex $key 1] ,] {
                    if {[string match [string map {[ \\[ ] \\]} $pattern] $port]} {
                        set group $key
                    }
                }
            }
            if {$group eq ""} continue
            set leaves {}
            if {![catch {get_nets $lane/$port} net] && $net ne ""} {
                foreach leaf [get_pins -of_objects $net] {
                    if {![get_property $leaf is_hierarchical] && [get_property $leaf direction] eq $direction} {
                        lappend leaves $leaf
                    }
                }
            }
            foreach corner {slow fast} {
                if {![info exists mean_arrival($corner,$lane)]} continue
                set mean $mean_arrival($corner,$lane)
                set early {}
                set late {}
                set hold {}
                set setup {}
                foreach leaf $leaves {
                    lassign [data_times report_arrival $leaf $corner] leaf_early leaf_late
                    lassign [data_times report_required $leaf $corner] leaf_hold leaf_setup
                    lappend early {*}$leaf_early
                    lappend late {*}$leaf_late
                    lappend hold {*}$leaf_hold
                    lappend setup {*}$leaf_setup
                }
                foreach side {max min} {
                    set required [expr {$side eq "max" ? $setup : $hold}]
                    if {![llength $leaves]} {
                        set status unconnected
                    } elseif {![llength $late]} {
                        set status untimed
                    } elseif {![llength $required]} {
                        set status unconstrained
                    } else {
                        set status timed
                    }
                    set key [list $corner {*}$group $side]
                    if {$status ne "timed"} {
                        dict lappend left_out $key [list $status $lane/$port]
                        continue
                    }
                    set delay [dict get $budget_groups $group $side]
                    if {$direction eq "input" && $side eq "max"} {
                        set budget $delay
                        set delivered [expr {[tcl::mathfunc::max {*}$late] - $mean}]
                    } elseif {$direction eq "input"} {
                        set budget [expr {0.0 - $delay}]
                        set delivered [expr {$mean - [tcl::mathfunc::min {*}$early]}]
                    } elseif {$side eq "max"} {
                        set budget $delay
                        set delivered [expr {$lane_period + $mean - $lane_uncertainty(setup) \
                            - [tcl::mathfunc::min {*}$setup]}]
                    } else {
                        set budget [expr {0.0 - $delay}]
                        set delivered [expr {[tcl::mathfunc::max {*}$hold] - $mean - $lane_uncertainty(hold)}]
                    }
                    set margin [expr {$budget - $delivered}]
                    dict incr timed $key
                    if {![dict exists $worst $key] || $margin < [lindex [dict get $worst $key] 2]} {
                        dict set worst $key [list $budget $delivered $margin $lane $lane/$port]
                    }
                }
            }
        }
    }

    foreach corner {slow fast} {
        dict for {group sides} $budget_groups {
            lassign $group direction ports
            foreach side {max min} {
                set key [list $corner $direction $ports $side]
                set name "$corner $direction.$side.$ports"
                set count [expr {[dict exists $timed $key] ? [dict get $timed $key] : 0}]
                set delay [dict get $sides $side]
                puts $budgets [format "%s budget %.3f" $name [expr {$side eq "max" ? $delay : 0.0 - $delay}]]
                if {[dict exists $worst $key]} {
                    lassign [dict get $worst $key] budget delivered margin lane pin
                    puts $budgets [format "%s delivered %.3f" $name $delivered]
                    puts $budgets [format "%s margin %.3f" $name $margin]
                    puts $budgets "$name lane $lane"
                    puts $budgets "$name pin $pin"
                }
                puts $budgets "$name timed $count"
                set statuses {unconnected 0 untimed 0 unconstrained 0}
                if {[dict exists $left_out $key]} {
                    foreach item [dict get $left_out $key] {
                        lassign $item status pin
                        dict incr statuses $status
                        puts $budgets "$name ${status}_pin $pin"
                    }
                }
                dict for {status number} $statuses {
                    puts $budgets "$name $status $number"
                }
            }
        }
    }
    close $budgets

    # released core reset
    # its arrival at each lane pin is counted from that lane's mean clock, as the budget is, and every
    # recovery and removal check is read by the level that holds it, the top's flops on the reset tree apart
    set reset_figures [open $reports/flat_timing.$mode.reset_figures.txt w]
    set reset_checks {}
    foreach lane $lanes {
        set leaves {}
        foreach leaf [get_pins -of_objects [get_nets $lane/core_rst_n]] {
            if {![get_property $leaf is_hierarchical] && [get_property $leaf direction] eq "input"} {
                lappend leaves $leaf
            }
        }
        foreach corner {slow fast} {
            if {![info exists mean_arrival($corner,$lane)]} continue
            set early {}
            set late {}
            foreach leaf $leaves {
                lassign [data_times report_arrival $leaf $corner] leaf_early leaf_late
                lappend early {*}$leaf_early
                lappend late {*}$leaf_late
            }
            if {![llength $late]} continue
            set mean $mean_arrival($corner,$lane)
            puts $reset_figures [format "%s %s late %.4f" $corner $lane [expr {[tcl::mathfunc::max {*}$late] - $mean}]]
            puts $reset_figures [format "%s %s early %.4f" $corner $lane [expr {[tcl::mathfunc::min {*}$early] - $mean}]]
        }
    }
    foreach corner {slow fast} {
        foreach side {max min} check {recovery removal} {
            with_output_to_variable text {
                report_checks -path_group asynchronous -path_delay $side -scenes $corner -group_path_count 1000000 \
                    -endpoint_path_count 1 -format end -digits 4
            }
            set worst {}
            foreach {line endpoint slack} [regexp -all -inline -line {^(\S+) \(\S+\)\s+\S+\s+\S+\s+(\S+) \(} $text] {
                set level [level_of $endpoint]
                if {$level ne "top"} {
                    set class lanes
                } elseif {[string match reset_tree_* [get_full_name [get_nets -of_objects [get_pins $endpoint]]]]} {
                    set class tree
                } else {
                    set class other
                }
                dict incr reset_checks $corner,$check,$class
                if {![dict exists $worst $class] || $slack < [lindex [dict get $worst $class] 0]} {
                    dict set worst $class [list $slack $endpoint]
                }
            }
            foreach class {tree lanes other} {
                if {![dict exists $worst $class]} continue
                lassign [dict get $worst $class] slack endpoint
                puts $reset_figures [format "%s %s %s_slack %.4f" $corner $class $check $slack]
                puts $reset_figures [format "%s %s %s_checks %d" $corner $class $check [dict get $reset_checks $corner,$check,$class]]
                puts $reset_figures "$corner $class ${check}_endpoint $endpoint"
            }
        }
    }
    close $reset_figures
}

close $clock_report
close $sink_report
close $summary
puts "$failures failed"
exit [expr {$failures > 0}]
