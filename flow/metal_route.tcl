set ::clock_tree_built 1
source flow/open.tcl
source flow/report_stage.tcl
set_propagated_clock [all_clocks]

set stage [file tail $stage_output]
set layers $::env(METAL_ROUTE_LAYERS)
lassign $layers bottom_layer top_layer

# nets to route
# a name alone is a regular net without wiring, routed whole. "NAME extend INST/PIN ..." is a net that keeps its
# wiring and gains a branch to the pins listed, which are its own and which the wiring does not reach yet.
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
if {![llength $routed]} {
    utl::error FLW 72 "metal route: $::env(METAL_ROUTE_NETS) names no net."
}
foreach name $routed {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        utl::error FLW 73 "metal route: the layout has no net $name."
    }
    if {[dict exists $extended $name]} continue
    if {[$net isSpecial] || [$net getWire] ne "NULL"} {
        utl::error FLW 74 "metal route: $name is special or already has wiring."
    }
}

proc root {name} {
    upvar parent parent
    while {[dict exists $parent $name]} {
        set name [dict get $parent $name]
    }
    return $name
}

# pins of a net in groups that its wiring joins, where shapes on one layer join where they touch
proc joined_pins {net} {
    set shapes_by_layer {}
    foreach iterm [$net getITerms] {
        set owner [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        dict set pins $owner 1
        foreach geometry [$iterm getGeometries] {
            lassign $geometry layer rect
            dict lappend shapes_by_layer [$layer getName] \
                [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] $owner]
        }
    }
    foreach bterm [$net getBTerms] {
        set owner [$bterm getName]
        dict set pins $owner 1
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                dict lappend shapes_by_layer [[$box getTechLayer] getName] \
                    [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $owner]
            }
        }
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set shape [odb::dbShape]
        set shapes [odb::dbWireShapeItr]
        set index 0
        $shapes begin $wire
        while {[$shapes next $shape]} {
            set owner shape[incr index]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                lassign [$shape getViaXY] x y
                foreach box [$via getBoxes] {
                    dict lappend shapes_by_layer [[$box getTechLayer] getName] [list [expr {$x + [$box xMin]}] \
                        [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}] $owner]
                }
            } else {
                dict lappend shapes_by_layer [[$shape getTechLayer] getName] \
                    [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] $owner]
            }
        }
    }
    set parent {}
    dict for {layer items} $shapes_by_layer {
        set items [lsort -integer -index 0 $items]
        for {set i 0} {$i < [llength $items]} {incr i} {
            lassign [lindex $items $i] x0 y0 x1 y1 first
            for {set j [expr {$i + 1}]} {$j < [llength $items]} {incr j} {
                lassign [lindex $items $j] u0 v0 u1 v1 second
                if {$u0 > $x1} break
                if {$v0 > $y1 || $v1 < $y0 || $u1 < $x0} continue
                set a [root $first]
                set b [root $second]
                if {$a ne $b} {
                    dict set parent $a $b
                }
            }
        }
    }
    set groups {}
    foreach pin [dict keys $pins] {
        dict lappend groups [root $pin] $pin
    }
    return [dict values $groups]
}

# each listed pin of an extended net must be a pin of that net that its wiring doesn't reach yet
set tech [[ord::get_db] getTech]
set lowest [[$tech findLayer $bottom_layer] getRoutingLevel]
set highest [[$tech findLayer $top_layer] getRoutingLevel]
set old_shapes {}
dict for {name pins} $extended {
    set net [$block findNet $name]
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
        utl::error FLW 74 "metal route: $name is to be extended, but it is special or has no wiring."
    }
    foreach pin $pins {
        set slash [string last / $pin]
        set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
        if {$inst eq "NULL" || [set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]] eq "NULL"
            || [$iterm getNet] ne $net} {
            utl::error FLW 73 "metal route: $pin is not a pin of $name."
        }
    }
    foreach group [joined_pins $net] {
        set new [llength [lmap pin $group {expr {$pin in $pins ? $pin : [continue]}}]]
        if {$new && $new < [llength $group]} {
            utl::error FLW 74 "metal route: the wiring of $name already reaches [join $group {, }]."
        }
    }
    set count 0
    set tappable 0
    set shape [odb::dbShape]
    set shapes [odb::dbWireShapeItr]
    $shapes begin [$net getWire]
    while {[$shapes next $shape]} {
        incr count
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            set levels [list [[$via getBottomLayer] getRoutingLevel] [[$via getTopLayer] getRoutingLevel]]
        } else {
            set levels [[$shape getTechLayer] getRoutingLevel]
        }
        foreach level $levels {
            if {$level >= $lowest && $level <= $highest} {
                set tappable 1
            }
        }
    }
    if {!$tappable} {
        utl::error FLW 74 "metal route: $name has no wiring on $bottom_layer to $top_layer to extend."
    }
    dict set old_shapes $name $count
}

