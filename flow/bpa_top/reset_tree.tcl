source flow/open.tcl

set_placement_padding -masters $::env(PADDED_CELLS) -left 1 -right 1

proc micron {value} {
    expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

proc pin_point {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    list [micron $x] [micron $y]
}

proc repeater_kind {inst} {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        return ""
    }
    set inputs 0
    set outputs 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ne "SIGNAL"} continue
        if {[$mterm getIoType] eq "INPUT"} {
            incr inputs
        } elseif {[$mterm getIoType] eq "OUTPUT"} {
            incr outputs
        }
    }
    if {$inputs != 1 || $outputs != 1} {
        return ""
    }
    set name [$master getName]
    if {[string match *inv* $name]} {
        return inverter
    }
    if {[string match *buf* $name] || [string match *dly* $name]} {
        return buffer
    }
    return ""
}

proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# reset root
# the synchronizer's last stage feeds the test multiplexer, through buffers that the repair may have put
# in, and the multiplexer's output is the released core reset
set stage_net [$block findNet u_core_reset_sync.stage2]
if {$stage_net eq "NULL"} {
    utl::error FLW 91 "no net u_core_reset_sync.stage2"
}
set multiplexer NULL
set nets [list $stage_net]
while {[llength $nets] && $multiplexer eq "NULL"} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[string match *__mux2_* [[$inst getMaster] getName]]} {
            set multiplexer $inst
        } elseif {[repeater_kind $inst] eq "buffer"} {
            lappend nets [[output_iterm $inst] getNet]
        }
    }
}
if {$multiplexer eq "NULL"} {
    utl::error FLW 92 "no multiplexer behind u_core_reset_sync.stage2"
}
set root_net [[output_iterm $multiplexer] getNet]
lassign [pin_point [output_iterm $multiplexer]] root_x root_y

# sinks by connectivity
# every buffer and inverter that synthesis and the earlier repair put on the net is taken out; the loads
# behind an odd number of inverters take the inverted reset
set removed {}
set removed_nets {}
set lane_sinks {}
set flop_sinks {}
set logic_sinks {}
set front [list [list $root_net 0]]
while {[llength $front]} {
    set front [lassign $front item]
    lassign $item net polarity
    if {[llength [$net getBTerms]]} {
        utl::error FLW 93 "reset net [$net getName] reaches a port"
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set kind [repeater_kind $inst]
        if {$kind ne "" && ![$inst isDoNotTouch]} {
            lappend removed $inst
            set next [[output_iterm $inst] getNet]
            if {$next ne "NULL"} {
                lappend removed_nets $next
                lappend front [list $next [expr {$kind eq "inverter" ? 1 - $polarity : $polarity}]]
            }
            continue
        }
        set pin [[$iterm getMTerm] getName]
        if {[[$inst getMaster] isBlock]} {
            set role lane
        } elseif {$pin in {RESET_B SET_B}} {
            set role flop
        } else {
            set role logic
        }
        if {$role ne "logic" && $polarity} {
            utl::error FLW 94 "[$inst getName]/$pin takes the inverted reset"
        }
        lappend ${role}_sinks [list {*}[pin_point $iterm] $iterm $polarity]
    }
}
if {[llength $lane_sinks] != 4} {
    utl::error FLW 95 "the reset reaches [llength $lane_sinks] lane pins, not four"
}
utl::report [format "reset tree: %d lane pins, %d flop pins, %d logic pins, %d old repeaters" \
    [llength $lane_sinks] [llength $flop_sinks] [llength $logic_sinks] [llength $removed]]

# sinks that the spare stage holds at their size for a tap are rewired here and held again afterwards
set held_sinks {}
foreach sink [concat $lane_sinks $flop_sinks $logic_sinks] {
    set inst [[lindex $sink 2] getInst]
    if {[$inst isDoNotTouch]} {
        $inst setDoNotTouch 0
        lappend held_sinks $inst
    }
}
foreach sink [concat $lane_sinks $flop_sinks $logic_sinks] {
    [lindex $sink 2] disconnect
}
foreach inst $removed {
    odb::dbInst_destroy $inst
}
foreach net [lsort -unique $removed_nets] {
    if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
        odb::dbNet_destroy $net
    }
}

