set ::clock_tree_built 1
source flow/open.tcl
source flow/report_stage.tcl
set_propagated_clock [all_clocks]
source $::env(ECO_EDITS)
set db [ord::get_db]

# released layout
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

remove_fillers
foreach {layer adjustment} $::env(ROUTE_LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# nets of the patch
# a released net is named as the netlist writes it, with the brackets of an escaped name escaped in the database
proc database_name {name} {
    string map {[ \\[ ] \\]} $name
}

proc find_net {kind name} {
    upvar #0 block block
    switch $kind {
        new -
        escaped {
            set net [$block findNet [database_name $name]]
        }
        plain {
            set net [$block findNet $name]
        }
        default {
            utl::error FLW 40 "eco: the patch ties $name to a constant, which this stage does not place"
        }
    }
    if {$net eq "NULL"} {
        utl::error FLW 41 "eco: no net $name ($kind)"
    }
    return $net
}

foreach name $eco_nets {
    if {[$block findNet [database_name $name]] ne "NULL"} {
        utl::error FLW 42 "eco: the net $name of the patch is in the released layout"
    }
    odb::dbNet_create $block [database_name $name]
}

proc connect_pins {inst connections} {
    foreach connection $connections {
        lassign $connection pin kind name
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            utl::error FLW 43 "eco: [$inst getName] has no pin $pin"
        }
        $iterm connect [find_net $kind $name]
    }
}

set anchor [$block findInst $eco_anchor]
if {$anchor eq "NULL"} {
    utl::error FLW 44 "eco: no anchor register $eco_anchor"
}
set anchor_clock [[$anchor findITerm CLK] getNet]
set anchor_scan_enable [[$anchor findITerm SCE] getNet]

# copied cones
set added {}
foreach {name master connections} $eco_cells {
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    connect_pins $inst $connections
    lappend added $inst
}

# registers of the patch
# each is the scan twin of its synthesized cell, on the anchor's clock leaf and scan enable
set new_flops {}
foreach {name master connections} $eco_flops {
    set scan_master [$db findMaster [string map $::env(SCAN_NAME_MAP) $master]]
    if {$scan_master eq "NULL"} {
        utl::error FLW 45 "eco: $master has no scan twin"
    }
    set inst [odb::dbInst_create $block $scan_master [database_name $name]]
    connect_pins $inst $connections
    [$inst findITerm CLK] connect $anchor_clock
    [$inst findITerm SCE] connect $anchor_scan_enable
    lappend added $inst
    lappend new_flops $inst
}

# changed registers
set released_inputs {}
foreach {name connection} $eco_rewired {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        utl::error FLW 46 "eco: no register $name"
    }
    set iterm [$inst findITerm D]
    lappend released_inputs [$iterm getNet]
    $iterm disconnect
    connect_pins $inst [list $connection]
}

# sweep
# gates whose outputs drive nothing once the registers are rewired are removed, with the antenna diodes
# on their nets, back through their inputs
proc only_diodes {net} {
    if {[llength [$net getBTerms]]} {
        return 0
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getInst] getMaster] ne [$::db findMaster $::env(DIODE_CELL)]} {
            return 0
        }
    }
    return 1
}

set swept {}
set pending [lmap net $released_inputs {$net getName}]
while {[llength $pending]} {
    set net [$block findNet [lindex $pending end]]
    set pending [lrange $pending 0 end-1]
    if {$net eq "NULL" || [$net isSpecial] || ![only_diodes $net]} continue
    set drivers {}
    set diodes {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers [$iterm getInst]
        } elseif {[$iterm isInputSignal]} {
            lappend diodes [$iterm getInst]
        }
    }
    # registers, macros and cells with another output in use stay
    set removable 1
    foreach inst $drivers {
        if {[[$inst getMaster] isBlock] || [$inst findITerm CLK] ne "NULL" || [$inst findITerm GATE] ne "NULL"} {
            set removable 0
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
                set removable 0
            }
        }
    }
    if {!$removable} continue
    foreach inst [concat $drivers $diodes] {
        set inputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
                lappend inputs [$iterm getNet]
            }
        }
        lappend swept [list [$inst getName] [[$inst getMaster] getName]]
        odb::dbInst_destroy $inst
        lappend pending {*}[lmap input $inputs {$input getName}]
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    odb::dbNet_destroy $net
}
utl::info FLW 47 "eco: [llength $added] cells added, [llength $swept] swept"