# what the layout holds beyond its DEF
proc database_contents {block} {
    set contents {}
    foreach group [$block getGroups] {
        dict set contents group [$group getName] [lsort [lmap inst [$group getInsts] {$inst getName}]]
    }
    dict set contents dont_touch_instances [lsort [lmap inst [$block getInsts] {
        expr {[$inst isDoNotTouch] ? [$inst getName] : [continue]}
    }]]
    dict set contents dont_touch_nets [lsort [lmap net [$block getNets] {
        expr {[$net isDoNotTouch] ? [$net getName] : [continue]}
    }]]
    return $contents
}
set contents_before [database_contents $block]

# scratch session
# the router runs on a copy read from DEF, in which every other net is held as special wiring
set folder $stage_output.scratch
file delete -force $folder
file mkdir $folder
write_def $folder/input.def
set ::env(METAL_ROUTE_DEF) $folder/input.def
set ::env(METAL_ROUTE_FOLDER) $folder
set start [clock milliseconds]
if {[catch {exec [info nameofexecutable] -no_init -no_splash -threads $::env(THREADS) -exit \
    flow/metal_route_scratch.tcl > $folder/scratch.log 2>@1}]} {
    utl::error FLW 75 "metal route: the scratch session failed, see $folder/scratch.log."
}
set route_seconds [expr {([clock milliseconds] - $start) / 1000.0}]
set router_violations {}
set antenna_scratch {}
set stream [open $folder/results.txt]
foreach line [split [string trim [read $stream]] \n] {
    switch [lindex $line 0] {
        router_violations {
            set router_violations [lindex $line 1]
        }
        antenna {
            dict set antenna_scratch [lindex $line 1] [lindex $line 2]
        }
    }
}
close $stream
if {$router_violations eq "" || [dict size $antenna_scratch] != [llength $routed]} {
    utl::error FLW 76 "metal route: $folder/results.txt lacks the router's counts."
}

# the scratch session sees an extended net without its driver, so only this session's antenna check counts for it
set antenna_router 0
dict for {name violations} $antenna_scratch {
    if {![dict exists $extended $name]} {
        incr antenna_router $violations
    }
}

# wiring of the routed nets, drawn again in this database step by step
set encoder [odb::dbWireEncoder]
set stream [open $folder/wires.tcl]
foreach line [split [string trim [read $stream]] \n] {
    lassign $line kind name path
    set net [$block findNet $name]
    if {![llength $path]} continue
    set junctions {}
    if {$kind eq "branch"} {
        $encoder append [$net getWire]
    } else {
        $encoder begin [odb::dbWire_create $net]
    }
    foreach step $path {
        set arguments [lassign $step kind]
        switch $kind {
            path {
                lassign $arguments layer type
                $encoder newPath [$tech findLayer $layer] $type
            }
            junction {
                lassign $arguments junction type
                $encoder newPath [dict get $junctions $junction] $type
            }
            short {
                lassign $arguments junction layer type
                $encoder newPathShort [dict get $junctions $junction] [$tech findLayer $layer] $type
            }
            virtual {
                lassign $arguments junction layer type
                $encoder newPathVirtualWire [dict get $junctions $junction] [$tech findLayer $layer] $type
            }
            point {
                set coordinates [lassign $arguments junction]
                dict set junctions $junction [$encoder addPoint {*}$coordinates]
            }
            tech_via {
                lassign $arguments junction via
                dict set junctions $junction [$encoder addTechVia [$tech findVia $via]]
            }
            via {
                lassign $arguments junction via
                dict set junctions $junction [$encoder addVia [$block findVia $via]]
            }
            rect {
                $encoder addRect {*}$arguments
            }
            iterm {
                lassign $arguments inst pin
                $encoder addITerm [[$block findInst $inst] findITerm $pin]
            }
            bterm {
                $encoder addBTerm [$block findBTerm [lindex $arguments 0]]
            }
        }
    }
    $encoder end
}
close $stream

