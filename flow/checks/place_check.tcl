source flow/checks/read_layout.tcl

# constraints
# every name must match, and no endpoint or port may be left untimed
with_output_to_variable messages { read_sdc $::env(CHECK_SDC) }
set unmatched [regexp -all -line {not found} $messages]
verdict "sdc" [expr {$unmatched == 0}] "$unmatched names that match nothing in $::env(CHECK_SDC)[string trimright "\n$messages"]"
with_output_to_variable setup { check_setup -verbose }
set setup [string trim $setup]
verdict "constrained" [expr {$setup eq ""}] [expr {$setup eq "" ? "every endpoint and port timed" : [join [lrange [split $setup \n] 0 20] \n]}]

# macros
# each is fixed, inside the core, on the manufacturing grid, and clear of the others
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set core [$block getCoreArea]
set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
foreach inst $macros {
    set box [$inst getBBox]
    lassign [$inst getOrigin] x y
    set problems {}
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend problems "status [$inst getPlacementStatus]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend problems "outside the core"
    }
    if {$x % $grid || $y % $grid} {
        lappend problems "off the manufacturing grid"
    }
    foreach other $macros {
        if {$other eq $inst} continue
        set obox [$other getBBox]
        if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
            lappend problems "overlaps [$other getName]"
        }
    }
    verdict "macro [$inst getName]" [expr {![llength $problems]}] [expr {[llength $problems] ? [join $problems ", "] : "legal"}]
}
verdict "macros" 1 "[llength $macros] placed"

# supplies
# every supply pin of every instance is on a supply net of its kind
set unconnected {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
verdict "supplies" [expr {![llength $unconnected]}] \
    "[llength $unconnected] supply pins unconnected [lrange $unconnected 0 9]"
foreach net [list $::env(POWER_NET) $::env(GROUND_NET)] {
    set found [$block findNet $net]
    verdict "supply net $net" [expr {$found ne "NULL" && [llength [$found getBTerms]] > 0 && [llength [$found getSWires]] > 0}] \
        "block pins and grid wires"
}

finish
