# landing geometry of the revision field
# each output of a bit's tie cell runs up to a landing pad in the free site on its own side of the cell, and the
# bit's net ends in a landing via over the cell's centre; all three reach met3 through via2 whatever the bit's
# value, since a via counts on both its metal layers, and a met3 jumper joins the net's via to the pad of the
# output that the netlist names, so a change of the bit redraws met3 alone
set revision_layers {met3 via2}

proc revision_ties {block} {
    set ties {}
    foreach inst [$block getInsts] {
        if {[regexp {u_revision\.g_bit\\?\[(\d+)\\?\]\.u_tie$} [$inst getName] -> bit]} {
            dict set ties $bit $inst
        }
    }
    if {[lsort -integer [dict keys $ties]] ne {0 1 2 3 4 5 6 7}} {
        utl::error FLW 80 "revision: expected the tie cells of bits 0 to 7, found bits [lsort -integer [dict keys $ties]]"
    }
    return $ties
}

# the output whose net the read logic takes, and the other one
proc revision_outputs {tie} {
    set read {}
    foreach pin {HI LO} {
        set net [[$tie findITerm $pin] getNet]
        if {$net eq "NULL"} {
            utl::error FLW 81 "revision: [$tie getName]/$pin has no net"
        }
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            lappend read $pin
        }
    }
    if {[llength $read] != 1} {
        utl::error FLW 82 "revision: [$tie getName] must drive the read logic from one output, not from '$read'"
    }
    list $read [expr {$read eq "HI" ? "LO" : "HI"}]
}

proc revision_via {name} {
    set via [[ord::get_db_tech] findVia $name]
    if {$via eq "NULL"} {
        utl::error FLW 83 "revision: the technology has no via $name"
    }
    return $via
}

proc revision_layer {name} {
    [ord::get_db_tech] findLayer $name
}

# points of a tie cell in database units: contact and pad of each output, and the net's landing via
# the points lie on the row's centre line, which is the same in both orientations of a row
proc revision_points {tie} {
    set box [$tie getBBox]
    set site [[[$tie getMaster] getSite] getWidth]
    if {[$box getDX] != 3 * $site} {
        utl::error FLW 84 "revision: [$tie getName] is not three sites wide"
    }
    set middle [expr {([$box yMin] + [$box yMax]) / 2}]
    set centre [expr {([$box xMin] + [$box xMax]) / 2}]
    set points [dict create landing [list $centre $middle]]
    set mcon [expr {[[revision_layer mcon] getWidth] / 2}]
    foreach pin {HI LO} {
        set pin_box [[$tie findITerm $pin] getBBox]
        set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
        if {$x - $mcon < [$pin_box xMin] || $x + $mcon > [$pin_box xMax]
            || $middle - $mcon < [$pin_box yMin] || $middle + $mcon > [$pin_box yMax]} {
            utl::error FLW 85 "revision: the contact of [$tie getName]/$pin does not fit on the pin"
        }
        dict set points contact_$pin [list $x $middle]
        set pad_x [expr {$x < $centre ? [$box xMin] - $site / 2 : [$box xMax] + $site / 2}]
        dict set points pad_$pin [list $pad_x $middle]
    }
    if {[lindex [dict get $points pad_HI] 0] == [lindex [dict get $points pad_LO] 0]} {
        utl::error FLW 86 "revision: both outputs of [$tie getName] lie on one side"
    }
    return $points
}

# half the length of the met3 patch on a pad, which brings the pad past the layer's minimum area
proc revision_patch {} {
    set met3 [revision_layer met3]
    set length [expr {double([$met3 getArea]) / [$met3 getWidth] - [$met3 getWidth]}]
    expr {int(ceil($length / 20.0)) * 10 + 50}
}

# wiring of one output: contact, met1 to its pad, vias up to met3, and the pad's patch
proc revision_stub {encoder tie pin} {
    lassign [dict get [revision_points $tie] contact_$pin] x y
    lassign [dict get [revision_points $tie] pad_$pin] pad_x pad_y
    $encoder newPath [revision_layer li1] ROUTED
    $encoder addPoint $x $y
    $encoder addTechVia [revision_via L1M1_PR]
    $encoder addPoint $pad_x $pad_y
    $encoder addTechVia [revision_via M1M2_PR]
    $encoder addTechVia [revision_via M2M3_PR]
    set half [revision_patch]
    $encoder newPath [revision_layer met3] ROUTED
    $encoder addPoint $pad_x [expr {$pad_y - $half}]
    $encoder addPoint $pad_x [expr {$pad_y + $half}]
}

