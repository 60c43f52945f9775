# spare cell groups
# each group holds the cells of SPARE_GROUP, and ties every input through its own tie cell
set spare_cells {}
foreach entry $::env(SPARE_GROUP) {
    lassign [split $entry :] kind name count
    for {set i 0} {$i < $count} {incr i} {
        lappend spare_cells $kind $name
    }
}
foreach kind {tie flop} {
    if {$kind ni $spare_cells} {
        utl::error FLW 45 "a spare group has no $kind"
    }
}

# the grid aims a little inside the reach, since distances are taken between cell centres
set spare_reach [expr {$::env(SPARE_REACH) - 5.0}]

set site [[lindex [[ord::get_db] getLibs] 0] findSite $::env(SITE)]
set site_width [$site getWidth]
set row_height [$site getHeight]

proc is_padded {master} {
    foreach pattern $::env(PADDED_CELLS) {
        if {[string match $pattern $master]} {
            return 1
        }
    }
    return 0
}

# group length
# the cells, a padding site each side of the tie cell, the taps that fall among them and an end cap
set cell_length 0
foreach {kind name} $spare_cells {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        utl::error FLW 40 "spare cell $name is not in the libraries"
    }
    set cell_length [expr {$cell_length + [$master getWidth]}]
}
set tap_width [[[ord::get_db] findMaster $::env(TAP_CELL)] getWidth]
set endcap_width [[[ord::get_db] findMaster $::env(ENDCAP_CELL)] getWidth]
set taps [expr {int(ceil($cell_length / double($dbu) / $::env(TAP_DISTANCE))) + 1}]
set group_length [expr {$cell_length + 2 * $site_width + $taps * $tap_width + $endcap_width}]

# cells that a group must keep clear of
# taps, end caps and every fixed cell, by row; rows already stop short of the macros and their halos
set taken {}
foreach inst [$block getInsts] {
    if {[$inst isBlock] || [$inst getPlacementStatus] ni {FIRM LOCKED}} continue
    set box [$inst getBBox]
    set pad [expr {[is_padded [[$inst getMaster] getName]] ? $site_width : 0}]
    dict lappend taken [$box yMin] [list [expr {[$box xMin] - $pad}] [expr {[$box xMax] + $pad}]]
}

proc is_free {y x0 x1} {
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

# regions
# stacks of rows of one extent, so that the bands across the core, the strips beside the macros, the gaps
# between them and the channels between lanes each come out as a rectangle of their own
set stacks {}
foreach row [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} [$block getRows]] {
    set box [$row getBBox]
    set key [list [$box xMin] [$box xMax]]
    set joined 0
    if {[dict exists $stacks $key]} {
        set list [dict get $stacks $key]
        set last [lindex $list end]
        if {[lindex $last 1] == [$box yMin]} {
            lset last 1 [$box yMax]
            lset last 2 [concat [lindex $last 2] [list $row]]
            lset list end $last
            dict set stacks $key $list
            set joined 1
        }
    }
    if {!$joined} {
        dict lappend stacks $key [list [$box yMin] [$box yMax] [list $row]]
    }
}
set regions {}
set core_x0 {}
set core_x1 {}
dict for {key list} $stacks {
    lassign $key x0 x1
    foreach stack $list {
        lassign $stack y0 y1 rows
        lappend regions [list $x0 $y0 $x1 $y1 $rows]
        set core_x0 [expr {$core_x0 eq "" ? $x0 : min($core_x0, $x0)}]
        set core_x1 [expr {$core_x1 eq "" ? $x1 : max($core_x1, $x1)}]
    }
}

# region names
# bands across the core are south, north and band1, band2 and so on between them from the south; other
# regions take the number of bands below them, as west1, gap1a, gap1b, east1, and a core of one band is core
set bands [lsort -integer -index 1 [lmap region $regions {
    expr {[lindex $region 0] == $core_x0 && [lindex $region 2] == $core_x1 ? $region : [continue]}
}]]
set named {}
set named_regions {}
foreach region [lsort -integer -index 1 [lsort -integer -index 0 $regions]] {
    lassign $region x0 y0 x1 y1
    set below [llength [lmap band $bands { expr {[lindex $band 1] < $y0 ? $band : [continue]} }]]
    if {$x0 == $core_x0 && $x1 == $core_x1} {
        if {[llength $bands] == 1} {
            set name core
        } elseif {$below == 0} {
            set name south
        } elseif {$below == [llength $bands] - 1} {
            set name north
        } else {
            set name band$below
        }
    } elseif {$x0 == $core_x0} {
        set name west$below
    } elseif {$x1 == $core_x1} {
        set name east$below
    } else {
        set letters [expr {[dict exists $named gap$below] ? [dict get $named gap$below] : 0}]
        dict set named gap$below [expr {$letters + 1}]
        set name gap$below[string index abcdefghijklmnopqrstuvwxyz $letters]
    }
    lappend named_regions [list $name {*}$region]
}

