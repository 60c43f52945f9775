set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set gate_reach [expr {round(30.0 * $dbu)}]

# occupied stretches of each row, the SRAM pin drivers included
set gate_rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    set site [$row getSite]
    lappend gate_rows [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient] [$site getWidth] [$site getHeight]]
}
set gate_taken {}
foreach inst [$block getInsts] {
    if {[$inst isBlock] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    dict lappend gate_taken [$box yMin] [list [$box xMin] [$box xMax]]
}

# nearest free place in a row whose cell box lies within reach of the pin
proc gate_place {pin_x pin_y width} {
    upvar gate_rows rows gate_taken taken gate_reach reach
    set best {}
    foreach row $rows {
        lassign $row y row_x0 row_x1 orient site height
        set dy [expr {max(0, max($y - $pin_y, $pin_y - ($y + $height)))}]
        if {$dy > $reach} continue
        set start [expr {$row_x0 + (($pin_x - $width / 2 - $row_x0) / $site) * $site}]
        for {set step 0} {$step * $site <= $reach} {incr step} {
            set found 0
            foreach x [list [expr {$start + $step * $site}] [expr {$start - $step * $site}]] {
                if {$x < $row_x0 || $x + $width > $row_x1} continue
                set dx [expr {max(0, max($x - $pin_x, $pin_x - ($x + $width)))}]
                if {$dx > $reach} continue
                set free 1
                if {[dict exists $taken $y]} {
                    foreach span [dict get $taken $y] {
                        if {$x < [lindex $span 1] && $x + $width > [lindex $span 0]} {
                            set free 0
                        }
                    }
                }
                if {!$free} continue
                set cost [expr {$dx + $dy}]
                if {$best eq "" || $cost < [lindex $best 0]} {
                    set best [list $cost $x $y $orient]
                }
                set found 1
            }
            if {$found} break
        }
    }
    return $best
}

# macro clock gates
# each SRAM clock pin is driven by its own gate, which is fixed in the rows beside the pin, so that the gated
# net is a few microns of wire and the tree builder balances the pin through the gate's own delay
set count 0
set farthest 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::env(SRAM_MASTER)} continue
    foreach pin_name {clk0 clk1} {
        set iterm [$inst findITerm $pin_name]
        set net [$iterm getNet]
        set gate ""
        if {$net ne "NULL"} {
            foreach other [$net getITerms] {
                if {[$other isOutputSignal] && [string match *__sdlclkp_* [[[$other getInst] getMaster] getName]]} {
                    set gate [$other getInst]
                }
            }
        }
        if {$gate eq ""} {
            utl::error FLW 21 "[$inst getName]/$pin_name is not driven by a clock gate"
        }

        set box [$iterm getBBox]
        set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
        set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
        set width [[$gate getMaster] getWidth]
        set place [gate_place $pin_x $pin_y $width]
        if {$place eq ""} {
            utl::error FLW 22 "no free row within 30 um of [$inst getName]/$pin_name for [$gate getName]"
        }
        lassign $place cost x y orient

        $gate setOrient $orient
        $gate setLocation $x $y
        $gate setPlacementStatus FIRM
        set_dont_touch [get_cells [$gate getName]]
        dict lappend gate_taken $y [list $x [expr {$x + $width}]]
        set farthest [expr {max($farthest, $cost)}]
        incr count
    }
}
utl::report [format "sram clock gates: %d placed, farthest %.1f um from its pin" $count [expr {$farthest / double($dbu)}]]