# bands of rows
# the crossbar band lies between the lanes and the line banks, the gap band between the accumulator banks
# and the lanes, the south band under the accumulator banks and the north band over the line banks
set lanes {}
set lane_top 0.0
set lane_bottom 1e9
foreach sink $lane_sinks {
    set box [[[lindex $sink 2] getInst] getBBox]
    lappend lanes [list [micron [$box xMin]] [micron [$box xMax]] [lindex $sink 0] [lindex $sink 1] [lindex $sink 2]]
    set lane_top [expr {max($lane_top, [micron [$box yMax]])}]
    set lane_bottom [expr {min($lane_bottom, [micron [$box yMin]])}]
}
set lanes [lsort -real -index 0 $lanes]
set macro_bottom $lane_bottom
set below_top 0.0
set above_bottom 1e9
set macro_top $lane_top
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set macro_bottom [expr {min($macro_bottom, [micron [$box yMin]])}]
    set macro_top [expr {max($macro_top, [micron [$box yMax]])}]
    if {[micron [$box yMin]] >= $lane_top} {
        set above_bottom [expr {min($above_bottom, [micron [$box yMin]])}]
    }
    if {[micron [$box yMax]] <= $lane_bottom} {
        set below_top [expr {max($below_top, [micron [$box yMax]])}]
    }
}
set core [$block getCoreArea]
set south_y [expr {([micron [$core yMin]] + $macro_bottom) / 2}]
set gap_y [expr {($below_top + $lane_bottom) / 2}]
set crossbar_y [expr {($lane_top + $above_bottom) / 2}]
set north_y [expr {($macro_top + [micron [$core yMax]]) / 2}]

# each lane's branch leaves the trunk over the channel west of the lane; the riser climbs the channel
# between lanes that gives the shortest path to the farthest lane pin, and lines up with the banks' gaps
set channels {}
foreach left [lrange $lanes 0 end-1] right [lrange $lanes 1 end] {
    lappend channels [expr {([lindex $left 1] + [lindex $right 0]) / 2}]
}
set branch_x [list [expr {[lindex $lanes 0 0] - ([lindex $channels 0] - [lindex $lanes 0 1])}] {*}$channels]
set riser_x [lindex $channels 0]
set riser_reach 1e9
foreach x $channels {
    set reach [expr {abs($x - $root_x) + [tcl::mathfunc::max {*}[lmap branch $branch_x {expr {abs($branch - $x)}}]]}]
    if {$reach < $riser_reach} {
        set riser_x $x
        set riser_reach $reach
    }
}

# tree cells
set trunk_master [[ord::get_db] findMaster $::env(RESET_TRUNK_BUFFER)]
set tap_master [[ord::get_db] findMaster $::env(RESET_TAP_BUFFER)]
set leaf_master [[ord::get_db] findMaster $::env(RESET_LEAF_BUFFER)]
set spacing $::env(RESET_REPEATER_SPACING)
set fanout $::env(RESET_NODE_FANOUT)
set buffers {}
set buffer_count 0

proc add_buffer {master role x y net} {
    global block buffers buffer_count depth
    set name reset_tree_${role}_[incr buffer_count]
    set inst [odb::dbInst_create $block $master $name]
    set site_x [expr {round(($x - [micron [$master getWidth]] / 2) * [$block getDbUnitsPerMicron])}]
    set site_y [expr {round(($y - [micron [$master getHeight]] / 2) * [$block getDbUnitsPerMicron])}]
    $inst setLocation $site_x $site_y
    $inst setPlacementStatus PLACED
    set output [odb::dbNet_create $block reset_tree_$buffer_count]
    $output setSigType SIGNAL
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ne "SIGNAL"} continue
        if {[$iterm isOutputSignal]} {
            $iterm connect $output
        } else {
            $iterm connect $net
        }
    }
    set level [expr {[dict get $depth $net] + 1}]
    dict set depth $output $level
    lappend buffers [list $inst $role $level]
    return $output
}