# the net's landing via and the jumper to the pad of an output
proc revision_jumper {encoder tie pin} {
    lassign [dict get [revision_points $tie] landing] x y
    lassign [dict get [revision_points $tie] pad_$pin] pad_x pad_y
    $encoder newPath [revision_layer met2] ROUTED
    $encoder addPoint $x $y
    $encoder addTechVia [revision_via M2M3_PR]
    $encoder addPoint $pad_x $pad_y
}

# boxes of a via's shapes on a layer, placed at a point
proc revision_via_box {name layer x y} {
    foreach box [[revision_via $name] getBoxes] {
        if {[[$box getTechLayer] getName] eq $layer} {
            return [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
        }
    }
    utl::error FLW 87 "revision: via $name has no shape on $layer"
}

proc revision_union {boxes} {
    lassign [lindex $boxes 0] x0 y0 x1 y1
    foreach box $boxes {
        lassign $box a b c d
        set x0 [expr {min($x0, $a)}]
        set y0 [expr {min($y0, $b)}]
        set x1 [expr {max($x1, $c)}]
        set y1 [expr {max($y1, $d)}]
    }
    list $x0 $y0 $x1 $y1
}

# the metal of an output's wiring below the jumper's layers, as boxes by layer, which the router keeps clear
# of before the wiring is drawn
proc revision_stub_boxes {tie pin} {
    lassign [dict get [revision_points $tie] contact_$pin] x y
    lassign [dict get [revision_points $tie] pad_$pin] pad_x pad_y
    set half_width [expr {[[revision_layer met1] getWidth] / 2}]
    set met1 [revision_union [list \
        [revision_via_box L1M1_PR met1 $x $y] \
        [revision_via_box M1M2_PR met1 $pad_x $pad_y] \
        [list [expr {min($x, $pad_x) - $half_width}] [expr {$y - $half_width}] \
            [expr {max($x, $pad_x) + $half_width}] [expr {$y + $half_width}]]]]
    set met2 [revision_union [list [revision_via_box M1M2_PR met2 $pad_x $pad_y] \
        [revision_via_box M2M3_PR met2 $pad_x $pad_y]]]
    dict create met1 $met1 met2 $met2
}

# the blockage on the jumper's layers, from the placement stage
proc revision_blockages {block} {
    set found {}
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[[$box getTechLayer] getName] in $::revision_layers} {
            lappend found $obstruction
        }
    }
    return $found
}

# the slot of a tie cell: the cell and a free site on either side, the row's height
proc revision_slot {tie} {
    set box [$tie getBBox]
    set site [[[$tie getMaster] getSite] getWidth]
    list [expr {[$box xMin] - $site}] [$box yMin] [expr {[$box xMax] + $site}] [$box yMax]
}

# boxes of a slot that no blockage may cover, on each of the jumper's layers: the pads and the landing via,
# grown by the layer's spacing, which also holds the jumper to either pad
proc revision_holes {tie layer} {
    set points [revision_points $tie]
    set spacing [[revision_layer $layer] getSpacing]
    set width [[revision_layer met3] getWidth]
    set half [expr {[revision_patch] + $width / 2}]
    set holes {}
    foreach name {pad_HI pad_LO landing} {
        lassign [dict get $points $name] x y
        if {$layer eq "via2"} {
            set shape [revision_via_box M2M3_PR via2 $x $y]
        } elseif {$name eq "landing"} {
            set shape [revision_via_box M2M3_PR met3 $x $y]
        } else {
            set shape [revision_union [list [revision_via_box M2M3_PR met3 $x $y] \
                [list [expr {$x - $width / 2}] [expr {$y - $half}] [expr {$x + $width / 2}] [expr {$y + $half}]]]]
        }
        lassign $shape x0 y0 x1 y1
        lappend holes [list [expr {$x0 - $spacing}] [expr {$y0 - $spacing}] [expr {$x1 + $spacing}] [expr {$y1 + $spacing}]]
    }
    return $holes
}