# group grid of a region
# rows of groups, either aligned or every other row shifted by half a pitch and one group longer, in the
# fewest groups whose farthest point stays within reach; that point lies on the region's edge between
# two groups of an outer row, or between rows. Returns the group centres from the region's corner.
proc group_grid {width height group_width group_height reach} {
    set best {}
    for {set rows 1} {$rows <= 8} {incr rows} {
        foreach staggered {0 1} {
            if {$staggered && $rows < 2} continue
            set worst Inf
            for {set n 1} {$n <= 200 && $worst > $reach} {incr n} {
                set gap [expr {max(0.0, $width / (2.0 * $n) - $group_width / 2.0)}]
                if {$staggered} {
                    set edge [expr {max($group_height / 2.0, ($height - ($rows - 1) * $gap) / (2.0 * $rows))}]
                    set pitch [expr {($height - 2 * $edge) / ($rows - 1)}]
                    set worst [expr {max($gap + $edge - $group_height / 2.0, ($gap + $pitch - $group_height) / 2.0)}]
                } else {
                    set edge [expr {$height / (2.0 * $rows)}]
                    set pitch [expr {2 * $edge}]
                    set worst [expr {$gap + max(0.0, $edge - $group_height / 2.0)}]
                }
            }
            if {$worst > $reach} continue
            incr n -1
            set count [expr {$rows * $n + ($staggered ? ($rows + 1) / 2 : 0)}]
            if {$best eq "" || $count < [lindex $best 0] || ($count == [lindex $best 0] && $worst < [lindex $best 1])} {
                set best [list $count $worst $rows $n $staggered $edge $pitch]
            }
        }
    }
    if {$best eq ""} {
        return {}
    }
    lassign $best count worst rows n staggered edge pitch
    set centres {}
    for {set k 0} {$k < $rows} {incr k} {
        set y [expr {$edge + $k * $pitch}]
        if {$staggered && $k % 2 == 0} {
            for {set c 0} {$c <= $n} {incr c} {
                set x [expr {min(max($c * $width / $n, $group_width / 2.0), $width - $group_width / 2.0)}]
                lappend centres [list $k $c $x $y]
            }
        } else {
            for {set c 0} {$c < $n} {incr c} {
                lappend centres [list $k $c [expr {($c + 0.5) * $width / $n}] $y]
            }
        }
    }
    return $centres
}

# group placement
# the widest cells go first, each on the first free sites from the group's start in the row nearest its
# centre, so that the narrow ones fill the gaps between taps; what does not fit goes on in the next
# nearest row, where the region is narrower than the group
proc place_group {group members rows x0 x1 centre_x centre_y} {
    upvar block block taken taken site_width site_width group_length group_length
    set sorted [lsort -real -index 0 [lmap row $rows {
        set box [$row getBBox]
        list [expr {abs(([$box yMin] + [$box yMax]) / 2.0 - $centre_y)}] $row
    }]]
    set start [expr {max($x0, min(round($centre_x - $group_length / 2.0), $x1 - $group_length))}]
    set start [expr {$x0 + (($start - $x0) / $site_width) * $site_width}]
    set cells [lsort -integer -decreasing -index 2 [lmap {kind name} $members {
        list $kind $name [[[ord::get_db] findMaster $name] getWidth]
    }]]
    set placed {}
    set counts {}
    foreach entry $sorted {
        set row [lindex $entry 1]
        set box [$row getBBox]
        set y [$box yMin]
        set first [expr {$x0 + ((max($start, [$box xMin]) - $x0 + $site_width - 1) / $site_width) * $site_width}]
        set left {}
        foreach cell $cells {
            lassign $cell kind name width
            set pad [expr {[is_padded $name] ? $site_width : 0}]
            set x [expr {$first + $pad}]
            while {$x + $width + $pad <= [$box xMax] && ![is_free $y [expr {$x - $pad}] [expr {$x + $width + $pad}]]} {
                incr x $site_width
            }
            if {$x + $width + $pad > [$box xMax]} {
                lappend left $cell
                continue
            }
            set index [expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}]
            dict set counts $kind [expr {$index + 1}]
            set inst [odb::dbInst_create $block [[ord::get_db] findMaster $name] spare_${group}_$kind$index]
            $inst setOrient [$row getOrient]
            $inst setLocation $x $y
            $inst setPlacementStatus FIRM
            dict lappend taken $y [list [expr {$x - $pad}] [expr {$x + $width + $pad}]]
            lappend placed $kind $inst
        }
        set cells $left
        if {![llength $cells]} {
            return $placed
        }
    }
    utl::error FLW 41 "no room for spare group $group in rows from [expr {$x0 / double($::dbu)}] to [expr {$x1 / double($::dbu)}] um"
}

