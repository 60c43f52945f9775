set ::clock_tree_built 1
source flow/open.tcl
source flow/report_stage.tcl
set_propagated_clock [all_clocks]
# an earlier run's tap lists go, since this run writes only those of the sizing that it does
file delete -force $reports/12_eco.extracted.taps.txt $reports/12_eco.repair.taps.txt

# worst slacks and limit violations on the saved database and its parasitics
# each mode is timed in a session of its own, since a mode read over another's constraints keeps the
# exceptions that only the other sets, and the limits are counted here with the functional constraints
proc mode_of {sdc} {
    lindex [split [file rootname [file tail $sdc]] _] end
}
proc read_timing {db stem} {
    set timing {}
    foreach sdc $::env(SDC_MODES) {
        set mode [mode_of $sdc]
        set ::env(ECO_TIMING_DB) $db
        set ::env(ECO_TIMING_STEM) $stem
        set ::env(ECO_TIMING_SDC) $sdc
        set ::env(ECO_TIMING_OUTPUT) $::reports/12_eco.timing.$mode.txt
        exec [info nameofexecutable] -no_init -no_splash -threads $::env(THREADS) -exit flow/eco_timing.tcl \
            > $::reports/12_eco.timing.$mode.log 2>@1
        set stream [open $::env(ECO_TIMING_OUTPUT)]
        foreach line [split [string trim [read $stream]] \n] {
            if {![regexp {^(\S+) (setup|hold) ([-0-9.]+)$} $line -> corner check slack]} {
                error "eco: unread line in $::env(ECO_TIMING_OUTPUT): $line"
            }
            dict set timing $check $corner $mode $slack
        }
        close $stream
    }
    foreach check {setup hold} {
        if {![dict exists $timing $check]} {
            error "eco: no $check slack was read"
        }
    }
    # the functional constraints again, so that this session's budgets count from the extracted arrival
    read_sdc $::env(SDC_FILE)
    set_propagated_clock [all_clocks]
    # a level may count slew misses under a limit below its SDC's, where sign-off's extraction reads more slew
    if {[info exists ::env(ECO_SLEW_LIMIT)]} {
        set_max_transition $::env(ECO_SLEW_LIMIT) [current_design]
    }
    with_test_pins_free {
        dict set timing max_slew_violations [sta::max_slew_violation_count]
        dict set timing max_capacitance_violations [sta::max_capacitance_violation_count]
    }
    return $timing
}

proc write_timing {file phase timing} {
    foreach check {setup hold} {
        dict for {corner modes} [dict get $timing $check] {
            dict for {mode slack} $modes {
                puts $file [format "%s %s %s %s_wns_ns %.3f" $phase $corner $mode $check $slack]
            }
        }
    }
    foreach key {max_slew_violations max_capacitance_violations} {
        puts $file "$phase $key [dict get $timing $key]"
    }
}

proc worst_of {timing check} {
    set worst {}
    dict for {corner modes} [dict get $timing $check] {
        lappend worst {*}[dict values $modes]
    }
    tcl::mathfunc::min {*}$worst
}

extract_corners $stage_output
set before [read_timing $::env(STAGE_INPUT) $stage_output]
with_test_pins_free {
    report_check_types -max_slew -max_capacitance -violators > $reports/12_eco.electrical_before.txt
}

# layout before the repair
# fillers are left out, since they are removed and placed anew
proc is_filler {master} {
    foreach pattern $::env(FILL_CELLS) {
        if {[string match $pattern $master]} {
            return 1
        }
    }
    return 0
}

proc placement_of {inst} {
    list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]
}

proc pins_of {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    lsort $pins
}

proc wiring_of {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return ""
    }
    list [$wire getLength] [$wire count]
}

set placement {}
foreach inst [$block getInsts] {
    if {![is_filler [[$inst getMaster] getName]]} {
        dict set placement [$inst getName] [placement_of $inst]
    }
}
set pins {}
set wiring {}
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        dict set pins [$net getName] [pins_of $net]
        dict set wiring [$net getName] [wiring_of $net]
    }
}

# tap rule on the extracted wires
# some control nets carry more wire here than the global route's estimate, so a control gate that misses
# the rule is sized before the repair and the stage then has work; the metal-only mode resizes nothing
set tap_resized 0
if {!([info exists ::env(ECO_MODE)] && $::env(ECO_MODE) eq "metal")} {
    set tap_stage 12_eco.extracted
    source flow/tap_sizing.tcl
    set tap_resized [dict size $upsized]
}