# repeaters from a node along a path of straight pieces, evenly spaced at most the spacing apart, the last
# on the path's end
proc chain {node path role {step_length ""}} {
    global trunk_master spacing
    if {$step_length eq ""} {
        set step_length $spacing
    }
    set points [list [lrange $node 0 1] {*}$path]
    set lengths {}
    foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
        lappend lengths [expr {abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
    }
    set total [tcl::mathop::+ 0.0 {*}$lengths]
    set steps [expr {int(ceil($total / $step_length - 1e-6))}]
    set nodes {}
    set net [lindex $node 2]
    for {set step 1} {$step <= $steps} {incr step} {
        set distance [expr {$total * $step / $steps}]
        foreach from [lrange $points 0 end-1] to [lrange $points 1 end] length $lengths {
            if {$distance <= $length + 1e-6 || $to eq [lindex $points end]} break
            set distance [expr {$distance - $length}]
        }
        set share [expr {$length > 0 ? min(1.0, $distance / $length) : 1.0}]
        set x [expr {[lindex $from 0] + ([lindex $to 0] - [lindex $from 0]) * $share}]
        set y [expr {[lindex $from 1] + ([lindex $to 1] - [lindex $from 1]) * $share}]
        set net [add_buffer $trunk_master $role $x $y $net]
        lappend nodes [list $x $y $net]
    }
    return $nodes
}

# a horizontal run from a node that puts a repeater exactly on each of the stops, in order
proc run {node stops role} {
    set nodes {}
    foreach x $stops {
        set step [chain $node [list [list $x [lindex $node 1]]] $role]
        set nodes [concat $nodes $step]
        if {[llength $step]} {
            set node [lindex $step end]
        }
    }
    return $nodes
}

# both runs of a trunk from its start, each stop nearest first
proc trunk {node xs role} {
    set start [lindex $node 0]
    set west [lsort -real -decreasing [lmap x $xs {expr {$x < $start - 1e-6 ? $x : [continue]}}]]
    set east [lsort -real -increasing [lmap x $xs {expr {$x > $start + 1e-6 ? $x : [continue]}}]]
    concat [list $node] [run $node $west $role] [run $node $east $role]
}

proc nearest {nodes x y} {
    set best {}
    foreach node $nodes {
        set distance [expr {abs([lindex $node 0] - $x) + abs([lindex $node 1] - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $node
            set best_distance $distance
        }
    }
    return $best
}

# groups of points split at the median of their longer side until each is small enough
proc bisect {items count span} {
    set xs [lmap item $items {lindex $item 0}]
    set ys [lmap item $items {lindex $item 1}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $items] <= $count && max($width, $height) <= $span} {
        return [list $items]
    }
    set sorted [lsort -real -index [expr {$width >= $height ? 0 : 1}] $items]
    set half [expr {[llength $sorted] / 2}]
    concat [bisect [lrange $sorted 0 $half-1] $count $span] [bisect [lrange $sorted $half end] $count $span]
}

proc centre {items} {
    set xs [lmap item $items {lindex $item 0}]
    set ys [lmap item $items {lindex $item 1}]
    list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
}

# taps from a net to its cluster buffers, at most the fanout bound on each net; more clusters than that
# are split in four groups, each behind a tap at its centre
proc taps {net loads} {
    global tap_master leaf_master fanout
    if {[llength $loads] > $fanout} {
        set size [expr {int(ceil([llength $loads] / 4.0))}]
        foreach group [bisect $loads $size 1e9] {
            lassign [centre $group] x y
            taps [add_buffer $tap_master tap $x $y $net] $group
        }
        return
    }
    foreach load $loads {
        lassign $load x y cluster
        set leaf [add_buffer $leaf_master leaf $x $y $net]
        foreach sink $cluster {
            [lindex $sink 2] connect $leaf
        }
    }
}

# root
# the multiplexer drives only the root buffer and, for the loads that use the reset as data, a buffer and
# an inverter that the repair may size
set depth [dict create $root_net 0]
set root [list $root_x $root_y [add_buffer $trunk_master root $root_x $root_y $root_net]]
foreach polarity {0 1} master {sky130_fd_sc_hd__buf_2 sky130_fd_sc_hd__inv_2} role {buffer inverter} \
    net_name {reset_logic reset_logic_inverted} {
    set loads [lmap sink $logic_sinks {expr {[lindex $sink 3] == $polarity ? $sink : [continue]}}]
    if {![llength $loads]} continue
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] reset_logic_$role]
    $inst setLocation [expr {round($root_x * $dbu)}] [expr {round($root_y * $dbu)}]
    $inst setPlacementStatus PLACED
    set net [odb::dbNet_create $block $net_name]
    $net setSigType SIGNAL
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ne "SIGNAL"} continue
        if {[$iterm isOutputSignal]} {
            $iterm connect $net
        } else {
            $iterm connect $root_net
        }
    }
    foreach sink $loads {
        [lindex $sink 2] connect $net
    }
}

