source flow/checks/read_layout.tcl

# revision field of the final layout
# each bit's tie cell is fixed with a free site on either side, both its outputs end on landing vias in its
# slot, the net that the read logic takes joins the tie cell only through a met3 jumper in the slot, and to
# the output that the netlist names; no other net has a shape on met3 or via2 in the slot
set tech [ord::get_db_tech]
set jumper_layers {met3 via2}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

proc touches {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    expr {$ax0 <= $bx1 && $bx0 <= $ax1 && $ay0 <= $by1 && $by0 <= $ay1}
}

proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

proc box_of {box} {
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# shapes of a net's wiring, each as {layer number, box}, read from its paths
# a patch is taken as its anchor point, which the via or wire that it widens covers too, and a wire of a
# non-default rule at the layer's own width
proc wire_shapes {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return {}
    }
    set shapes {}
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set layer ""
    set last ""
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        switch $op \
            $odb::dbWireDecoder_PATH - $odb::dbWireDecoder_JUNCTION - $odb::dbWireDecoder_SHORT {
                set layer [$decoder getLayer]
                set last ""
            } \
            $odb::dbWireDecoder_POINT - $odb::dbWireDecoder_POINT_EXT {
                set point [lrange [$decoder getPoint] 0 1]
                if {$last ne "" && $point ne $last} {
                    set half [expr {[$layer getWidth] / 2}]
                    lassign $last x0 y0
                    lassign $point x1 y1
                    lappend shapes [list [$layer getNumber] [list [expr {min($x0, $x1) - $half}] \
                        [expr {min($y0, $y1) - $half}] [expr {max($x0, $x1) + $half}] [expr {max($y0, $y1) + $half}]]]
                }
                set last $point
            } \
            $odb::dbWireDecoder_TECH_VIA {
                lassign $last x y
                foreach box [[$decoder getTechVia] getBoxes] {
                    lappend shapes [list [[$box getTechLayer] getNumber] [list [expr {$x + [$box xMin]}] \
                        [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]]
                }
                set layer [$decoder getLayer]
            } \
            $odb::dbWireDecoder_RULE {
            } \
            $odb::dbWireDecoder_RECT {
                lappend shapes [list [$layer getNumber] [concat $last $last]]
            } \
            default {
                error "revision check: net [$net getName] has wiring that this check does not read"
            }
    }
    return $shapes
}

# pins of an instance terminal, as shapes on their layers
proc pin_shapes {iterm} {
    set shapes {}
    foreach geometry [$iterm getGeometries] {
        lassign $geometry layer rect
        lappend shapes [list [$layer getNumber] [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]]
    }
    return $shapes
}

# shapes reached from the first shapes, joined on a layer when they touch and across a cut when they overlap
proc reached {shapes first} {
    set all [concat $first $shapes]
    set seen [lrepeat [llength $all] 0]
    set queue {}
    for {set index 0} {$index < [llength $first]} {incr index} {
        lset seen $index 1
        lappend queue $index
    }
    while {[llength $queue]} {
        set queue [lassign $queue index]
        lassign [lindex $all $index] layer box
        for {set other 0} {$other < [llength $all]} {incr other} {
            if {[lindex $seen $other]} continue
            lassign [lindex $all $other] other_layer other_box
            if {($other_layer == $layer && [touches $box $other_box])
                || (abs($other_layer - $layer) == 1 && [overlaps $box $other_box])} {
                lset seen $other 1
                lappend queue $other
            }
        }
    }
    set found {}
    for {set index 0} {$index < [llength $all]} {incr index} {
        if {[lindex $seen $index]} {
            lappend found [lindex $all $index]
        }
    }
    return $found
}

proc contains_all {found wanted} {
    foreach shape $wanted {
        if {$shape ni $found} {
            return 0
        }
    }
    return 1
}

proc cuts_in {shapes layer box} {
    set count 0
    foreach shape $shapes {
        if {[lindex $shape 0] == [$layer getNumber] && [overlaps [lindex $shape 1] $box]} {
            incr count
        }
    }
    return $count
}

# tie cells
set ties {}
foreach inst [$block getInsts] {
    if {[regexp {u_revision\.g_bit\\?\[(\d+)\\?\]\.u_tie$} [$inst getName] -> bit]} {
        dict set ties $bit $inst
    }
}
verdict "cells" [expr {[lsort -integer [dict keys $ties]] eq {0 1 2 3 4 5 6 7}}] \
    "tie cells of bits [lsort -integer [dict keys $ties]]"