# checks of the spliced layout
set antenna_violations 0
set antenna_report [open $reports/$stage.antenna.txt w]
foreach name $routed {
    set file $folder/antenna_result.[string map {/ _} $name].txt
    incr antenna_violations [check_antennas -net $name -report_file $file]
    set stream [open $file]
    puts -nonewline $antenna_report [read $stream]
    close $stream
}
close $antenna_report
drt::check_drc -output_file $reports/$stage.drc.rpt
set layout_violations [drc_count $reports/$stage.drc.rpt]
set contents_changed [expr {[database_contents $block] ne $contents_before}]

# every pin of a routed net joined by its wiring
set routed_nets_open 0
foreach name $routed {
    set groups [joined_pins [$block findNet $name]]
    if {[llength $groups] > 1} {
        incr routed_nets_open
        utl::warn FLW 79 "metal route: the wiring of $name leaves [llength $groups] groups of pins apart:\
            [join [lmap group $groups {join $group { }}] {; }]."
    }
}

source flow/save.tcl

# every net but the routed ones must keep its wiring byte for byte, and the routed ones keep to their layers
set compare_report $reports/$stage.compare.txt
set compare_failed [catch {exec python3 flow/metal_route.py --input $folder/input.def --router $folder/routed.def \
    --result $stage_output.def --nets $::env(METAL_ROUTE_NETS) --layers {*}$layers \
    --lef $::env(TECH_LEF) > $compare_report 2>@1}]
set compare [dict create]
set stream [open $compare_report]
foreach line [split [read $stream] \n] {
    if {[regexp {^(\S+) (\d+)$} $line -> key value]} {
        dict set compare $key $value
    }
}
close $stream
foreach key {other_nets_changed other_sections_changed routed_nets_differing routed_nets_unrouted
    routed_wires_off_layers extended_wiring_lost} {
    if {![dict exists $compare $key]} {
        utl::error FLW 77 "metal route: $compare_report lacks $key."
    }
}

extract_corners $stage_output
report_stage $stage router_violations [expr {$router_violations + $layout_violations}] \
    antenna_violations $antenna_violations