# clock of the new registers
# the anchor's leaf is traced to the clock port, through buffers and inverters only, so that no clock gate
# lies on the way
set clock_report [open $reports/13_patch.clock_trace.txt w]
set net $anchor_clock
while {1} {
    set port ""
    foreach bterm [$net getBTerms] {
        set port [$bterm getName]
    }
    if {$port ne ""} {
        puts $clock_report "root $port"
        break
    }
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq ""} {
        utl::error FLW 49 "eco: the clock net [$net getName] has no driver"
    }
    set master [[$driver getMaster] getName]
    if {![regexp {__(clk)?(buf|inv)_} $master]} {
        utl::error FLW 50 "eco: the new registers' clock passes $master [$driver getName]"
    }
    puts $clock_report "[$net getName] $master [$driver getName]"
    set input [$driver findITerm A]
    set net [$input getNet]
}
puts $clock_report "sinks [expr {[llength [$anchor_clock getITerms]] - 1}] on [$anchor_clock getName]"

# the leaf's buffer carries the new registers too, so it takes the tree's largest buffer to keep its slew
set leaf_driver ""
foreach iterm [$anchor_clock getITerms] {
    if {[$iterm isOutputSignal]} {
        set leaf_driver [$iterm getInst]
    }
}
set leaf_master [[$leaf_driver getMaster] getName]
set largest [lindex $::env(CTS_BUFFERS) 0]
if {$leaf_master ne $largest} {
    replace_cell [$leaf_driver getName] $largest
    puts $clock_report "grown [$leaf_driver getName] $leaf_master $largest"
}
close $clock_report

# placement
# a new cell starts at the mean of the cells that it connects to, kept inside the south band, and is
# legalized with every released cell but the grown clock leaf buffer locked
proc neighbours_of {inst} {
    set points {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} continue
        if {[llength [$net getITerms]] > 40} continue
        foreach other [$net getITerms] {
            set neighbour [$other getInst]
            if {$neighbour ne $inst && [$neighbour getPlacementStatus] ne "NONE"} {
                lappend points [$neighbour getLocation]
            }
        }
    }
    return $points
}

# the south band ends below the lowest macro
set band_top ""
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set y [lindex [$inst getLocation] 1]
        if {$band_top eq "" || $y < $band_top} {
            set band_top $y
        }
    }
}

lassign [$anchor getLocation] anchor_x anchor_y
foreach inst $added {
    $inst setLocation $anchor_x $anchor_y
    $inst setPlacementStatus PLACED
}
for {set round 0} {$round < 4} {incr round} {
    foreach inst $added {
        set points [neighbours_of $inst]
        if {![llength $points]} continue
        set x 0
        set y 0
        foreach point $points {
            incr x [lindex $point 0]
            incr y [lindex $point 1]
        }
        set height [[$inst getMaster] getHeight]
        set y [expr {min($y / [llength $points], $band_top - 3 * $height)}]
        $inst setLocation [expr {$x / [llength $points]}] $y
    }
}

set_placement_padding -masters $::env(PADDED_CELLS) -left 1 -right 1
set held {}
foreach inst [$block getInsts] {
    if {$inst ni $added && $inst ne $leaf_driver && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
detailed_placement

foreach inst $added {
    set box [$inst getBBox]
    if {[$box yMax] > $band_top} {
        utl::error FLW 48 "eco: [$inst getName] lies above the south band"
    }
}

# drive strengths
# synthesis sized the copies without wires, and the released drivers of the copies' inputs gained loads, so a
# driver that breaks a slew or capacitance limit on its placed wire takes the next size of its cell, which
# spares the repair a buffer; the slew limit is lowered by the repair's own margin meanwhile
set design_slew_limit 0.5
set_max_transition [expr {$design_slew_limit * (1 - $::env(REPAIR_SLEW_MARGIN) / 100.0)}] [current_design]
proc next_size {master} {
    if {![regexp {^(.*_)(\d+)$} $master -> stem size]} {
        return ""
    }
    foreach larger {2 4 6 8 12 16} {
        if {$larger > $size && [$::db findMaster $stem$larger] ne "NULL"} {
            return $stem$larger
        }
    }
    return ""
}

set added_names {}
foreach inst $added {
    dict set added_names [$inst getName] 1
}
set upsized 0
for {set round 0} {$round < 4} {incr round} {
    estimate_parasitics -placement
    sta::redirect_string_begin
    with_test_pins_free {
        report_check_types -max_slew -max_capacitance -violators
    }
    set violators [sta::redirect_string_end]
    set grown {}
    foreach line [split $violators \n] {
        if {![regexp {^(\S+)/(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line -> name pin]} continue
        set name [string map {\\ ""} $name]
        if {[dict exists $grown $name]} continue
        set inst [$block findInst $name]
        if {$inst eq "NULL" || [[$inst getMaster] isBlock] || [regexp {clk} [[$inst getMaster] getName]]} continue
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" || ![$iterm isOutputSignal]} continue
        set larger [next_size [[$inst getMaster] getName]]
        if {$larger eq ""} continue
        replace_cell $name $larger
        # a released cell that grows is legalized with the new ones
        if {[$inst getPlacementStatus] eq "LOCKED"} {
            $inst setPlacementStatus PLACED
        }
        dict set grown $name 1
        incr upsized
    }
    if {![dict size $grown]} break
}
utl::info FLW 56 "eco: $upsized size steps"
set_max_transition $design_slew_limit [current_design]
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}

# scan
# the new registers join the core-clock chain that ends nearest them, behind its last register
proc chain_end {bterm} {
    set net [$bterm getNet]
    set tap ""
    while {1} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            utl::error FLW 51 "eco: the chain of [$bterm getName] has no driver"
        }
        set inst [$driver getInst]
        if {[$inst findITerm SCD] ne "NULL"} {
            return [list $inst $net $tap]
        }
        set tap [$inst findITerm A]
        set net [$tap getNet]
    }
}

set centre_x 0
set centre_y 0
foreach inst $new_flops {
    lassign [$inst getLocation] x y
    incr centre_x $x
    incr centre_y $y
}
set centre_x [expr {$centre_x / [llength $new_flops]}]
set centre_y [expr {$centre_y / [llength $new_flops]}]

set best ""
foreach entry $::env(SCAN_CHAINS) {
    lassign [split $entry :] index clock
    if {$clock ne $::env(CLOCK_NAME)} continue
    set bterm [$block findBTerm "$::env(SCAN_OUT_PORT)\[$index\]"]
    lassign [chain_end $bterm] last net tap
    lassign [$last getLocation] x y
    set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $index $bterm $last $net $tap]
    }
}
lassign $best distance chain bterm last previous tap

