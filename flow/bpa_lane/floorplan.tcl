set site [[lindex [[ord::get_db] getLibs] 0] findSite $::env(SITE)]
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]

proc master_area {master} {
    upvar dbu dbu
    expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}
}

# cell area
# each flop counts at the size of the scan flop that replaces it after the floorplan
set cell_area 0.0
set flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    foreach pattern $::env(SCAN_FLOP_PATTERN) {
        if {[string match $pattern $name]} {
            set master [[ord::get_db] findMaster [string map $::env(SCAN_NAME_MAP) $name]]
            incr flops
            break
        }
    }
    set cell_area [expr {$cell_area + [master_area $master]}]
}

# core size
# the width is fixed by the top's columns, and every row carries two end caps and a tap every
# two tap distances
set die_width [expr {$::env(FLOORPLAN_DIE_SITES) * $site_width}]
set margin_x [expr {$::env(FLOORPLAN_MARGIN_SITES) * $site_width}]
set margin_y [expr {$::env(FLOORPLAN_MARGIN_ROWS) * $row_height}]
set core_width [expr {$die_width - 2 * $margin_x}]
set tap [master_area [[ord::get_db] findMaster $::env(TAP_CELL)]]
set endcap [master_area [[ord::get_db] findMaster $::env(ENDCAP_CELL)]]
set taps_per_row [expr {floor($core_width / (2.0 * $::env(TAP_DISTANCE))) + 1}]
set row_overhead [expr {2 * $endcap + $taps_per_row * $tap}]
set utilization [expr {$::env(FLOORPLAN_UTILIZATION) / 100.0}]
set rows [expr {int(ceil($cell_area / ($utilization * $core_width * $row_height - $row_overhead)))}]
set core_height [expr {$rows * $row_height}]
utl::report [format "floorplan: %d flops, cells %.0f um2 as scan, %d rows of %.2f um at %.0f%%" \
    $flops $cell_area $rows $core_width [expr {100 * $utilization}]]

initialize_floorplan -site $::env(SITE) \
    -die_area [list 0 0 $die_width [expr {$core_height + 2 * $margin_y}]] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source $::env(TRACKS_FILE)

tapcell -distance $::env(TAP_DISTANCE) -tapcell_master $::env(TAP_CELL) -endcap_master $::env(ENDCAP_CELL)

# pins
# the north edge faces the line banks and crossbar band; the south edge faces the lane's own
# accumulator SRAM, which the top centres under the lane unmirrored with dout1 on its north edge
proc ports {patterns} {
    set names {}
    foreach pattern $patterns {
        foreach port [get_ports $pattern] {
            lappend names [get_full_name $port]
        }
    }
    return [lsort -dictionary $names]
}

read_lef $::env(FLOORPLAN_ACC_SRAM_LEF)
set sram [[ord::get_db] findMaster $::env(SRAM_MASTER)]
set sram_inset [expr {round(($die_width - [$sram getWidth] / double($dbu)) / 2 / $site_width) * $site_width}]
set dout_x {}
foreach mterm [$sram getMTerms] {
    if {[regexp {^dout1\[(\d+)\]$} [$mterm getName] -> bit]} {
        set box [$mterm getBBox]
        dict set dout_x $bit [expr {$sram_inset + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    }
}
set dout_west [expr {[tcl::mathfunc::min {*}[dict values $dout_x]] - 2 * $site_width}]
set dout_east [expr {[tcl::mathfunc::max {*}[dict values $dout_x]] + 2 * $site_width}]

# read data comes straight up from the macro's dout1 pins, each bit over its own pin; port 0 lies on
# the macro's west and south edges and the rest of port 1 on its east edge; clock, reset and test come
# up the channel west of the macro
dict for {bit x} $dout_x {
    set_io_pin_constraint -pin_names [ports "acc_dout1\\\[$bit\\\]"] \
        -region bottom:[expr {$x - 2 * $site_width}]-[expr {$x + 2 * $site_width}]
}
set_io_pin_constraint -pin_names [ports {acc_csb1 acc_addr1[*]}] -region bottom:$dout_east-[expr {$die_width - $margin_x}]
set_io_pin_constraint -pin_names [ports {acc_csb0 acc_web0 acc_addr0[*] acc_din0[*] dr_*}] \
    -region bottom:$sram_inset-$dout_west
set_io_pin_constraint -pin_names [ports {core_clk core_rst_n scan_en test_mode scan_in[*] scan_out[*]}] \
    -region bottom:$margin_x-$sram_inset
set_io_pin_constraint -pin_names [ports {geo_* ctl_* gq_* gd_*}] -region top:*
place_pins -hor_layers [lindex $::env(FLOORPLAN_PIN_LAYERS) 0] -ver_layers [lindex $::env(FLOORPLAN_PIN_LAYERS) 1] \
    -corner_avoidance $margin_x