# clocks and scan enable
# the flops take the clock port's own net, ahead of every gate, and the scan enable net of the nearest
# scan flop, since placement has already buffered the scan enable
set clocks {}
foreach entry $::env(SCAN_CHAINS) {
    set clock [lindex [split $entry :] 1]
    if {$clock ni $clocks} {
        lappend clocks $clock
    }
}
set domain_of {}
foreach clock $clocks {
    set port [$block findBTerm $clock]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        utl::error FLW 42 "no net on clock port $clock"
    }
    foreach cell [all_registers -cells -edge_triggered -clock $clock] {
        dict set domain_of [sta::sta_to_db_inst $cell] $clock
    }
}
set scan_flops {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL" || ![dict exists $domain_of $inst]} continue
    set enable [[$inst findITerm SCE] getNet]
    if {$enable eq "NULL"} {
        utl::error FLW 43 "[$inst getName] has no scan enable"
    }
    set box [$inst getBBox]
    lappend scan_flops [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
        [dict get $domain_of $inst] $enable]
}
set domain_flops [dict create {*}[concat {*}[lmap clock $clocks { list $clock {} }]]]
foreach flop $scan_flops {
    dict lappend domain_flops [lindex $flop 2] [lrange $flop 0 1]
}
set main_clock [lindex $clocks 0]
foreach clock $clocks {
    if {[llength [dict get $domain_flops $clock]] > [llength [dict get $domain_flops $main_clock]]} {
        set main_clock $clock
    }
}

