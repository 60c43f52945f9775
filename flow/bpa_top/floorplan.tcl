set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach lib [[ord::get_db] getLibs] {
    if {[set site [$lib findSite unithd]] ne "NULL"} break
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]

proc snap {value step} {
    expr {round($value / $step) * $step}
}

proc snap_down {value step} {
    expr {floor($value / $step + 1e-6) * $step}
}

# macros by master
set sram_master sky130_sram_2kbyte_1rw1r_32x512_8
set lane_master bpa_lane
set line_banks {}
set acc_banks {}
set lanes {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        continue
    }
    set name [$inst getName]
    if {[$master getName] eq $sram_master && [regexp {line_bank(\d+)} $name -> index]} {
        dict set line_banks $index $inst
    } elseif {[$master getName] eq $sram_master && [regexp {acc_bank(\d+)} $name -> index]} {
        dict set acc_banks $index $inst
    } elseif {[$master getName] eq $lane_master && [regexp {u_lane(\d+)} $name -> index]} {
        dict set lanes $index $inst
    } else {
        utl::error FLW 1 "macro [$inst getName] of [$master getName] has no place in the floorplan"
    }
}
foreach group {line_banks acc_banks lanes} {
    if {[dict size [set $group]] != 4} {
        utl::error FLW 2 "expected four $group, found [dict size [set $group]]"
    }
}

set sram [[ord::get_db] findMaster $sram_master]
set sram_width [expr {[$sram getWidth] / double($dbu)}]
set sram_height [expr {[$sram getHeight] / double($dbu)}]
set lane [[ord::get_db] findMaster $lane_master]
set lane_width [expr {[$lane getWidth] / double($dbu)}]
set lane_height [expr {[$lane getHeight] / double($dbu)}]

# die and core
# both are release 1.0's, so that the top drops in for it; the core's margins are whole sites and rows, so
# the tracks and the rows stay in step
initialize_floorplan -site unithd -die_area $::env(FLOORPLAN_DIE_AREA) -core_area $::env(FLOORPLAN_CORE_AREA)
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]

make_tracks li1 -x_offset 0.23 -x_pitch 0.46 -y_offset 0.17 -y_pitch 0.34
make_tracks met1 -x_offset 0.17 -x_pitch 0.34 -y_offset 0.17 -y_pitch 0.34
make_tracks met2 -x_offset 0.23 -x_pitch 0.46 -y_offset 0.23 -y_pitch 0.46
make_tracks met3 -x_offset 0.34 -x_pitch 0.68 -y_offset 0.34 -y_pitch 0.68
make_tracks met4 -x_offset 0.46 -x_pitch 0.92 -y_offset 0.46 -y_pitch 0.92
make_tracks met5 -x_offset 1.70 -x_pitch 3.40 -y_offset 1.70 -y_pitch 3.40

# columns
# line bank j, lane j and accumulator bank j share a column, at a pitch of whole sites
set pitch [expr {$::env(MACRO_PITCH_SITES) * $site_width}]
set channel [expr {$pitch - $lane_width}]
if {$channel > 30.0 + 1e-6 || $channel < 0} {
    utl::error FLW 3 [format "lanes %.2f um wide at a %.2f um pitch leave %.2f um between them" $lane_width $pitch $channel]
}
set span [expr {3 * $pitch + $lane_width}]
set column_x0 [expr {$core_x0 + [snap [expr {($core_width - $span) / 2}] $site_width]}]
set sram_inset [snap [expr {($lane_width - $sram_width) / 2}] $site_width]

# rows of macros
# the height left after the macros is shared between the south band, the crossbar band and the north band;
# a fixed gap lies between each lane and the accumulator bank below it
set gap $::env(LANE_SRAM_GAP)
set free_height [expr {$core_height - 2 * $sram_height - $lane_height - $gap}]
set south_height [expr {$free_height * $::env(SOUTH_BAND_SHARE)}]
set crossbar_height [expr {$free_height * $::env(CROSSBAR_BAND_SHARE)}]

# an SRAM sits on a row edge with its top edge 0.8 to 1.5 um above a 6.9 um line of the die, where its
# upper pins were found to route cleanly; the nearest such row edge is taken
proc sram_row {target} {
    upvar row_height row_height core_y0 core_y0 sram_height sram_height
    set best {}
    for {set step 0} {$step <= 12} {incr step} {
        foreach sign {1 -1} {
            set y [expr {$core_y0 + [snap [expr {$target - $core_y0}] $row_height] + $sign * $step * $row_height}]
            set above [expr {fmod($y + $sram_height, 6.9)}]
            if {$above >= 0.8 && $above <= 1.5} {
                return $y
            }
        }
    }
    return [expr {$core_y0 + [snap [expr {$target - $core_y0}] $row_height]}]
}

