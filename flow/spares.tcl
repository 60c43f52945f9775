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

# control logic and its sizing for a tap, on placement parasitics
if {[info exists ::env(SPARE_CONTROL_UNITS)] && [llength $::env(SPARE_CONTROL_UNITS)]} {
    estimate_parasitics -placement
}
set tap_stage 6_scan_stitch
source flow/tap_sizing.tcl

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
