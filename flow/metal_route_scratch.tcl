read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
read_def $::env(METAL_ROUTE_DEF)
source flow/report_stage.tcl
set block [ord::get_db_block]
set folder $::env(METAL_ROUTE_FOLDER)
lassign $::env(METAL_ROUTE_LAYERS) bottom_layer top_layer

set routed {}
set extended {}
set stream [open $::env(METAL_ROUTE_NETS)]
foreach line [split [read $stream] \n] {
    set words [regexp -all -inline {\S+} $line]
    if {[lindex $words 1] eq "extend"} {
        dict set extended [lindex $words 0] [lrange $words 2 end]
        lappend routed [lindex $words 0]
    } else {
        lappend routed {*}$words
    }
}
close $stream
set routed [lsort -unique $routed]

# held nets
# every other net becomes special, with its wires and vias as fixed special wiring, because the router moves
# regular wires out of its way whatever their status
set listed {}
foreach name $routed {
    dict set listed $name 1
}
proc overlaps {layer x0 y0 x1 y1 rects} {
    if {![dict exists $rects $layer]} {
        return 0
    }
    foreach rect [dict get $rects $layer] {
        lassign $rect u0 v0 u1 v1
        if {$u0 < $x1 && $u1 > $x0 && $v0 < $y1 && $v1 > $y0} {
            return 1
        }
    }
    return 0
}

# a via that lands on a let-go pin is held as its metal boxes off the pin, since the router takes a pin without
# a net for another net's shape, and a cut without its lower enclosure for a fault
proc hold_wiring {net {released {}}} {
    set wire [$net getWire]
    if {$wire eq "NULL"} return
    set shape [odb::dbShape]
    set shapes [odb::dbWireShapeItr]
    set special [odb::dbSWire_create $net FIXED]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            lassign [$shape getViaXY] x y
            set boxes [lmap box [$via getBoxes] {
                list [$box getTechLayer] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                    [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]
            }]
            set kept [lmap box $boxes {expr {[overlaps {*}$box $released] ? [continue] : $box}}]
            if {[llength $kept] != [llength $boxes]} {
                set kept [lmap box $kept {expr {[[lindex $box 0] getType] eq "ROUTING" ? $box : [continue]}}]
            }
            if {[llength $kept] == [llength $boxes]} {
                odb::dbSBox_create $special $via $x $y NONE
            } else {
                foreach box $kept {
                    odb::dbSBox_create $special {*}$box NONE
                }
            }
        } elseif {[overlaps [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] $released]} {
            continue
        } else {
            odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
    }
    odb::dbWire_destroy $wire
}
set held {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $listed [$net getName]]} continue
    $net setSpecial
    lappend held $net
    hold_wiring $net
}
utl::info FLW 70 "Held [llength $held] nets as special wiring, routing [llength $routed]."

# tap on an extended net's wiring
# the end of a segment or the landing of a via on the routing layers nearest to (x, y), as a layer and a box
# centred on that point, so that the branch ends where the old wiring has a point of its own
proc tap_box {wire x y lowest highest} {
    set shape [odb::dbShape]
    set shapes [odb::dbWireShapeItr]
    set candidates {}
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            lassign [$shape getViaXY] via_x via_y
            foreach box [$via getBoxes] {
                lappend candidates [list [$box getTechLayer] $via_x $via_y [expr {$via_x + [$box xMin]}] \
                    [expr {$via_y + [$box yMin]}] [expr {$via_x + [$box xMax]}] [expr {$via_y + [$box yMax]}]]
            }
        } else {
            set layer [$shape getTechLayer]
            lassign [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] x0 y0 x1 y1
            set half [expr {min($x1 - $x0, $y1 - $y0) / 2}]
            if {$x1 - $x0 >= $y1 - $y0} {
                set ends [list [expr {$x0 + $half}] [expr {$y0 + $half}] [expr {$x1 - $half}] [expr {$y0 + $half}]]
            } else {
                set ends [list [expr {$x0 + $half}] [expr {$y0 + $half}] [expr {$x0 + $half}] [expr {$y1 - $half}]]
            }
            foreach {end_x end_y} $ends {
                lappend candidates [list $layer $end_x $end_y [expr {$end_x - $half}] [expr {$end_y - $half}] \
                    [expr {$end_x + $half}] [expr {$end_y + $half}]]
            }
        }
    }
    set best {}
    foreach candidate $candidates {
        lassign $candidate layer point_x point_y
        if {[$layer getType] ne "ROUTING"} continue
        set level [$layer getRoutingLevel]
        if {$level < $lowest || $level > $highest} continue
        set distance [expr {abs($point_x - $x) + abs($point_y - $y)}]
        if {![llength $best] || $distance < [lindex $best 0]} {
            set best [list $distance $layer {*}[lrange $candidate 3 end]]
        }
    }
    return [lrange $best 1 end]
}

