# die and core
# both are release 1.0's, so that the lane drops in for it
initialize_floorplan -site $::env(SITE) -die_area $::env(FLOORPLAN_DIE_AREA) -core_area $::env(FLOORPLAN_CORE_AREA)
source $::env(TRACKS_FILE)

tapcell -distance $::env(TAP_DISTANCE) -tapcell_master $::env(TAP_CELL) -endcap_master $::env(ENDCAP_CELL)

# starting utilization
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
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
}
set core [$block getCoreArea]
set core_width [expr {[$core dx] / double($dbu)}]
set core_height [expr {[$core dy] / double($dbu)}]
utl::report [format "floorplan: %d flops, cells and taps %.0f um2 as scan, %.1f%% of a %.2f x %.2f um core" \
    $flops $cell_area [expr {100 * $cell_area / $core_width / $core_height}] $core_width $core_height]

source flow/pin_table.tcl