set acc_y [sram_row [expr {$core_y0 + $south_height}]]
set lane_y [expr {$core_y0 + [snap [expr {$acc_y + $sram_height + $gap - $core_y0}] $row_height]}]
set line_y [sram_row [expr {$lane_y + $lane_height + $crossbar_height}]]
set north_y [expr {$line_y + $sram_height}]
if {$north_y > $core_y1 - 100.0} {
    utl::error FLW 4 [format "line banks reach %.1f um, too close to the core top at %.1f um" $north_y $core_y1]
}

# macros
# line banks are mirrored about x so that dout1 faces the crossbar, accumulator banks keep dout1 toward their lane
for {set j 0} {$j < 4} {incr j} {
    set x [expr {$column_x0 + $j * $pitch}]
    place_macro -macro_name [[dict get $lanes $j] getName] -location [list $x $lane_y] -orientation R0 -exact
    place_macro -macro_name [[dict get $acc_banks $j] getName] -location [list [expr {$x + $sram_inset}] $acc_y] -orientation R0 -exact
    place_macro -macro_name [[dict get $line_banks $j] getName] -location [list [expr {$x + $sram_inset}] $line_y] -orientation MX -exact
}
foreach inst [concat [dict values $lanes] [dict values $acc_banks] [dict values $line_banks]] {
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    utl::report [format "floorplan: %s %s at %.3f %.3f" [$inst getName] [$inst getOrient] \
        [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}

# rows and taps
# the halo keeps rows off the macro edges, and row pieces too short for a tap are dropped
set halo 2.0
tapcell -distance 14 -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1 \
    -halo_width_x $halo -halo_width_y $halo -row_min_width 14

# starting utilization
set area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
}
utl::report [format "floorplan: cells, taps and macros %.0f um2, %.1f%% of a %.2f x %.2f um core" \
    $area [expr {100 * $area / $core_width / $core_height}] $core_width $core_height]

# channels between macros
# the placer would fill them with logic and crowd their mouths, so only repair buffers may go there
proc channel_blockage {x0 y0 x1 y1} {
    if {$x1 - $x0 > 1.0 && $y1 - $y0 > 1.0} {
        create_blockage -region [list $x0 $y0 $x1 $y1] -soft
    }
}
for {set j 0} {$j < 3} {incr j} {
    set x [expr {$column_x0 + $j * $pitch}]
    set sram_east [expr {$x + $sram_inset + $sram_width}]
    set sram_next [expr {$x + $pitch + $sram_inset}]
    channel_blockage [expr {$sram_east + $halo}] $line_y [expr {$sram_next - $halo}] $north_y
    channel_blockage [expr {$sram_east + $halo}] $acc_y [expr {$sram_next - $halo}] [expr {$acc_y + $sram_height}]
    channel_blockage [expr {$x + $lane_width + $halo}] $lane_y [expr {$x + $pitch - $halo}] [expr {$lane_y + $lane_height}]
}
for {set j 0} {$j < 4} {incr j} {
    set x [expr {$column_x0 + $j * $pitch}]
    channel_blockage [expr {$x + $sram_inset}] [expr {$acc_y + $sram_height + $halo}] \
        [expr {$x + $sram_inset + $sram_width}] [expr {$lane_y - $halo}]
}

# pass-through stations
# each station's flops are held to a box on the north edge at one and two thirds of the width
set station_width 160.0
set station_height 80.0
for {set k 0} {$k < 2} {incr k} {
    set center [expr {$core_x0 + $core_width * ($k + 1) / 3.0}]
    set x0 [snap [expr {$center - $station_width / 2}] $site_width]
    set y1 [snap_down [expr {$core_y1 - 10.0}] $row_height]
    set region [odb::dbRegion_create $block pt_station$k]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round(($y1 - $station_height) * $dbu)}] \
        [expr {round(($x0 + $station_width) * $dbu)}] [expr {round($y1 * $dbu)}]
    set group [odb::dbGroup_create $region pt_station$k]
    set members 0
    foreach inst [$block getInsts] {
        if {[regexp "^u_pt_station$k\[./\]" [$inst getName]]} {
            $group addInst $inst
            incr members
        }
    }
    if {$members == 0} {
        utl::error FLW 5 "no cells of u_pt_station$k"
    }
    utl::report [format "floorplan: pt_station%d holds %d cells at x %.1f" $k $members $x0]
}

source flow/pin_table.tcl