# leaf clusters of the top's flops
set clusters [bisect $flop_sinks $::env(RESET_CLUSTER_SINKS) $::env(RESET_CLUSTER_SPAN)]
# a cluster beside a macro, in a strip or a channel, joins the nearest node of any band
set band_of {south {} gap {} crossbar {} north {} any {}}
foreach cluster $clusters {
    lassign [centre $cluster] x y
    if {$y < $macro_bottom} {
        set band south
    } elseif {$y >= $below_top && $y <= $lane_bottom} {
        set band gap
    } elseif {$y >= $lane_top && $y <= $above_bottom} {
        set band crossbar
    } elseif {$y > $macro_top} {
        set band north
    } else {
        set band any
    }
    dict lappend band_of $band [list $x $y $cluster]
}
proc band_span {items} {
    set xs [lmap item $items {lindex $item 0}]
    if {![llength $xs]} {
        return {}
    }
    list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs]
}

# spine
# the root drives the riser, which climbs the channel to the crossbar trunk, and the south trunk; a
# second riser crosses the line banks' gap from the crossbar trunk to the north trunk
set riser_nodes [chain $root [list [list $riser_x $root_y] [list $riser_x $crossbar_y]] riser]
set crossbar_nodes [trunk [lindex $riser_nodes end] [concat $branch_x [band_span [dict get $band_of crossbar]]] trunk]
set south_nodes {}
if {[llength [dict get $band_of south]]} {
    set south_start [lindex [chain $root [list [list $root_x $south_y]] south] end]
    set south_nodes [trunk $south_start [band_span [dict get $band_of south]] south]
}
# the gap trunk starts behind a buffer on the riser at the band's height
set gap_nodes {}
if {[llength [dict get $band_of gap]]} {
    set node [nearest $riser_nodes $riser_x $gap_y]
    set gap_start [list $riser_x $gap_y [add_buffer $trunk_master gap $riser_x $gap_y [lindex $node 2]]]
    set gap_nodes [trunk $gap_start [band_span [dict get $band_of gap]] gap]
}

# the north riser starts behind a buffer of its own at the riser's top, which already drives both runs of
# the trunk
set north_nodes {}
if {[llength [dict get $band_of north]]} {
    lassign [lindex $riser_nodes end] x y net
    set north_foot [list $x $y [add_buffer $trunk_master riser $x $y $net]]
    set north_start [lindex [chain $north_foot [list [list $riser_x $north_y]] riser] end]
    set north_nodes [trunk $north_start [band_span [dict get $band_of north]] north]
}

