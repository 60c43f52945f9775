source flow/bpa_top/revision_geometry.tcl

# landing pins
# the router takes each bit's net to a pin at its landing via, not to the tie cell, whose outputs are let go
# meanwhile, and keeps clear of the metal that the outputs' wiring will take; on a routed layout the bits'
# wiring is taken off first and the slots blocked whole, since a router may reroute a net that it did not lay
foreach {layer adjustment} $::env(ROUTE_LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
set revision_nets {}
set revision_keepouts {}
dict for {bit tie} [revision_ties $block] {
    lassign [revision_outputs $tie] read other
    foreach pin {HI LO} {
        set wire [[[$tie findITerm $pin] getNet] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    lassign [revision_slot $tie] x0 y0 x1 y1
    foreach obstruction [revision_blockages $block] {
        set box [$obstruction getBBox]
        if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
            odb::dbObstruction_destroy $obstruction
        }
    }
    foreach layer $revision_layers {
        odb::dbObstruction_create $block [revision_layer $layer] $x0 $y0 $x1 $y1
    }
    dict set revision_nets $bit [list $read [[$tie findITerm $read] getNet] $other [[$tie findITerm $other] getNet]]
    foreach pin {HI LO} {
        [$tie findITerm $pin] disconnect
        dict for {layer box} [revision_stub_boxes $tie $pin] {
            lappend revision_keepouts [odb::dbObstruction_create $block [revision_layer $layer] {*}$box]
        }
    }
    set landing [odb::dbBTerm_create [lindex [dict get $revision_nets $bit] 1] revision_landing_$bit]
    $landing setIoType INPUT
    set landing_pin [odb::dbBPin_create $landing]
    odb::dbBox_create $landing_pin [revision_layer met2] \
        {*}[revision_via_box M2M3_PR met2 {*}[dict get [revision_points $tie] landing]]
    $landing_pin setPlacementStatus FIRM
}
global_route -end_incremental