# extended nets
# the router sees only the new pins and a block pin on the old wiring nearest to them, and the old wiring stays
# as the net's own fixed special wiring, so the branch may land on it without a short to another net. The old
# pins are let go for the route, because the router would otherwise route the whole net again.
set tech [[ord::get_db] getTech]
set lowest [[$tech findLayer $bottom_layer] getRoutingLevel]
set highest [[$tech findLayer $top_layer] getRoutingLevel]
set released {}
set taps {}
dict for {name pins} $extended {
    set net [$block findNet $name]
    set new {}
    set sum_x 0
    set sum_y 0
    foreach pin $pins {
        set slash [string last / $pin]
        set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
        set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
        dict set new $iterm 1
        set box [$iterm getBBox]
        set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2}]
        set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2}]
    }
    lassign [tap_box [$net getWire] [expr {$sum_x / [llength $pins]}] [expr {$sum_y / [llength $pins]}] \
        $lowest $highest] layer x0 y0 x1 y1
    $net setDoNotTouch 0
    set rects {}
    foreach iterm [$net getITerms] {
        if {[dict exists $new $iterm]} continue
        foreach geometry [$iterm getGeometries] {
            lassign $geometry pin_layer rect
            dict lappend rects $pin_layer [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
        }
        [$iterm getInst] setDoNotTouch 0
        dict lappend released $name $iterm
        $iterm disconnect
    }
    hold_wiring $net $rects
    set tap [odb::dbBTerm_create $net metal_route_tap_[dict size $taps]]
    $tap setSigType SIGNAL
    $tap setIoType INPUT
    set tap_pin [odb::dbBPin_create $tap]
    $tap_pin setPlacementStatus FIRM
    odb::dbBox_create $tap_pin $layer $x0 $y0 $x1 $y1
    dict set taps $name $tap
    utl::info FLW 70 "Extending $name from its [$layer getName] wiring at\
        ([expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]) to [llength $pins] new pins."
}

# route on the allowed layers alone
# antennas are cured by the router's own layer changes and bridges, never by diodes
set_routing_layers -signal $bottom_layer-$top_layer
foreach {layer adjustment} $::env(ROUTE_LAYER_ADJUSTMENTS) {
    set level [[$tech findLayer $layer] getRoutingLevel]
    if {$level >= $lowest && $level <= $highest} {
        set_global_routing_layer_adjustment $layer $adjustment
    }
}
global_route -congestion_iterations $::env(ROUTE_CONGESTION_ITERATIONS) \
    -congestion_report_file $folder/congestion.rpt

# contacts to pins on the layer under the lowest one stay inside the pins, so that the pins' layer is unchanged
set pin_layer [$tech findRoutingLayer [expr {$lowest - 1}]]
set pin_access {}
if {$pin_layer ne "NULL"} {
    set pin_access [list -via_in_pin_bottom_layer [$pin_layer getName] -via_in_pin_top_layer [$pin_layer getName]]
}
detailed_route -output_drc $folder/drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    {*}$pin_access -droute_end_iter $::env(ROUTE_DETAIL_ITERATIONS) -bridge_antennas -no_timing -verbose 1

# results for the stage's own session
set results [open $folder/results.txt w]
puts $results "router_violations [drc_count $folder/drc.rpt]"
foreach name $routed {
    set violations [check_antennas -net $name -report_file $folder/antenna.[string map {/ _} $name].txt]
    puts $results [list antenna $name $violations]
}
close $results

# wiring of the routed nets, as the encoder steps that draw it again
# an extended net's steps draw its branch, which the stage adds to the old wiring
set steps [open $folder/wires.tcl w]
set decoder [odb::dbWireDecoder]
foreach name $routed {
    set kind [expr {[dict exists $extended $name] ? "branch" : "wire"}]
    set wire [[$block findNet $name] getWire]
    if {$wire eq "NULL"} {
        puts $steps [list $kind $name {}]
        continue
    }
    set path {}
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        switch $opcode \
            $odb::dbWireDecoder_PATH {
                lappend path [list path [[$decoder getLayer] getName] [$decoder getWireType]]
            } $odb::dbWireDecoder_JUNCTION {
                lappend path [list junction [$decoder getJunctionValue] [$decoder getWireType]]
            } $odb::dbWireDecoder_SHORT {
                lappend path [list short [$decoder getJunctionValue] [[$decoder getLayer] getName] [$decoder getWireType]]
            } $odb::dbWireDecoder_VWIRE {
                lappend path [list virtual [$decoder getJunctionValue] [[$decoder getLayer] getName] [$decoder getWireType]]
            } $odb::dbWireDecoder_POINT {
                lappend path [list point [$decoder getJunctionId] {*}[$decoder getPoint]]
            } $odb::dbWireDecoder_POINT_EXT {
                lappend path [list point [$decoder getJunctionId] {*}[$decoder getPoint_ext]]
            } $odb::dbWireDecoder_TECH_VIA {
                lappend path [list tech_via [$decoder getJunctionId] [[$decoder getTechVia] getName]]
            } $odb::dbWireDecoder_VIA {
                lappend path [list via [$decoder getJunctionId] [[$decoder getVia] getName]]
            } $odb::dbWireDecoder_RECT {
                lappend path [list rect {*}[$decoder getRect]]
            } $odb::dbWireDecoder_ITERM {
                set iterm [$decoder getITerm]
                lappend path [list iterm [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
            } $odb::dbWireDecoder_BTERM {
                if {[string match metal_route_tap_* [[$decoder getBTerm] getName]]} continue
                lappend path [list bterm [[$decoder getBTerm] getName]]
            } default {
                utl::error FLW 71 "metal route: the wiring of $name holds a step ($opcode) that is not copied."
            }
    }
    puts $steps [list $kind $name $path]
}
close $steps

# the routed nets' own DEF entries, for the stage to compare with its splice
# the held nets return to regular nets without wiring first, since DEF has no path for some of their patches,
# and an extended net gets its pins back and keeps only its branch
foreach net $held {
    $net destroySWires
    $net clearSpecial
}
dict for {name tap} $taps {
    set net [$block findNet $name]
    odb::dbBTerm_destroy $tap
    $net destroySWires
    foreach iterm [dict get $released $name] {
        $iterm connect $net
    }
}
write_def $folder/routed.def