# one branch to each lane pin
# it leaves the trunk over the channel west of the lane, runs down the channel and ends under the pin; the
# lane whose channel holds the riser takes its branch from the riser node nearest the pin
set arrival_pins {}
foreach lane $lanes x $branch_x index {0 1 2 3} {
    lassign $lane lane_x0 lane_x1 pin_x pin_y iterm
    set below [expr {$pin_y - 8.0}]
    set aligned [lmap node [concat $crossbar_nodes $riser_nodes] {
        expr {abs([lindex $node 0] - $x) < 1e-3 ? $node : [continue]}
    }]
    set node [nearest $aligned $x $below]
    set last [lindex [chain $node [list [list $x $below] [list $pin_x $below]] lane$index \
        $::env(RESET_BRANCH_SPACING)] end]
    if {$last eq ""} {
        set last $node
    }
    $iterm connect [lindex $last 2]
    lappend arrival_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

# leaves
# each cluster joins the nearest node of its band's spine, through one tap beside each node, so that the
# spine carries one short and light load a node and the lanes' path stays fast
set spine [dict create south $south_nodes gap $gap_nodes crossbar [concat $crossbar_nodes $riser_nodes] \
    north $north_nodes]
dict set spine any [concat {*}[dict values $spine]]
set node_loads {}
dict for {band items} $band_of {
    foreach item $items {
        lassign $item x y cluster
        set node [nearest [dict get $spine $band] $x $y]
        dict lappend node_loads [lindex $node 2] [list $x $y $cluster]
    }
}
set node_points {}
foreach nodes [dict values $spine] {
    foreach item $nodes {
        dict set node_points [lindex $item 2] [lrange $item 0 1]
    }
}
dict for {net loads} $node_loads {
    lassign [dict get $node_points $net] x y
    taps [add_buffer $tap_master tap $x $y $net] $loads
}

# kept out of repair
# odb refuses a connection to a dont_touch cell or net, so they are marked once the tree is complete
$root_net setDoNotTouch 1
foreach inst [lsort -unique $held_sinks] {
    $inst setDoNotTouch 1
}
foreach item $buffers {
    set inst [lindex $item 0]
    $inst setDoNotTouch 1
    [[output_iterm $inst] getNet] setDoNotTouch 1
}

# legal sites
# the tree's cells are then held in place, so that later legalization moves other cells around them
global_connect
detailed_placement
check_placement -verbose
foreach item $buffers {
    [lindex $item 0] setPlacementStatus FIRM
}

# report
# the arrival is the timer's with ideal clocks on placement parasitics, so it stands for the assembled
# design's arrival counted from the lanes' mean clock, to which the top's flops are balanced
estimate_parasitics -placement
set report [open $reports/7_reset_tree.txt w]
set levels 0
set kinds {}
foreach item $buffers {
    lassign $item inst role level
    set levels [expr {max($levels, $level)}]
    dict incr kinds [[$inst getMaster] getName]
}
puts $report [format "root %s %s" [$multiplexer getName] [$root_net getName]]
puts $report [format "sinks lanes %d flops %d logic %d" [llength $lane_sinks] [llength $flop_sinks] [llength $logic_sinks]]
puts $report [format "removed %d" [llength $removed]]
puts $report [format "buffers %d" [llength $buffers]]
dict for {kind count} $kinds {
    puts $report [format "buffers %s %d" $kind $count]
}
puts $report [format "levels %d" $levels]
puts $report [format "clusters %d" [llength $clusters]]
set failures 0
foreach pin $arrival_pins {
    foreach corner {slow fast} {
        with_output_to_variable text {report_arrival -scene $corner -digits 4 [get_pins $pin]}
        set late {}
        foreach {match rise fall} [regexp -all -inline {r \S+:(\S+) f \S+:(\S+)} $text] {
            foreach value [list $rise $fall] {
                if {[string is double -strict $value]} {
                    lappend late $value
                }
            }
        }
        if {![llength $late]} {
            utl::warn FLW 96 "no arrival at $pin at the $corner corner"
            incr failures
            continue
        }
        set arrival [tcl::mathfunc::max {*}$late]
        puts $report [format "arrival %s %s %.3f" $corner $pin $arrival]
        if {$corner eq "slow" && $arrival > $::env(RESET_MAX_ARRIVAL)} {
            utl::warn FLW 97 [format "reset reaches %s at %.3f ns, over %.2f ns" $pin $arrival $::env(RESET_MAX_ARRIVAL)]
            incr failures
        }
    }
}
set worst_slew 0.0
set worst_pin none
foreach item $buffers {
    set net [[output_iterm [lindex $item 0]] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        set slew [get_property [get_pins $pin] slew_max]
        if {$slew > $worst_slew} {
            set worst_slew $slew
            set worst_pin $pin
        }
    }
}
puts $report [format "slew_max %.3f %s" $worst_slew $worst_pin]
puts $report ""
foreach item $buffers {
    lassign $item inst role level
    lassign [$inst getLocation] x y
    set net [[output_iterm $inst] getNet]
    puts $report [format "%-24s %-26s %-8s level %2d at %8.2f %8.2f fanout %d" [$inst getName] \
        [[$inst getMaster] getName] $role $level [micron $x] [micron $y] [expr {[llength [$net getITerms]] - 1}]]
}
close $report
if {$failures} {
    utl::error FLW 98 "reset tree missed its arrival target, see $reports/7_reset_tree.txt"
}

source flow/save.tcl