# nearest register first, from the chain's last one
set order {}
set remaining $new_flops
lassign [$last getLocation] x y
while {[llength $remaining]} {
    set nearest ""
    foreach inst $remaining {
        lassign [$inst getLocation] ix iy
        set d [expr {abs($ix - $x) + abs($iy - $y)}]
        if {$nearest eq "" || $d < [lindex $nearest 0]} {
            set nearest [list $d $inst]
        }
    }
    set inst [lindex $nearest 1]
    lappend order $inst
    set remaining [lsearch -all -inline -not -exact $remaining $inst]
    lassign [$inst getLocation] x y
}

set end_net $previous
foreach inst $order {
    [$inst findITerm SCD] connect $end_net
    set end_net [[$inst findITerm Q] getNet]
}
if {$tap eq ""} {
    $bterm disconnect
    $bterm connect $end_net
} else {
    $tap disconnect
    $tap connect $end_net
}

set released_chains [open $::env(ECO_RELEASED_CHAINS)]
set chain_report [open $reports/13_patch.chains.txt w]
foreach line [split [string trim [read $released_chains]] \n] {
    if {![regexp {^chain (\d+) (\S+) (\d+) flops$} $line -> index clock count]} {
        utl::error FLW 52 "eco: unread line in $::env(ECO_RELEASED_CHAINS): $line"
    }
    if {$index == $chain} {
        incr count [llength $order]
    }
    puts $chain_report "chain $index $clock $count flops"
}
close $released_chains
close $chain_report
utl::info FLW 53 "eco: [llength $order] registers join chain $chain after [$last getName]"

global_connect

# wires of the changed nets
set moved {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $placement $name] && [dict get $placement $name] ne [placement_of $inst]} {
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
utl::info FLW 54 "Wires of $destroyed nets destroyed."
global_route -end_incremental -congestion_report_file $reports/13_patch.congestion.rpt

detailed_route -output_drc $reports/13_patch.route_drc.rpt \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -droute_end_iter $::env(ROUTE_DETAIL_ITERATIONS) -verbose 1

set antenna_violations [check_antennas -report_file $reports/13_patch.antenna.txt]
for {set round 0} {$antenna_violations && $round < 3} {incr round} {
    repair_antennas $::env(DIODE_CELL) -ratio_margin $::env(ROUTE_ANTENNA_MARGIN)
    detailed_route -output_drc $reports/13_patch.route_drc.rpt \
        -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
        -droute_end_iter $::env(ROUTE_DETAIL_ITERATIONS) -verbose 1
    set antenna_violations [check_antennas -report_file $reports/13_patch.antenna.txt]
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
drt::check_drc -output_file $reports/13_patch.drc.rpt
set antenna_violations [check_antennas -report_file $reports/13_patch.antenna.txt]
check_power_grid -net $::env(POWER_NET)
check_power_grid -net $::env(GROUND_NET)

source flow/save.tcl
extract_corners $stage_output
set router_violations [drc_count $reports/13_patch.drc.rpt]
report_stage 13_patch router_violations $router_violations antenna_violations $antenna_violations

# change report
set changes [open $reports/13_patch.changes.txt w]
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
        lappend lines "moved $name"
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
puts $changes "router_violations $router_violations"
puts $changes "antenna_violations $antenna_violations"
puts $changes [join $lines \n]
close $changes

set missed {}
if {$router_violations} {
    lappend missed routing
}
if {$antenna_violations} {
    lappend missed antenna
}
if {[llength $missed]} {
    utl::error FLW 55 "eco: the patch left violations: $missed"
}
