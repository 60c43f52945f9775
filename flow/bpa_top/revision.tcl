source flow/bpa_top/revision_geometry.tcl

# revision tie cells
# the eight cells stand in one row of the south band, near the gates that read their bits, each in a slot of
# five sites: the cell with a free site on either side for its outputs' landing pads; slots keep a site apart
set revision_ties [revision_ties $block]
set site_width [[[[lindex [dict values $revision_ties] 0] getMaster] getSite] getWidth]
set slot_sites 5

# readers of each bit, west to east
set reader_x {}
set reader_y {}
set order {}
dict for {bit tie} $revision_ties {
    lassign [revision_outputs $tie] read
    set xs {}
    foreach iterm [[[$tie findITerm $read] getNet] getITerms] {
        if {[$iterm getInst] ne $tie} {
            set box [[$iterm getInst] getBBox]
            lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
            lappend reader_y [expr {([$box yMin] + [$box yMax]) / 2}]
        }
    }
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    lappend reader_x $x
    lappend order [list $bit $x]
}
set order [lmap entry [lsort -integer -index 1 $order] { lindex $entry 0 }]
set target_x [expr {[tcl::mathop::+ {*}$reader_x] / 8}]
set target_y [expr {[tcl::mathop::+ {*}$reader_y] / [llength $reader_y]}]

# taken places
# fixed cells (macros, taps, spare cells and the like), placement blockages, and the columns of the met4
# straps, whose vias down to the rails cross the jumper's layers
set taken {}
foreach inst [$block getInsts] {
    if {[$inst isFixed]} {
        set box [$inst getBBox]
        lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set strap_margin [expr {2 * $dbu}]
foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "met4"} {
                lappend taken [list [expr {[$box xMin] - $strap_margin}] [$box yMin] \
                    [expr {[$box xMax] + $strap_margin}] [$box yMax]]
            }
        }
    }
}

# free slots in a row, and the eight that lie nearest the readers, with their cost in sites: the distance of
# their middle from the readers and their span
proc row_slots {row taken slot_sites target_x} {
    set box [$row getBBox]
    set origin [$box xMin]
    set width [[$row getSite] getWidth]
    set sites [$row getSiteCount]
    set free [lrepeat $sites 1]
    foreach place $taken {
        lassign $place x0 y0 x1 y1
        if {$y0 < [$box yMax] && $y1 > [$box yMin] && $x0 < [$box xMax] && $x1 > $origin} {
            for {set site [expr {max(0, ($x0 - $origin) / $width)}]} \
                {$site < min($sites, ($x1 - $origin + $width - 1) / $width)} {incr site} {
                lset free $site 0
            }
        }
    }
    set starts {}
    set run 0
    for {set site 0} {$site < $sites} {incr site} {
        set run [expr {[lindex $free $site] ? $run + 1 : 0}]
        if {$run >= $slot_sites} {
            lappend starts [expr {$site - $slot_sites + 1}]
        }
    }
    set target [expr {($target_x - $origin) / $width}]
    set reach [expr {100 * [[ord::get_db_block] getDbUnitsPerMicron] / $width}]
    set best {}
    foreach first $starts {
        if {abs($first - $target) > $reach} continue
        set slots [list $first]
        foreach start $starts {
            if {[llength $slots] < 8 && $start > [lindex $slots end] + $slot_sites} {
                lappend slots $start
            }
        }
        if {[llength $slots] < 8} break
        set cost [expr {abs(([lindex $slots 0] + [lindex $slots end] + $slot_sites) / 2 - $target)
            + [lindex $slots end] - [lindex $slots 0]}]
        if {![llength $best] || $cost < [lindex $best 0]} {
            set best [list $cost $slots]
        }
    }
    return $best
}

set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list $row [expr {abs(([$box yMin] + [$box yMax]) / 2 - $target_y)}]]
}
set chosen {}
foreach entry [lsort -integer -index 1 $rows] {
    lassign $entry row distance
    if {$distance > 50 * $dbu} break
    set found [row_slots $row $taken $slot_sites $target_x]
    if {![llength $found]} continue
    set cost [expr {[lindex $found 0] + $distance / $site_width}]
    if {![llength $chosen] || $cost < [lindex $chosen 0]} {
        set chosen [list $cost $row [lindex $found 1]]
    }
}
if {![llength $chosen]} {
    utl::error FLW 88 "revision: no row within 50 um of the readers has eight free slots"
}

# cells, fixed, and a routing blockage on the jumper's layers over each slot
lassign $chosen cost row slots
set row_box [$row getBBox]
foreach bit $order start $slots {
    set tie [dict get $revision_ties $bit]
    set slot_x [expr {[$row_box xMin] + $start * $site_width}]
    $tie setOrient [$row getOrient]
    $tie setLocation [expr {$slot_x + $site_width}] [$row_box yMin]
    $tie setPlacementStatus FIRM
    foreach layer $revision_layers {
        odb::dbObstruction_create $block [revision_layer $layer] {*}[revision_slot $tie]
    }
    utl::report [format "revision: bit %d at %.2f %.2f %s" $bit \
        [expr {double($slot_x + $site_width) / $dbu}] [expr {double([$row_box yMin]) / $dbu}] [$row getOrient]]
}
