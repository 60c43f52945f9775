# supply connections
add_global_connection -net VDD -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -pin_pattern {^VPB$}
add_global_connection -net VSS -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -pin_pattern {^VNB$}
add_global_connection -net VDD -pin_pattern {^vccd1$}
add_global_connection -net VSS -pin_pattern {^vssd1$}
add_global_connection -net VDD -pin_pattern {^VDD$}
add_global_connection -net VSS -pin_pattern {^VSS$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# top grid
# met5 straps run the full width to the west and east edges, where the grid is fed; met4 straps and the
# met1 rails serve the rows and stop at the macros
define_pdn_grid -name top -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid top -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid top -layer met4 -width 1.6 -pitch 54.4 -offset 13.6
add_pdn_stripe -grid top -layer met5 -width 3.2 -pitch 54.4 -offset 13.6 -extend_to_boundary
add_pdn_connect -grid top -layers {met1 met4}
add_pdn_connect -grid top -layers {met4 met5}

# SRAMs
# their supply pins are met4 bars along the west and east edges, which the met5 straps cross
define_pdn_grid -name sram -macro -cells {sky130_sram_2kbyte_1rw1r_32x512_8} -halo 2.0 -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}

# lanes
# the lane's own grid ends in met4 straps, joined from the met5 straps above
define_pdn_grid -name lane -macro -cells {bpa_lane} -halo 2.0 -grid_over_boundary
add_pdn_connect -grid lane -layers {met4 met5}

pdngen -dont_add_pins

# feed pins
# each met5 strap gets a pin where it meets the west or east edge, as a chip grid would join it there
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set feed_length [expr {round(10.0 * $dbu)}]
set met5 [[[ord::get_db] getTech] findLayer met5]
foreach name {VDD VSS} {
    set net [$block findNet $name]
    set port [odb::dbBTerm_create $net $name]
    $port setSigType [$net getSigType]
    $port setIoType INOUT
    $port setSpecial
    set feeds 0
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {[$box getTechLayer] ne $met5 || [$box isVia]} continue
            foreach {edge x0 x1} [list west [$die xMin] [expr {[$die xMin] + $feed_length}] \
                    east [expr {[$die xMax] - $feed_length}] [$die xMax]] {
                if {[$box xMin] <= $x0 && [$box xMax] >= $x1} {
                    set pin [odb::dbBPin_create $port]
                    odb::dbBox_create $pin $met5 $x0 [$box yMin] $x1 [$box yMax]
                    $pin setPlacementStatus FIRM
                    incr feeds
                }
            }
        }
    }
    if {$feeds == 0} {
        utl::error FLW 10 "no met5 strap of $name reaches the die edge"
    }
    utl::report "pdn: $name fed at $feeds strap ends"
}