# groups
set groups {}
foreach region $named_regions {
    lassign $region name x0 y0 x1 y1 rows
    set width [expr {($x1 - $x0) / double($dbu)}]
    set height [expr {($y1 - $y0) / double($dbu)}]
    set length [expr {$group_length / double($dbu)}]
    set usable [expr {$width - 4 * $site_width / double($dbu)}]
    set group_rows [expr {$usable >= $length ? 1 : int(ceil($length / max($usable, 1.0)))}]
    set centres [group_grid $width $height [expr {min($length, $width)}] \
        [expr {$group_rows * $row_height / double($dbu)}] $spare_reach]
    if {![llength $centres]} {
        utl::error FLW 44 "region $name of $width by $height um has no grid within reach"
    }
    foreach centre $centres {
        lassign $centre k c x y
        set group ${name}_${k}_$c
        set centre_x [expr {$x0 + round($x * $dbu)}]
        set centre_y [expr {$y0 + round($y * $dbu)}]
        set cells [place_group $group $spare_cells $rows $x0 $x1 $centre_x $centre_y]
        lappend groups [list $group $name $cells]
    }
}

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
    set slow [sta::find_corner slow]
    set buffer [lindex $spare_cells [expr {[lsearch -exact $spare_cells buf] + 1}]]
    if {$buffer eq ""} {
        utl::error FLW 53 "a spare group has no buf"
    }
    set tap_load [pin_load $buffer A]
    set wire_capacitance [expr {[rsz::wire_signal_capacitance $slow] * 1e6}]
    set wire_resistance [expr {[rsz::wire_signal_resistance $slow] * 1e-6}]
    set tap_length $::env(SPARE_CONTROL_REACH)
    set tap_wire [expr {$wire_capacitance * $tap_length}]

    estimate_parasitics -placement
    # a larger drive loads the cells that drive it and eases the cells that it drives, so the search
    # repeats until nothing changes
    for {set pass 0} {$pass < 6} {incr pass} {
        set loads {}
        set changed 0
        dict for {inst flag} $control {
            if {[is_clock_cell $inst] || [$inst findITerm CLK] ne "NULL" || [dict exists $unmet $inst] \
                || [dict exists $exempt $inst] \
                || [tap_slew_of $inst $tap_length] <= $tap_slew} continue
            set master [$inst getMaster]
            set drives [drives_of [$master getName]]
            set found ""
            if {![$inst isDoNotTouch] && [$inst getPlacementStatus] ni {FIRM LOCKED}} {
                foreach other [lrange $drives [expr {[lsearch -exact $drives [$master getName]] + 1}] end] {
                    $inst swapMaster [[ord::get_db] findMaster $other]
                    if {[tap_slew_of $inst $tap_length] <= $tap_slew} {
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

    # the clock tree stage's setup repair gives area back by downsizing and took every one of them back to
    # its weak drive, so the gates are kept from later changes. Flops are left out: they must stay free for the
    # scan chains and the tree, and the weakest of them meets the rule at its own loads once repair has
    # buffered the long nets.
    set sizes [open $reports/6_scan_stitch.taps.txt w]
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
    utl::report "spares: [dict size $exempt] control cells exempt, over the limit at every drive with no wire:\
        [join [lmap {kind count} $exempt_kinds { string cat $kind " " $count }] ", "]"
    if {[dict size $unmet]} {
        utl::warn FLW 50 "[dict size $unmet] control cells meet the tap rule at no drive of their kind, though\
            not exempt: [lmap inst [dict keys $unmet] { $inst getName }]"
    }
}

# control groups
# each region's control cells are covered from the west: the next group lies nearly as far east as still
# reaches the westernmost cell left, in the row that the cells near it centre on. The aim is further inside the
# reach, since legalization and repair move cells.
set control_reach [expr {[llength $control_units] ? $::env(SPARE_CONTROL_REACH) - 35.0 : 0}]
# control groups hold no flops, since each is a clock sink that the tree must balance, and the grid's own
# groups give every cell a flop within the level's reach
set control_spare_cells [concat {*}[lmap {kind name} $spare_cells { expr {$kind eq "flop" ? [continue] : [list $kind $name]} }]]
proc centre_of {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc group_points {cells} {
    lmap {kind inst} $cells { centre_of $inst }
}

proc nearest_group {x y points} {
    set best Inf
    foreach point $points {
        lassign $point gx gy
        set best [expr {min($best, abs($gx - $x) + abs($gy - $y))}]
    }
    return $best
}

proc uncovered {points group reach} {
    lmap point $points { expr {[nearest_group {*}$point $group] > $reach ? $point : [continue]} }
}

proc region_of {x y} {
    upvar named_regions named_regions
    set best ""
    foreach region $named_regions {
        lassign $region name x0 y0 x1 y1
        set distance [expr {max(0, $x0 - $x, $x - $x1) + max(0, $y0 - $y, $y - $y1)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $region]
        }
    }
    lindex $best 1
}

# a cell that global placement left over a macro is taken at the nearest point of its region's rows,
# where legalization will put it
set control_cells {}
dict for {inst flag} $control {
    lassign [centre_of $inst] x y
    lassign [region_of $x $y] name x0 y0 x1 y1
    dict lappend control_cells $name [list [expr {min(max($x, $x0), $x1)}] [expr {min(max($y, $y0), $y1)}]]
}
set points_of_groups [concat {*}[lmap entry $groups { group_points [lindex $entry 2] }]]
set reach [expr {round($control_reach * $dbu)}]
set length [expr {$group_length}]
set control_groups 0
# a second pass covers the cells that a group displaced by fixed cells left out of reach, with groups
# centred on them
foreach pass {1 2} {
    dict for {name points} $control_cells {
        lassign [lsearch -inline -index 0 $named_regions $name] name x0 y0 x1 y1 rows
        set left [lsort -integer -index 0 [uncovered $points $points_of_groups $reach]]
        while {[llength $left]} {
            lassign [lindex $left 0] px py
            set near [lmap point $left {
                lassign $point x y
                expr {$x <= $px + $length + $reach && abs($y - $py) <= $reach ? $y : [continue]}
            }]
            set median [lindex [lsort -integer $near] [expr {[llength $near] / 2}]]
            set centre_y [expr {min(max($median, $py - $reach / 2), $py + $reach / 2)}]
            set west [expr {$pass == 1 ? $px + round(0.8 * ($reach - abs($py - $centre_y))) : $px - $length / 2}]
            set centre_x [expr {min(max($west + $length / 2, $x0 + $length / 2), $x1 - $length / 2)}]
            set group ${name}_control_$control_groups
            set cells [place_group $group $control_spare_cells $rows $x0 $x1 $centre_x $centre_y]
            lappend groups [list $group $name $cells]
            set placed [group_points $cells]
            lappend points_of_groups {*}$placed
            incr control_groups
            set left [uncovered [lrange $left 1 end] $placed $reach]
        }
    }
}

set control_worst 0
dict for {name points} $control_cells {
    foreach point $points {
        set control_worst [expr {max($control_worst, [nearest_group {*}$point $points_of_groups] / double($dbu))}]
    }
}
if {[llength $control_units]} {
    utl::report [format "spares: %d control cells, %d groups among them, farthest %.1f um" \
        [dict size $control] $control_groups $control_worst]
}

# clock of each group
# a group takes the clock of the design flop nearest it, and the group nearest the middle of each other
# domain's flops takes that domain, so that every domain has spare flops on its own chains
proc group_centre {cells} {
    set xs {}
    set ys {}
    foreach {kind inst} $cells {
        set box [$inst getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
        [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
}

set group_clocks {}
set group_enables {}
foreach entry $groups {
    lassign $entry group name cells
    lassign [group_centre $cells] gx gy
    set nearest ""
    foreach flop $scan_flops {
        lassign $flop x y clock enable
        set distance [expr {abs($x - $gx) + abs($y - $gy)}]
        if {$nearest eq "" || $distance < $nearest} {
            set nearest $distance
            dict set group_clocks $group $clock
            dict set group_enables $group $enable
        }
    }
}
foreach domain $clocks {
    set points [dict get $domain_flops $domain]
    if {$domain eq $main_clock || ![llength $points]} continue
    set mx [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / [llength $points]}]
    set my [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / [llength $points]}]
    set nearest ""
    foreach entry $groups {
        lassign $entry group name cells
        if {"flop" ni $cells} continue
        lassign [group_centre $cells] gx gy
        set distance [expr {abs($mx - $gx) + abs($my - $gy)}]
        if {$nearest eq "" || $distance < $nearest} {
            set nearest $distance
            set closest $group
        }
    }
    dict set group_clocks $closest $domain
}

# ties and connections
# gate inputs and the flops' data go to the tie cell's low output, the flops' reset to its high output;
# gates and tie cells are kept from every later change, while the flops stay free, since the tree builder
# cannot connect a kept flop's clock
set report [open $reports/6_scan_stitch.spares.txt w]
foreach entry $groups {
    lassign $entry group name cells
    set tie [lindex $cells [expr {[lsearch -exact $cells tie] + 1}]]
    set low [odb::dbNet_create $block spare_${group}_low]
    set high [odb::dbNet_create $block spare_${group}_high]
    [$tie findITerm LO] connect $low
    [$tie findITerm HI] connect $high
    $tie setDoNotTouch 1
    set clock [dict get $group_clocks $group]
    foreach {kind inst} $cells {
        if {$kind eq "tie"} continue
        if {$kind eq "flop"} {
            [$inst findITerm D] connect $low
            [$inst findITerm RESET_B] connect $high
            [$inst findITerm SCE] connect [dict get $group_enables $group]
            [$inst findITerm CLK] connect [[$block findBTerm $clock] getNet]
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                $iterm connect $low
            }
        }
        $inst setDoNotTouch 1
    }
    $low setDoNotTouch 1
    $high setDoNotTouch 1
    lassign [group_centre $cells] gx gy
    puts $report [format "%s %s %.2f %.2f %s" $group $name [expr {$gx / double($dbu)}] [expr {$gy / double($dbu)}] $clock]
}
close $report
utl::report "spares: [llength $groups] groups in [llength $named_regions] regions"
