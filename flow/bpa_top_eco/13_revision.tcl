set ::clock_tree_built 1
source flow/open.tcl
source flow/report_stage.tcl
set_propagated_clock [all_clocks]
source flow/bpa_top/revision_geometry.tcl

# revision change
# each bit that differs from the revision asked for moves the read logic's pins to the net of its other
# output and its jumper to that output's pad; only met3 changes, and no router runs
set revision $::env(REVISION_VALUE)
set changes [open $reports/13_revision.changes.txt w]
puts $changes [format "revision 0x%02x" $revision]
set moved 0
set rewired {}
dict for {bit tie} [revision_ties $block] {
    lassign [revision_outputs $tie] read other
    set wanted [expr {($revision >> $bit) & 1 ? "HI" : "LO"}]
    puts $changes "bit $bit from $read to $wanted"
    if {$wanted eq $read} continue
    set read_net [[$tie findITerm $read] getNet]
    set other_net [[$tie findITerm $other] getNet]

    # wiring as drawn
    # the read net holds the router's paths, the landing via with its jumper and its output's own wiring, and
    # the other net its output's own wiring alone
    set paths [revision_paths [$read_net getWire]]
    foreach path [concat [revision_drawn revision_jumper $tie $read] [revision_drawn revision_stub $tie $read]] {
        set index [lsearch -exact $paths $path]
        if {$index < 0} {
            utl::error FLW 91 "revision: the wiring of bit $bit lacks its drawn path $path"
        }
        set paths [lreplace $paths $index $index]
    }
    if {[revision_paths [$other_net getWire]] ne [revision_drawn revision_stub $tie $other]} {
        utl::error FLW 92 "revision: the wiring of [$other_net getName] is not its output's alone"
    }

    # pins of the read logic
    set loads {}
    foreach iterm [$read_net getITerms] {
        if {[$iterm getInst] ne $tie} {
            lappend loads $iterm
        }
    }
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $other_net
        puts $changes "moved [[$iterm getInst] getName]/[[$iterm getMTerm] getName] from [$read_net getName] to [$other_net getName]"
        incr moved
    }

    # wiring of the new value
    odb::dbWire_destroy [$read_net getWire]
    odb::dbWire_destroy [$other_net getWire]
    set encoder [odb::dbWireEncoder]
    $encoder begin [odb::dbWire_create $other_net]
    revision_encode $encoder $paths
    revision_jumper $encoder $tie $other
    revision_stub $encoder $tie $other
    $encoder end
    $encoder begin [odb::dbWire_create $read_net]
    revision_stub $encoder $tie $read
    $encoder end
    lappend rewired [$read_net getName] [$other_net getName]
}

# the value that the layout now reads
set value 0
dict for {bit tie} [revision_ties $block] {
    if {[lindex [revision_outputs $tie] 0] eq "HI"} {
        incr value [expr {1 << $bit}]
    }
}
puts $changes "pins_moved $moved"
puts $changes "nets_rewired [llength $rewired] [join $rewired { }]"
puts $changes [format "reads 0x%02x" $value]
close $changes
if {$value != $revision} {
    utl::error FLW 93 [format "revision: the layout reads 0x%02x, not 0x%02x" $value $revision]
}

source flow/save.tcl

# checks of the changed layout
drt::check_drc -output_file $reports/13_revision.drc.rpt
set antenna_violations [check_antennas -report_file $reports/13_revision.antenna.txt]
extract_corners $stage_output
report_stage 13_revision router_violations [drc_count $reports/13_revision.drc.rpt] \
    antenna_violations $antenna_violations