# what is to fix
set setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 0.0}]
set hold_margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 0.0}]
set to_fix {}
if {[worst_of $before setup] < $setup_margin} {
    lappend to_fix setup
}
if {[worst_of $before hold] < $hold_margin} {
    lappend to_fix hold
}
if {[dict get $before max_slew_violations] || [dict get $before max_capacitance_violations]} {
    lappend to_fix electrical
}
if {$tap_resized} {
    lappend to_fix tap
}

set changes [open $reports/12_eco.changes.txt w]
puts $changes "to_fix [expr {[llength $to_fix] ? $to_fix : "none"}]"
puts $changes [format "setup_margin_ns %.3f" $setup_margin]
puts $changes [format "hold_margin_ns %.3f" $hold_margin]
write_timing $changes before $before

# nothing to fix
# the inputs are copied byte for byte and dated now, so that make counts the outputs as new
if {![llength $to_fix]} {
    set stem [file rootname $::env(STAGE_INPUT)]
    foreach suffix [list odb def {*}[lmap scene [sta::scenes] {string cat [$scene name] .spef}]] {
        file copy -force $stem.$suffix $stage_output.$suffix
        file mtime $stage_output.$suffix [clock seconds]
    }
    foreach key {instances_added instances_removed instances_resized instances_moved nets_rerouted} {
        puts $changes "$key 0"
    }
    close $changes
    drt::check_drc -output_file $reports/12_eco.drc.rpt
    source $::env(PNR_KIT_DELAYS)
    report_stage 12_eco router_violations [drc_count $reports/12_eco.drc.rpt] \
        antenna_violations [check_antennas -report_file $reports/12_eco.antenna.txt]
    exit
}

# modes
# every mode is timed at both corners in this session, so that hold repair spends no setup that another
# mode's paths lack. The functional mode keeps the scenes slow and fast, and each other mode gets scenes
# named after it with the same corners' parasitics.
read_spef -name slow $stage_output.slow.spef
read_spef -name fast $stage_output.fast.spef
foreach sdc [concat [list $::env(SDC_FILE)] [lsearch -all -inline -not -exact $::env(SDC_MODES) $::env(SDC_FILE)]] {
    set mode [mode_of $sdc]
    read_sdc -mode $mode $sdc
    if {$sdc ne $::env(SDC_FILE)} {
        foreach corner {slow fast} {
            define_scene ${mode}_$corner -mode $mode -spef $corner \
                -liberty [concat $::env(LIB_[string toupper $corner]) $::env(ADDITIONAL_LIBS)]
        }
    }
    set_mode $mode
    set_propagated_clock [all_clocks]
}
set_mode [mode_of $::env(SDC_FILE)]

# metal-only mode
# spare cells are wired in and only the changed nets are routed again, so that no cell changes
if {[info exists ::env(ECO_MODE)] && $::env(ECO_MODE) eq "metal"} {
    source flow/12_eco_metal.tcl
    exit
}

# repair on the extracted wires
# the repairs keep the form of the logic and move no cells, so that the change stays small
remove_fillers
if {$::env(PRE_DETAIL_ROUTE_TCL) ne ""} {
    source $::env(PRE_DETAIL_ROUTE_TCL)
}
foreach {layer adjustment} $::env(ROUTE_LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
set slew_margin [expr {[info exists ::env(REPAIR_SLEW_MARGIN)] ? $::env(REPAIR_SLEW_MARGIN) : 0}]
with_test_pins_free {repair_design -slew_margin $slew_margin}
if {"setup" in $to_fix} {
    repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -few_cells -skip_cell_moves
}
repair_timing -hold -hold_margin $hold_margin -skip_cell_moves

# tap sizing of the control gates that the repair added or resized, whose nets are routed again below
set tap_stage 12_eco.repair
source flow/tap_sizing.tcl

# legalization of the new and resized cells
# every other cell is locked meanwhile, so that only the repair's own cells move
set_placement_padding -masters $::env(PADDED_CELLS) -left 1 -right 1
set held {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $placement $name]
        && [dict get $placement $name] eq [placement_of $inst]} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# wires of the changed nets
# a net whose pins changed or moved is routed anew, and every other wire stays
set moved {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $placement $name] || [dict get $placement $name] ne [placement_of $inst]} {
        dict set moved $name 1
    }
}
set destroyed 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    set name [$net getName]
    set touched [expr {![dict exists $pins $name] || [dict get $pins $name] ne [pins_of $net]}]
    foreach iterm [$net getITerms] {
        if {[dict exists $moved [[$iterm getInst] getName]]} {
            set touched 1
        }
    }
    if {$touched} {
        odb::dbWire_destroy [$net getWire]
        incr destroyed
    }
}
utl::info FLW 30 "Wires of $destroyed nets destroyed."
global_route -end_incremental -congestion_report_file $reports/12_eco.congestion.rpt

