# wiring of the revision field
# the landing pins and keep-outs give way to the drawn wiring: each output's wiring to its pad, and on the net
# that the read logic takes, the landing via and the jumper to its output's pad; the slot's blockage then
# leaves the drawn pads free
foreach keepout $revision_keepouts {
    odb::dbObstruction_destroy $keepout
}
dict for {bit tie} [revision_ties $block] {
    lassign [dict get $revision_nets $bit] read read_net other other_net
    odb::dbBTerm_destroy [$block findBTerm revision_landing_$bit]
    [$tie findITerm $read] connect $read_net
    [$tie findITerm $other] connect $other_net
    if {[$read_net getWire] eq "NULL" || [$other_net getWire] ne "NULL"} {
        utl::error FLW 89 "revision: bit $bit is not routed to its landing via alone"
    }
    set encoder [odb::dbWireEncoder]
    $encoder append [$read_net getWire]
    revision_jumper $encoder $tie $read
    revision_stub $encoder $tie $read
    $encoder end
    $encoder begin [odb::dbWire_create $other_net]
    revision_stub $encoder $tie $other
    $encoder end
    revision_blockage $block $tie
}
