read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
read_def $::env(METAL_ROUTE_DEF)
source flow/report_stage.tcl
set block [ord::get_db_block]
set folder $::env(METAL_ROUTE_FOLDER)
lassign $::env(METAL_ROUTE_LAYERS) bottom_layer top_layer

set stream [open $::env(METAL_ROUTE_NETS)]
set routed [lsort -unique [regexp -all -inline {\S+} [read $stream]]]
close $stream

# held nets
# every other net becomes special, with its wires and vias as fixed special wiring, because the router moves
# regular wires out of its way whatever their status
set listed {}
foreach name $routed {
    dict set listed $name 1
}
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
set held {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $listed [$net getName]]} continue
    $net setSpecial
    lappend held $net
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set special [odb::dbSWire_create $net FIXED]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            odb::dbSBox_create $special $via {*}[$shape getViaXY] NONE
        } else {
            odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
    }
    odb::dbWire_destroy $wire
}
utl::info FLW 70 "Held [llength $held] nets as special wiring, routing [llength $routed]."

# route on the allowed layers alone
# antennas are cured by the router's own layer changes and bridges, never by diodes
set_routing_layers -signal $bottom_layer-$top_layer
set tech [[ord::get_db] getTech]
set lowest [[$tech findLayer $bottom_layer] getRoutingLevel]
set highest [[$tech findLayer $top_layer] getRoutingLevel]
foreach {layer adjustment} $::env(ROUTE_LAYER_ADJUSTMENTS) {
    set level [[$tech findLayer $layer] getRoutingLevel]
    if {$level >= $lowest && $level <= $highest} {
        set_global_routing_layer_adjustment $layer $adjustment
    }
}
global_route -congestion_iterations $::env(ROUTE_CONGESTION_ITERATIONS) \
    -congestion_report_file $folder/congestion.rpt

# contacts to pins on the layer under the lowest one stay inside the pins, so that the pins' layer is unchanged
set pin_layer [$tech findRoutingLayer [expr {$lowest - 1}]]
set pin_access {}
if {$pin_layer ne "NULL"} {
    set pin_access [list -via_in_pin_bottom_layer [$pin_layer getName] -via_in_pin_top_layer [$pin_layer getName]]
}
detailed_route -output_drc $folder/drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    {*}$pin_access -droute_end_iter $::env(ROUTE_DETAIL_ITERATIONS) -bridge_antennas -no_timing -verbose 1

# results for the stage's own session
set results [open $folder/results.txt w]
puts $results "router_violations [drc_count $folder/drc.rpt]"
foreach name $routed {
    set violations [check_antennas -net $name -report_file $folder/antenna.[string map {/ _} $name].txt]
    puts $results [list antenna $name $violations]
}
close $results

# wiring of the routed nets, as the encoder steps that draw it again
set steps [open $folder/wires.tcl w]
set decoder [odb::dbWireDecoder]
foreach name $routed {
    set wire [[$block findNet $name] getWire]
    if {$wire eq "NULL"} {
        puts $steps [list wire $name {}]
        continue
    }
    set path {}
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        switch $opcode \
            $odb::dbWireDecoder_PATH {
                lappend path [list path [[$decoder getLayer] getName] [$decoder getWireType]]
            } $odb::dbWireDecoder_JUNCTION {
                lappend path [list junction [$decoder getJunctionValue] [$decoder getWireType]]
            } $odb::dbWireDecoder_SHORT {
                lappend path [list short [$decoder getJunctionValue] [[$decoder getLayer] getName] [$decoder getWireType]]
            } $odb::dbWireDecoder_VWIRE {
                lappend path [list virtual [$decoder getJunctionValue] [[$decoder getLayer] getName] [$decoder getWireType]]
            } $odb::dbWireDecoder_POINT {
                lappend path [list point [$decoder getJunctionId] {*}[$decoder getPoint]]
            } $odb::dbWireDecoder_POINT_EXT {
                lappend path [list point [$decoder getJunctionId] {*}[$decoder getPoint_ext]]
            } $odb::dbWireDecoder_TECH_VIA {
                lappend path [list tech_via [$decoder getJunctionId] [[$decoder getTechVia] getName]]
            } $odb::dbWireDecoder_VIA {
                lappend path [list via [$decoder getJunctionId] [[$decoder getVia] getName]]
            } $odb::dbWireDecoder_RECT {
                lappend path [list rect {*}[$decoder getRect]]
            } $odb::dbWireDecoder_ITERM {
                set iterm [$decoder getITerm]
                lappend path [list iterm [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
            } $odb::dbWireDecoder_BTERM {
                lappend path [list bterm [[$decoder getBTerm] getName]]
            } default {
                utl::error FLW 71 "metal route: the wiring of $name holds a step ($opcode) that is not copied."
            }
    }
    puts $steps [list wire $name $path]
}
close $steps

# the routed nets' own DEF entries, for the stage to compare with its splice
# the held nets return to regular nets without wiring first, since DEF has no path for some of their patches
foreach net $held {
    $net destroySWires
    $net clearSpecial
}
write_def $folder/routed.def