# detailed route
# a level's own steps around it are those of the detailed route stage
detailed_route -output_drc $reports/12_eco.route_drc.rpt \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -droute_end_iter $::env(ROUTE_DETAIL_ITERATIONS) -verbose 1
if {$::env(POST_DETAIL_ROUTE_TCL) ne ""} {
    source $::env(POST_DETAIL_ROUTE_TCL)
}

# antennas
# rerouted long nets can break the antenna rules again, so repair and route are repeated up to three times
set antenna_violations [check_antennas -report_file $reports/12_eco.antenna.txt]
for {set round 0} {$antenna_violations && $round < 3} {incr round} {
    repair_antennas $::env(DIODE_CELL) -ratio_margin $::env(ROUTE_ANTENNA_MARGIN)
    detailed_route -output_drc $reports/12_eco.route_drc.rpt \
        -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
        -droute_end_iter $::env(ROUTE_DETAIL_ITERATIONS) -verbose 1
    set antenna_violations [check_antennas -report_file $reports/12_eco.antenna.txt]
}

# fillers and checks of the final layout
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
drt::check_drc -output_file $reports/12_eco.drc.rpt
set antenna_violations [check_antennas -report_file $reports/12_eco.antenna.txt]
check_power_grid -net $::env(POWER_NET)
check_power_grid -net $::env(GROUND_NET)

source flow/save.tcl

# parasitics of the repaired layout
# each corner is extracted once, and the scenes of every mode at that corner read it
foreach corner {slow fast} {
    extract_parasitics -ext_model_file $::env(RC_RULES_[string toupper $corner])
    write_spef $stage_output.$corner.spef
    foreach scene [sta::scenes] {
        if {[string match *$corner [$scene name]]} {
            read_spef -corner [$scene name] $stage_output.$corner.spef
        }
    }
}
# the stage's report takes the kit's cell delays alone, as the hand-off read-back's timer and
# sign-off give them
source $::env(PNR_KIT_DELAYS)
set after [read_timing $stage_output.odb $stage_output]
set router_violations [drc_count $reports/12_eco.drc.rpt]
report_stage 12_eco router_violations $router_violations \
    antenna_violations $antenna_violations

# change report
write_timing $changes after $after
puts $changes "after router_violations $router_violations"
puts $changes "after antenna_violations $antenna_violations"
set lines {}
set counts {added 0 removed 0 resized 0 moved 0 rerouted 0}
set now {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    lassign [placement_of $inst] master x y orient
    if {[is_filler $master]} continue
    dict set now $name 1
    if {![dict exists $placement $name]} {
        lappend lines "added $name $master"
        dict incr counts added
        continue
    }
    lassign [dict get $placement $name] old_master old_x old_y old_orient
    if {$master ne $old_master} {
        lappend lines "resized $name $old_master $master"
        dict incr counts resized
    }
    if {$x != $old_x || $y != $old_y || $orient ne $old_orient} {
        lappend lines [format "moved %s %.3f %.3f %s %.3f %.3f %s" $name \
            [expr {double($old_x) / $dbu}] [expr {double($old_y) / $dbu}] $old_orient \
            [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $orient]
        dict incr counts moved
    }
}
dict for {name record} $placement {
    if {![dict exists $now $name]} {
        lappend lines "removed $name [lindex $record 0]"
        dict incr counts removed
    }
}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    set wires [wiring_of $net]
    if {$wires ne "" && (![dict exists $wiring $name] || [dict get $wiring $name] ne $wires)} {
        lappend lines "rerouted $name"
        dict incr counts rerouted
    }
}
foreach key {added removed resized moved} {
    puts $changes "instances_$key [dict get $counts $key]"
}
puts $changes "nets_rerouted [dict get $counts rerouted]"
puts $changes [join $lines \n]

# a repair that leaves a violation or misses a margin fails the stage
set missed {}
if {[worst_of $after setup] < $setup_margin} {
    lappend missed setup
}
if {[worst_of $after hold] < $hold_margin} {
    lappend missed hold
}
if {[dict get $after max_slew_violations] || [dict get $after max_capacitance_violations]} {
    lappend missed electrical
}
if {$router_violations} {
    lappend missed routing
}
if {$antenna_violations} {
    lappend missed antenna
}
puts $changes "missed [expr {[llength $missed] ? $missed : "none"}]"
close $changes
if {[llength $missed]} {
    utl::error FLW 31 "The ECO left violations or missed its margins: $missed."
}
