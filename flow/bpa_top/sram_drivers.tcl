set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set driver_master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_16]
set driver_width [$driver_master getWidth]
set reach [expr {round(20.0 * $dbu)}]

# occupied stretches of each row
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    set site [$row getSite]
    lappend rows [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient] [$site getWidth] [$site getHeight]]
}
set taken {}
foreach inst [$block getInsts] {
    if {[$inst isBlock] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}

proc free_at {y x0 x1} {
    upvar taken taken
    if {![dict exists $taken $y]} {
        return 1
    }
    foreach span [dict get $taken $y] {
        if {$x0 < [lindex $span 1] && $x1 > [lindex $span 0]} {
            return 0
        }
    }
    return 1
}

# nearest free place in a row whose cell box lies within reach of the pin
proc driver_place {pin_x pin_y} {
    upvar rows rows taken taken driver_width width reach reach
    set best {}
    foreach row $rows {
        lassign $row y row_x0 row_x1 orient site height
        set dy [expr {max(0, max($y - $pin_y, $pin_y - ($y + $height)))}]
        if {$dy > $reach} continue
        set start [expr {$row_x0 + (($pin_x - $width / 2 - $row_x0) / $site) * $site}]
        set found 0
        for {set step 0} {!$found && $step * $site <= $reach} {incr step} {
            foreach x [list [expr {$start + $step * $site}] [expr {$start - $step * $site}]] {
                if {$x < $row_x0 || $x + $width > $row_x1} continue
                set dx [expr {max(0, max($x - $pin_x, $pin_x - ($x + $width)))}]
                if {$dx > $reach || ![free_at $y $x [expr {$x + $width}]]} continue
                set cost [expr {$dx + $dy}]
                if {$best eq "" || $cost < [lindex $best 0]} {
                    set best [list $cost $x $y $orient]
                }
                set found 1
                break
            }
        }
    }
    return $best
}

# pin drivers
# each address and mask pin gets its own buf_16 in the rows beside it, because the macro allows a transition
# there that only a strong cell a few microns away comes near; it is fixed and kept from repair
set count 0
set farthest 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sky130_sram_2kbyte_1rw1r_32x512_8"} continue
    foreach iterm [$inst getITerms] {
        set pin_name [[$iterm getMTerm] getName]
        if {![regexp {^(addr0|addr1|wmask0)\[(\d+)\]$} $pin_name -> bus bit]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue

        # a tied pin never switches
        set driven 0
        foreach other [$net getITerms] {
            if {[$other isOutputSignal] && ![string match *conb* [[[$other getInst] getMaster] getName]]} {
                set driven 1
            }
        }
        if {!$driven && [llength [$net getBTerms]] == 0} continue

        set box [$iterm getBBox]
        set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
        set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
        set place [driver_place $pin_x $pin_y]
        if {$place eq ""} {
            utl::error FLW 20 "no row within 20 um of [$inst getName]/$pin_name"
        }
        lassign $place cost x y orient

        set tag [string map {. _ / _} [$inst getName]]_${bus}_$bit
        set pin [get_pins -of_objects [get_cells [$inst getName]] -filter "lib_pin_name == $pin_name"]
        set buffer [insert_buffer -buffer_cell sky130_fd_sc_hd__buf_16 -load_pins $pin \
            -buffer_name sram_driver_$tag -net_name sram_pin_$tag]
        set driver [$block findInst [get_full_name $buffer]]
        $driver setOrient $orient
        $driver setLocation $x $y
        $driver setPlacementStatus FIRM
        set_dont_touch $buffer
        dict lappend taken $y [list $x [expr {$x + $driver_width}]]
        set farthest [expr {max($farthest, $cost)}]
        incr count
    }
}
utl::report [format "sram drivers: %d placed, farthest %.1f um from its pin" $count [expr {$farthest / double($dbu)}]]