# a box less its holes, as rectangles cut along the holes' edges
proc revision_blocked {box holes} {
    lassign $box x0 y0 x1 y1
    set xs [list $x0 $x1]
    set ys [list $y0 $y1]
    foreach hole $holes {
        lassign $hole left bottom right top
        foreach x [list $left $right] {
            if {$x > $x0 && $x < $x1} {
                lappend xs $x
            }
        }
        foreach y [list $bottom $top] {
            if {$y > $y0 && $y < $y1} {
                lappend ys $y
            }
        }
    }
    set xs [lsort -integer -unique $xs]
    set ys [lsort -integer -unique $ys]
    set blocked {}
    foreach bottom [lrange $ys 0 end-1] top [lrange $ys 1 end] {
        set start ""
        foreach left [lrange $xs 0 end-1] right [lrange $xs 1 end] {
            set open 0
            foreach hole $holes {
                lassign $hole a b c d
                if {$left >= $a && $right <= $c && $bottom >= $b && $top <= $d} {
                    set open 1
                }
            }
            if {$open && $start ne ""} {
                lappend blocked [list $start $bottom $left $top]
                set start ""
            } elseif {!$open && $start eq ""} {
                set start $left
            }
        }
        if {$start ne ""} {
            lappend blocked [list $start $bottom [lindex $xs end] $top]
        }
    }
    # rectangles of one span in bands that touch are joined
    set joined {}
    foreach rectangle $blocked {
        lassign $rectangle left bottom right top
        set last ""
        for {set index 0} {$index < [llength $joined]} {incr index} {
            lassign [lindex $joined $index] a b c d
            if {$a == $left && $c == $right && $d == $bottom} {
                set last $index
            }
        }
        if {$last ne ""} {
            lset joined $last 3 $top
        } else {
            lappend joined $rectangle
        }
    }
    return $joined
}

# the blockage of a slot once its wiring is drawn
# a wire inside a blockage is a short to the router's checker, so the blockage leaves out the pads and the
# landing via, and no other net fits into what it leaves out
proc revision_blockage {block tie} {
    lassign [revision_slot $tie] x0 y0 x1 y1
    foreach obstruction [revision_blockages $block] {
        set box [$obstruction getBBox]
        if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
            odb::dbObstruction_destroy $obstruction
        }
    }
    foreach layer $::revision_layers {
        foreach box [revision_blocked [revision_slot $tie] [revision_holes $tie $layer]] {
            odb::dbObstruction_create $block [revision_layer $layer] {*}$box
        }
    }
}

# paths of a wire, each a list of steps: {path layer type ?rule?}, {point x y}, {via name}, {block_via name}
# and {rect dx1 dy1 dx2 dy2}; the router writes every shape as a path of its own
proc revision_paths {wire} {
    set paths {}
    set path {}
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        set index [$decoder getJunctionId]
        switch $op \
            $odb::dbWireDecoder_PATH {
                if {[llength $path]} {
                    lappend paths $path
                }
                set path [list [list path [[$decoder getLayer] getName] [$decoder getWireType]]]
            } \
            $odb::dbWireDecoder_RULE {
                lset path 0 [concat [lindex $path 0] [list [$decoder getRule]]]
            } \
            $odb::dbWireDecoder_POINT {
                lappend path [concat point [lrange [$decoder getPoint] 0 1]]
            } \
            $odb::dbWireDecoder_TECH_VIA {
                lappend path [list via [[$decoder getTechVia] getName]]
            } \
            $odb::dbWireDecoder_VIA {
                lappend path [list block_via [[$decoder getVia] getName]]
            } \
            $odb::dbWireDecoder_RECT {
                lappend path [list rect [$wire getData $index] [$wire getData [expr {$index + 1}]] \
                    [$wire getData [expr {$index + 2}]] [$wire getData [expr {$index + 3}]]]
            } \
            default {
                utl::error FLW 90 "revision: the wire of [[$wire getNet] getName] holds a step ($op) that is not copied"
            }
    }
    if {[llength $path]} {
        lappend paths $path
    }
    return $paths
}

proc revision_encode {encoder paths} {
    set tech [ord::get_db_tech]
    foreach path $paths {
        foreach step $path {
            set values [lassign $step kind]
            switch $kind {
                path {
                    lassign $values layer type rule
                    if {$rule eq ""} {
                        $encoder newPath [$tech findLayer $layer] $type
                    } else {
                        $encoder newPath [$tech findLayer $layer] $type $rule
                    }
                }
                point {
                    $encoder addPoint {*}$values
                }
                via {
                    $encoder addTechVia [$tech findVia [lindex $values 0]]
                }
                block_via {
                    $encoder addVia [[ord::get_db_block] findVia [lindex $values 0]]
                }
                rect {
                    $encoder addRect {*}$values
                }
            }
        }
    }
}

# the paths that the drawing procedures write, in the steps of revision_paths
proc revision_recorder {method args} {
    switch $method {
        newPath {
            lappend ::revision_recorded [list [list path [[lindex $args 0] getName] [lindex $args 1]]]
        }
        addPoint {
            lset ::revision_recorded end [concat [lindex $::revision_recorded end] [list [concat point $args]]]
        }
        addTechVia {
            lset ::revision_recorded end [concat [lindex $::revision_recorded end] [list [list via [[lindex $args 0] getName]]]]
        }
    }
}

proc revision_drawn {procedure tie pin} {
    set ::revision_recorded {}
    $procedure revision_recorder $tie $pin
    return $::revision_recorded
}