# report
# wire length by layer counts each segment's centre line, of an extended net its branch alone, and a contact to
# a pin below the lowest layer must lie inside the pin's own shapes, so that the pin's layer is drawn as before
proc covered {x0 y0 x1 y1 rects} {
    set xs [list $x0 $x1]
    set ys [list $y0 $y1]
    foreach rect $rects {
        lassign $rect left bottom right top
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
    for {set i 1} {$i < [llength $xs]} {incr i} {
        set x [expr {([lindex $xs [expr {$i - 1}]] + [lindex $xs $i]) / 2.0}]
        for {set j 1} {$j < [llength $ys]} {incr j} {
            set y [expr {([lindex $ys [expr {$j - 1}]] + [lindex $ys $j]) / 2.0}]
            set inside 0
            foreach rect $rects {
                lassign $rect left bottom right top
                if {$x > $left && $x < $right && $y > $bottom && $y < $top} {
                    set inside 1
                    break
                }
            }
            if {!$inside} {
                return 0
            }
        }
    }
    return 1
}

set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
set lengths {}
set vias {}
set pin_contacts 0
set contacts_outside_pins 0
foreach name $routed {
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set pins {}
    foreach iterm [$net getITerms] {
        foreach geometry [$iterm getGeometries] {
            lassign $geometry layer rect
            dict lappend pins [$layer getName] [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
        }
    }
    set skipped [expr {[dict exists $old_shapes $name] ? [dict get $old_shapes $name] : 0}]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[incr skipped -1] >= 0} continue
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            dict incr vias [$via getName]
            set layer [$via getBottomLayer]
            if {[$layer getRoutingLevel] >= $lowest} continue
            incr pin_contacts
            lassign [$shape getViaXY] x y
            foreach box [$via getBoxes] {
                if {[$box getTechLayer] ne $layer} continue
                set rects [expr {[dict exists $pins [$layer getName]] ? [dict get $pins [$layer getName]] : {}}]
                if {![covered [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                    [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}] $rects]} {
                    incr contacts_outside_pins
                    utl::warn FLW 79 "metal route: a contact of $name at ($x $y) leaves its pin's [$layer getName] shapes."
                }
            }
        } elseif {![$shapes isPatch]} {
            set dx [expr {[$shape xMax] - [$shape xMin]}]
            set dy [expr {[$shape yMax] - [$shape yMin]}]
            dict incr lengths $name,[[$shape getTechLayer] getName] [expr {max($dx, $dy) - min($dx, $dy)}]
        }
    }
}
set report [open $reports/$stage.route.txt w]
puts $report "nets_routed [llength $routed]"
puts $report "nets_extended [dict size $extended]"
puts $report "layers $bottom_layer $top_layer"
puts $report [format "route_seconds %.1f" $route_seconds]
set totals {}
foreach name $routed {
    set line [expr {[dict exists $extended $name] ? "branch $name" : "net $name"}]
    foreach layer [lmap layer [$tech getLayers] {expr {[$layer getType] eq "ROUTING" ? [$layer getName] : [continue]}}] {
        if {[dict exists $lengths $name,$layer]} {
            set length [dict get $lengths $name,$layer]
            append line [format " %s %.2f" $layer [expr {double($length) / $dbu}]]
            dict incr totals $layer $length
        }
    }
    puts $report $line
}
dict for {layer length} $totals {
    puts $report [format "wire_length_um %s %.2f" $layer [expr {double($length) / $dbu}]]
}
dict for {via count} $vias {
    puts $report "vias $via $count"
}
puts $report "router_violations $router_violations"
puts $report "layout_violations $layout_violations"
puts $report "antenna_violations_router $antenna_router"
puts $report "antenna_violations $antenna_violations"
dict for {key value} $compare {
    puts $report "$key $value"
}
puts $report "database_contents_changed $contents_changed"
puts $report "pin_contacts $pin_contacts"
puts $report "contacts_outside_pins $contacts_outside_pins"
puts $report "routed_nets_open $routed_nets_open"
close $report

set failures {}
if {$router_violations || $layout_violations} {
    lappend failures "$router_violations router and $layout_violations layout DRC violations"
}
if {$antenna_violations || $antenna_router} {
    lappend failures "$antenna_violations antenna violations"
}
if {[dict get $compare routed_wires_off_layers] || [dict get $compare routed_nets_unrouted]
    || $contacts_outside_pins} {
    lappend failures "wiring of routed nets off $bottom_layer to $top_layer or missing"
}
if {$routed_nets_open} {
    lappend failures "$routed_nets_open routed nets left open"
}
if {[dict get $compare extended_wiring_lost]} {
    lappend failures "[dict get $compare extended_wiring_lost] shapes of extended nets' old wiring lost"
}
if {[dict get $compare other_nets_changed] || [dict get $compare other_sections_changed] || $contents_changed} {
    lappend failures "[dict get $compare other_nets_changed] other nets changed"
}
if {[dict get $compare routed_nets_differing] || $compare_failed} {
    lappend failures "the splice differs from the router's wiring"
}
if {[llength $failures]} {
    utl::error FLW 78 "metal route: [join $failures {, }]; see $reports/$stage.route.txt."
}