set met3 [$tech findLayer met3]
set via2 [$tech findLayer via2]
set slots {}
set revision_nets {}
dict for {bit tie} $ties {
    set box [$tie getBBox]
    set slot [list [expr {[$box xMin] - $site_width}] [$box yMin] [expr {[$box xMax] + $site_width}] [$box yMax]]
    dict set slots $bit $slot

    # placement
    set neighbours {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {$inst ne $tie && [$master getType] ne "CORE_SPACER" && [overlaps [box_of [$inst getBBox]] $slot]} {
            lappend neighbours [$inst getName]
        }
    }
    verdict "placement $bit" [expr {[$tie getPlacementStatus] eq "FIRM" && ![llength $neighbours]}] \
        "[$tie getName] [$tie getPlacementStatus], cells in its free sites: [expr {[llength $neighbours] ? $neighbours : "none"}]"

    # outputs and the read net
    set read {}
    foreach pin {HI LO} {
        set iterm [$tie findITerm $pin]
        set net [$iterm getNet]
        dict set nets $pin $net
        if {$net ne "NULL"} {
            dict lappend revision_nets $bit $net
            if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
                lappend read $pin
            }
        }
    }
    if {[llength $read] != 1} {
        verdict "bit $bit" 0 "the read logic takes outputs '$read'"
        continue
    }
    set other [expr {$read eq "HI" ? "LO" : "HI"}]
    set read_net [dict get $nets $read]
    set other_net [dict get $nets $other]
    set read_shapes [wire_shapes $read_net]
    set other_shapes [wire_shapes $other_net]
    set loads {}
    foreach iterm [$read_net getITerms] {
        if {[$iterm getInst] ne $tie} {
            lappend loads {*}[pin_shapes $iterm]
        }
    }
    set source [pin_shapes [$tie findITerm $read]]

    # landing vias of both outputs
    set landed {}
    foreach pin [list $read $other] shapes [list $read_shapes $other_shapes] {
        set own [reached $shapes [pin_shapes [$tie findITerm $pin]]]
        lappend landed [cuts_in $own $via2 $slot]
    }

    # the joint: every load is reached from the named output, and not once the slot's met3 is taken away
    set joined [contains_all [reached [concat $read_shapes $loads] $source] $loads]
    set cut {}
    foreach shape $read_shapes {
        if {!([lindex $shape 0] == [$met3 getNumber] && [overlaps [lindex $shape 1] $slot])} {
            lappend cut $shape
        }
    }
    set through [expr {![contains_all [reached [concat $cut $loads] $source] $loads]}]
    set apart 1
    foreach shape $read_shapes {
        foreach other_shape $other_shapes {
            lassign $shape layer box
            lassign $other_shape other_layer other_box
            if {($layer == $other_layer && [touches $box $other_box])
                || (abs($layer - $other_layer) == 1 && [overlaps $box $other_box])} {
                set apart 0
            }
        }
    }
    verdict "bit $bit" [expr {$joined && $through && $apart && [lindex $landed 0] && [lindex $landed 1]}] \
        [format "read from %s (%s); loads joined %s, through the met3 jumper %s, apart from %s %s; landing vias %s" \
            $read [$read_net getName] [expr {$joined ? "yes" : "no"}] [expr {$through ? "yes" : "no"}] \
            $other [expr {$apart ? "yes" : "no"}] [join $landed " and "]]
}

# blockages and other nets in the slots
set blocked {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] in $jumper_layers} {
        lappend blocked [list [[$box getTechLayer] getName] [box_of $box]]
    }
}
set strangers {}
dict for {bit slot} $slots {
    dict set strangers $bit {}
}
set numbers [lmap name $jumper_layers { [$tech findLayer $name] getNumber }]
foreach net [$block getNets] {
    set shapes {}
    if {[$net isSpecial]} {
        foreach wire [$net getSWires] {
            foreach box [$wire getWires] {
                if {[$box isVia]} {
                    lassign [$box getViaXY] x y
                    set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
                    foreach part [$via getBoxes] {
                        lappend shapes [list [[$part getTechLayer] getNumber] [list [expr {$x + [$part xMin]}] \
                            [expr {$y + [$part yMin]}] [expr {$x + [$part xMax]}] [expr {$y + [$part yMax]}]]]
                    }
                } else {
                    lappend shapes [list [[$box getTechLayer] getNumber] [box_of $box]]
                }
            }
        }
    } else {
        set shapes [wire_shapes $net]
    }
    dict for {bit slot} $slots {
        if {[dict exists $revision_nets $bit] && $net in [dict get $revision_nets $bit]} continue
        foreach shape $shapes {
            if {[lindex $shape 0] in $numbers && [overlaps [lindex $shape 1] $slot]} {
                dict lappend strangers $bit [$net getName]
                break
            }
        }
    }
}
foreach fill [$block getFills] {
    dict for {bit slot} $slots {
        if {[[$fill getTechLayer] getName] in $jumper_layers} {
            dict lappend strangers $bit "metal fill"
        }
    }
}
dict for {bit slot} $slots {
    set layers {}
    foreach entry $blocked {
        lassign $entry layer box
        if {[overlaps $box $slot] && $layer ni $layers} {
            lappend layers $layer
        }
    }
    set others [lsort -unique [dict get $strangers $bit]]
    verdict "blockage $bit" [expr {[lsort $layers] eq [lsort $jumper_layers] && ![llength $others]}] \
        "blockage on [expr {[llength $layers] ? [join [lsort $layers] " and "] : "no layer"}], other nets on them: [expr {[llength $others] ? [join $others ", "] : "none"}]"
}

finish
