# control logic
# the registers of the control units by name, the logic that forms their next state back to other registers,
# ports and macros, and the cells that their outputs drive; clock cells and the clock, scan and reset pins are
# not followed. Its small cells can drive a spare only a short way within the slew limit, so its groups lie
# closer than the rest of the grid.
set control_units [expr {[info exists ::env(SPARE_CONTROL_UNITS)] ? $::env(SPARE_CONTROL_UNITS) : {}}]
set control_data [expr {[info exists ::env(SPARE_CONTROL_DATA)] ? $::env(SPARE_CONTROL_DATA) : {}}]
set unfollowed_pins {CLK GATE SCD SCE RESET_B SET_B}

proc has_prefix {name prefixes} {
    foreach prefix $prefixes {
        if {[string equal -length [string length $prefix] $prefix $name]} {
            return 1
        }
    }
    return 0
}

proc is_stop {inst} {
    if {[$inst isBlock] || [$inst findITerm CLK] ne "NULL" || [$inst findITerm GATE] ne "NULL"} {
        return 1
    }
    is_clock_cell $inst
}

proc is_clock_cell {inst} {
    foreach pattern $::env(SPARE_CLOCK_CELLS) {
        if {[string match $pattern [[$inst getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

proc is_repeater {inst} {
    foreach pattern $::env(SPARE_REPEATER_CELLS) {
        if {[string match $pattern [[$inst getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

# buffers and inverters are passed but left out, since a fix takes their signal at the cell that drives
# them or at their loads, and a chain of them is a long wire to another unit
set control {}
if {[llength $control_units]} {
    set registers {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$inst findITerm CLK] ne "NULL" && [has_prefix $name [lmap unit $control_units { string cat $unit . }]] \
            && ![has_prefix $name $control_data]} {
            lappend registers $inst
        }
    }
    if {![llength $registers]} {
        utl::error FLW 46 "no registers of the control units $control_units"
    }
    set seen {}
    foreach inst $registers {
        dict set control $inst 1
        dict set seen $inst 1
    }

    set pending $registers
    while {[llength $pending]} {
        set inst [lindex $pending end]
        set pending [lrange $pending 0 end-1]
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in $unfollowed_pins} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} continue
            foreach term [$net getITerms] {
                set driver [$term getInst]
                if {![$term isOutputSignal] || [dict exists $seen $driver] || [is_stop $driver]} continue
                dict set seen $driver 1
                if {![is_repeater $driver]} {
                    dict set control $driver 1
                }
                lappend pending $driver
            }
        }
    }

    set pending $registers
    while {[llength $pending]} {
        set inst [lindex $pending end]
        set pending [lrange $pending 0 end-1]
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            foreach term [[$iterm getNet] getITerms] {
                set load [$term getInst]
                if {![$term isInputSignal] || [is_stop $load] || [dict exists $control $load]} continue
                if {[is_repeater $load]} {
                    if {![dict exists $seen $load,load]} {
                        dict set seen $load,load 1
                        lappend pending $load
                    }
                } else {
                    dict set control $load 1
                }
            }
        }
    }
}

# tap sizing
# every output of the control logic must meet the slew limit at the slow corner with its own load, the largest
# input of a group's spare cells and the control reach of signal wire added, so that a fix can tap it. Inputs
# are taken at the limit, which repair holds them to. A cell that misses takes the smallest drive of its own
# kind that meets it, before legalization.
proc transition_tables {cell_name} {
    global liberty_text
    set file [[sta::find_liberty_cell $cell_name] filename]
    if {![dict exists $liberty_text $file]} {
        set stream [open $file]
        set text [read $stream]
        close $stream
        if {![regexp {time_unit : "1ns"} $text] || ![regexp {capacitive_load_unit\s*\(\s*1(\.0*)?\s*,\s*"pf"\s*\)} $text]} {
            utl::error FLW 47 "$file is not in ns and pF"
        }
        dict set liberty_text $file $text
    }
    set text [dict get $liberty_text $file]
    set start [string first "cell (\"$cell_name\")" $text]
    if {$start < 0} {
        utl::error FLW 48 "$cell_name is not in $file"
    }
    if {![regexp -indices -start [expr {$start + 1}] {\n\s*cell \("} $text end]} {
        set end [list [string length $text]]
    }
    set tables {}
    set depth 0
    set timing -1
    set table ""
    foreach line [split [string range $text $start [lindex $end 0]] \n] {
        if {[regexp {^\s*pin \("([^"]+)"\)} $line -> pin]} {
        } elseif {[regexp {^\s*timing \(\)} $line]} {
            set timing $depth
            set related ""
            set arc {}
        } elseif {$timing >= 0 && [regexp {^\s*related_pin : "([^"]+)"} $line -> related]} {
        } elseif {$timing >= 0 && [regexp {^\s*(rise|fall)_transition \(} $line -> table]} {
            set axes {}
            set values ""
        } elseif {$table ne "" && [regexp {^\s*index_[12]\s*\("([^"]+)"\)} $line -> axis]} {
            lappend axes [split [string map {" " ""} $axis] ,]
        } elseif {$table ne "" && ($values ne "" || [regexp {^\s*values\s*\(} $line])} {
            append values $line
            # a table of one index does not depend on the load and is left out
            if {[string first ";" $line] >= 0} {
                if {[llength $axes] == 2} {
                    set numbers [regexp -all -inline {[-+]?[0-9]*\.?[0-9]+(?:[eE][-+]?[0-9]+)?} $values]
                    lappend arc [list {*}$axes $numbers]
                }
                set table ""
            }
        }
        incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
        if {$timing >= 0 && $depth <= $timing} {
            if {[llength $arc]} {
                dict lappend tables $pin [list $related $arc]
            }
            set timing -1
        }
    }
    return $tables
}
set liberty_text {}

# an axis's segment that holds x, the end segments extended beyond the table
proc segment {axis x} {
    for {set k 1} {$k < [llength $axis] - 1 && [lindex $axis $k] < $x} {incr k} {}
    return [expr {$k - 1}]
}

proc table_value {table slew load} {
    lassign $table slews loads values
    set i [segment $slews $slew]
    set j [segment $loads $load]
    set columns [llength $loads]
    set s [expr {($slew - [lindex $slews $i]) / ([lindex $slews $i+1] - [lindex $slews $i])}]
    set c [expr {($load - [lindex $loads $j]) / ([lindex $loads $j+1] - [lindex $loads $j])}]
    set row {}
    foreach k [list $i [expr {$i + 1}]] {
        set low [lindex $values [expr {$k * $columns + $j}]]
        set high [lindex $values [expr {$k * $columns + $j + 1}]]
        lappend row [expr {$low + ($high - $low) * $c}]
    }
    lassign $row low high
    expr {$low + ($high - $low) * $s}
}

# worst rise or fall transition at an output in ns, at a load in pF, with the given input slews and the
# limit at any other input
proc output_slew {cell_name pin load slews} {
    global tables_of tap_slew
    if {![dict exists $tables_of $cell_name]} {
        dict set tables_of $cell_name [transition_tables $cell_name]
    }
    set worst 0.0
    set cell_tables [dict get $tables_of $cell_name]
    if {[dict exists $cell_tables $pin]} {
        foreach entry [dict get $cell_tables $pin] {
            lassign $entry related arc
            set slew [expr {[dict exists $slews $related] ? [dict get $slews $related] : $tap_slew}]
            foreach table $arc {
                set worst [expr {max($worst, [table_value $table $slew $load])}]
            }
        }
    }
    return $worst
}
set tables_of {}

proc is_dont_use {name} {
    foreach pattern $::env(DONT_USE_CELLS) {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

# drives of a kind, weakest first
proc drives_of {name} {
    if {![regexp {^(.*)_([0-9]+)$} $name -> kind]} {
        return [list $name]
    }
    set drives {}
    foreach library [[ord::get_db] getLibs] {
        foreach master [$library getMasters] {
            set other [$master getName]
            if {[regexp "^[string map {. \\.} $kind]_(\[0-9\]+)\$" $other -> drive] && ![is_dont_use $other] \
                && [sta::find_liberty_cell $other] ne ""} {
                lappend drives [list $drive $other]
            }
        }
    }
    lmap entry [lsort -integer -index 0 -unique $drives] { lindex $entry 1 }
}

# a net's input pin and estimated wire capacitance in pF, taken again in each pass. Ports are left out, as in
# the spare report, since the final layout buffers every port.
proc pin_load {master pin} {
    global pin_loads slow
    if {![dict exists $pin_loads $master $pin]} {
        set port [[sta::find_liberty_cell $master] find_liberty_port $pin]
        if {$port eq ""} {
            utl::error FLW 52 "$master/$pin is not in the libraries"
        }
        dict set pin_loads $master $pin [expr {[$port capacitance $slow max] * 1e12}]
    }
    dict get $pin_loads $master $pin
}
set pin_loads {}

proc net_load {net} {
    global loads slow
    if {![dict exists $loads $net]} {
        set timer_net [sta::find_net [$net getName]]
        if {$timer_net eq ""} {
            utl::error FLW 51 "no timing net for [$net getName]"
        }
        set load [expr {[$timer_net wire_capacitance $slow max] * 1e12}]
        foreach term [$net getITerms] {
            if {[$term isInputSignal] && ![[$term getInst] isBlock]} {
                set load [expr {$load + [pin_load [[[$term getInst] getMaster] getName] [[$term getMTerm] getName]]}]
            }
        }
        dict set loads $net $load
    }
    dict get $loads $net
}

# an input's slew is taken as its driver's with that driver's inputs at the limit, and never over the limit;
# a port or a block drives at the limit
proc input_slews {inst} {
    global tap_slew
    set slews {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        set net [$iterm getNet]
        set slew $tap_slew
        foreach term [$net getITerms] {
            set driver [$term getInst]
            if {[$term isOutputSignal] && ![$driver isBlock]} {
                set own [output_slew [[$driver getMaster] getName] [[$term getMTerm] getName] [net_load $net] {}]
                set slew [expr {min($tap_slew, $own)}]
            }
        }
        dict set slews [[$iterm getMTerm] getName] $slew
    }
    return $slews
}

proc own_load_of {inst} {
    set worst 0.0
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set worst [expr {max($worst, [net_load [$iterm getNet]])}]
        }
    }
    format %.2f [expr {$worst * 1e3}]
}

# worst output slew with a tap at the given length of wire
proc tap_slew_of {inst length} {
    global tap_load wire_capacitance wire_resistance
    set wire [expr {$wire_capacitance * $length}]
    # the wire's own delay to the tap, 2.2 RC, joined to the driver's slew as a root sum of squares
    set delay [expr {2.2 * $wire_resistance * $length * ($wire / 2 + $tap_load) * 1e-3}]
    set worst 0.0
    set slews [input_slews $inst]
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        set load [expr {[net_load [$iterm getNet]] + $tap_load + $wire}]
        set slew [output_slew [[$inst getMaster] getName] [[$iterm getMTerm] getName] $load $slews]
        set worst [expr {max($worst, hypot($slew, $delay))}]
    }
    return $worst
}

# a control output that drives a tap buffer alone is tapped at the buffer's output
proc tap_buffered {inst} {
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        set sinks [lmap other [[$iterm getNet] getITerms] {
            expr {[$other isInputSignal] ? [[$other getInst] getName] : [continue]}
        }]
        if {[llength $sinks] != 1 || ![string match tap_buffer* [lindex $sinks 0]]} {
            return 0
        }
    }
    return 1
}

# A fix takes a weak control output to a group through the group's buffer, which then drives the spare gates,
# so the spare input of the rule is the buffer's A pin at the slow corner, as in the spare report. A cell that
# misses the rule at every drive of its kind even with no wire to the tap is exempt, and a fix takes its
# signal at the gate that it drives.
set upsized {}
set unmet {}
set exempt {}
set added_area 0
if {[dict size $control]} {
    set tap_slew $::env(SPARE_TAP_SLEW)
    # after the spare stage the sizing aims 2% under the limit, since the spare report's reading on the final
    # parasitics put one gate 1 ps over where the ECO stage's own read met it
    set tap_aim [expr {$tap_stage eq "6_scan_stitch" ? $tap_slew : 0.98 * $tap_slew}]
    set slow [sta::find_corner slow]
    set buffer ""
    foreach entry $::env(SPARE_GROUP) {
        lassign [split $entry :] kind name count
        if {$kind eq "buf"} {
            set buffer $name
        }
    }
    if {$buffer eq ""} {
        utl::error FLW 53 "a spare group has no buf"
    }
    set tap_load [pin_load $buffer A]
    set wire_capacitance [expr {[rsz::wire_signal_capacitance $slow] * 1e6}]
    set wire_resistance [expr {[rsz::wire_signal_resistance $slow] * 1e-6}]
    set tap_length $::env(SPARE_CONTROL_REACH)
    set tap_wire [expr {$wire_capacitance * $tap_length}]

    # a larger drive loads the cells that drive it and eases the cells that it drives, so the search
    # repeats until nothing changes
    for {set pass 0} {$pass < 6} {incr pass} {
        set loads {}
        set changed 0
        dict for {inst flag} $control {
            if {[is_clock_cell $inst] || [$inst findITerm CLK] ne "NULL" || [dict exists $unmet $inst] \
                || [dict exists $exempt $inst] || [string match spare_* [$inst getName]] || [tap_buffered $inst] \
                || [tap_slew_of $inst $tap_length] <= $tap_aim} continue
            set master [$inst getMaster]
            set drives [drives_of [$master getName]]
            set found ""
            # a gate that an earlier stage sized and kept is sized again where its loads grew, and fixed
            # cells stay as they are
            set held [$inst isDoNotTouch]
            if {$held && [$inst getPlacementStatus] ni {FIRM LOCKED}} {
                $inst setDoNotTouch 0
            }
            if {![$inst isDoNotTouch] && [$inst getPlacementStatus] ni {FIRM LOCKED}} {
                foreach other [lrange $drives [expr {[lsearch -exact $drives [$master getName]] + 1}] end] {
                    $inst swapMaster [[ord::get_db] findMaster $other]
                    if {[tap_slew_of $inst $tap_length] <= $tap_aim} {
                        set found $other
                        break
                    }
                }
            }
            if {$found eq ""} {
                set best {}
                foreach other $drives {
                    $inst swapMaster [[ord::get_db] findMaster $other]
                    lappend best [list [tap_slew_of $inst 0] $other]
                }
                set best [lindex [lsort -real -index 0 $best] 0]
                $inst swapMaster $master
                $inst setDoNotTouch $held
                if {[lindex $best 0] > $tap_slew} {
                    dict set exempt $inst [list [format %.3f [lindex $best 0]] [own_load_of $inst]]
                } else {
                    dict set unmet $inst [list [format %.3f [tap_slew_of $inst $tap_length]] [own_load_of $inst]]
                }
                continue
            }
            set new [$inst getMaster]
            set added_area [expr {$added_area + ([$new getWidth] * [$new getHeight] \
                - [$master getWidth] * [$master getHeight]) / double($dbu * $dbu)}]
            if {![dict exists $upsized $inst]} {
                dict set upsized $inst [$master getName]
            }
            set changed 1
        }
        if {!$changed} break
    }

    # a gate that no drive of its kind lets meet the rule, and a flop that misses it, drive their loads through
    # a buffer of the tap's kind beside them, held like the sized gates; the buffer is a repeater, so the
    # control logic's output is then the buffer's, which a tap reaches within the rule
    set buffered {}
    dict for {inst flag} $control {
        if {[is_clock_cell $inst] || [string match spare_* [$inst getName]] || [dict exists $exempt $inst] \
            || [tap_buffered $inst]} continue
        # flops are buffered only after the spare stage, since repair buffers most of their long nets first
        set flop [expr {[$inst findITerm CLK] ne "NULL"}]
        if {![dict exists $unmet $inst] && (!$flop || $tap_stage eq "6_scan_stitch" \
            || [tap_slew_of $inst $tap_length] <= $tap_aim)} continue
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            set net [$iterm getNet]
            if {[$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] < 2} continue
            lassign [$iterm getAvgXY] found x y
            set held [$inst isDoNotTouch]
            $inst setDoNotTouch 0
            set repeater [insert_buffer -buffer_cell $::env(SPARE_TAP_BUFFER) -net [$net getName] \
                -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name tap_buffer]
            $inst setDoNotTouch $held
            set repeater [$block findInst [get_full_name $repeater]]
            $repeater setDoNotTouch 1
            dict set buffered $inst [[$inst getMaster] getName]
        }
        dict unset unmet $inst
    }

    # the clock tree stage's setup repair gives area back by downsizing and took every one of them back to
    # its weak drive, so the gates are kept from later changes. Flops are left out: they must stay free for the
    # scan chains and the tree, and the weakest of them meets the rule at its own loads once repair has
    # buffered the long nets.
    set sizes [open $reports/$tap_stage.taps.txt w]
    set kinds {}
    dict for {inst from} $upsized {
        $inst setDoNotTouch 1
        set to [[$inst getMaster] getName]
        dict incr kinds "$from $to"
        puts $sizes "[$inst getName] $from $to"
    }
    set exempt_kinds {}
    dict for {inst entry} $exempt {
        puts $sizes "exempt [$inst getName] [[$inst getMaster] getName] [lindex $entry 0] ns own [lindex $entry 1] fF"
        dict incr exempt_kinds [regsub {_[0-9]+$} [regsub {^.*__} [[$inst getMaster] getName] {}] {}]
    }
    dict for {inst master} $buffered {
        puts $sizes "buffered [$inst getName] $master"
    }
    dict for {inst entry} $unmet {
        puts $sizes "unmet [$inst getName] [[$inst getMaster] getName] [lindex $entry 0] ns own [lindex $entry 1] fF"
    }
    close $sizes
    utl::report [format "spares: tap rule %.2f fF spare input (%s A) and %g um of wire (%.2f fF) within %g ns" \
        [expr {$tap_load * 1e3}] $buffer $tap_length [expr {$tap_wire * 1e3}] $tap_slew]
    dict for {change count} $kinds {
        utl::report "spares: $count [lindex $change 0] to [lindex $change 1]"
    }
    utl::report [format "spares: %d control cells upsized for a tap, %.1f um2 added" [dict size $upsized] $added_area]
    utl::report "spares: [dict size $buffered] control cells drive their loads through a tap buffer"
    utl::report "spares: [dict size $exempt] control cells exempt, over the limit at every drive with no wire:\
        [join [lmap {kind count} $exempt_kinds { string cat $kind " " $count }] ", "]"
    if {[dict size $unmet]} {
        utl::warn FLW 50 "[dict size $unmet] control cells meet the tap rule at no drive of their kind, though\
            not exempt: [lmap inst [dict keys $unmet] { $inst getName }]"
    }
}
