source flow/checks/read_layout.tcl
source $::env(CHECK_TARGETS)

set tech [[ord::get_db] getTech]
set die [$block getDieArea]
set core [$block getCoreArea]
proc layer_number {name} {
    upvar tech tech
    [$tech findLayer $name] getRoutingLevel
}
lassign $routing_layers lowest highest
set lowest_level [layer_number $lowest]
set highest_level [layer_number $highest]

# flow settings
proc database_units {microns} {
    upvar dbu dbu
    lmap value $microns { expr {round($value * $dbu)} }
}
set outline_target [concat [database_units $die_area] [database_units $core_area]]
verdict "setting outline" [expr {[concat [database_units $::env(FLOORPLAN_DIE_AREA)] \
    [database_units $::env(FLOORPLAN_CORE_AREA)]] eq $outline_target}] \
    "die $::env(FLOORPLAN_DIE_AREA), core $::env(FLOORPLAN_CORE_AREA), target die $die_area, core $core_area"
verdict "setting layers" [expr {"$::env(MIN_ROUTING_LAYER) $::env(MAX_ROUTING_LAYER)" eq $routing_layers}] \
    "$::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER), target [join $routing_layers { to }]"
set configured {}
foreach entry $::env(SCAN_CHAINS) {
    lappend configured {*}[split $entry :]
}
verdict "setting chains" [expr {$configured eq $scan_chains}] "SCAN_CHAINS $::env(SCAN_CHAINS), target $scan_chains"

# outline
set outline [list [$die xMin] [$die yMin] [$die xMax] [$die yMax] [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
verdict "outline" [expr {$outline eq $outline_target}] \
    "die and core [lmap value $outline { expr {$value / double($dbu)} }] um, target die $die_area, core $core_area"

# utilization
set area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * double([$master getHeight])}]
}
set utilization [expr {100.0 * $area / ([$core dx] * double([$core dy]))}]
lassign $utilization_range least most
verdict "utilization" [expr {$utilization >= $least && $utilization <= $most}] \
    [format "%.1f%% of a %.1f x %.1f um core, target %s to %s%%" $utilization \
        [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}] $least $most]

# pins
set misplaced {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getName] ne $supply_pin_layer} {
                    lappend misplaced "$name on [[$box getTechLayer] getName]"
                }
            }
        }
        continue
    }
    set expected ""
    foreach {edge patterns} $pin_edges {
        foreach pattern $patterns {
            if {$expected eq "" && [string match $pattern $name]} {
                set expected $edge
            }
        }
    }
    set boxes [concat {*}[lmap bpin [$bterm getBPins] { $bpin getBoxes }]]
    if {![llength $boxes]} {
        lappend misplaced "$name has no pin"
        continue
    }
    foreach box $boxes {
        set edges {}
        if {[$box yMax] == [$die yMax]} { lappend edges top }
        if {[$box yMin] == [$die yMin]} { lappend edges bottom }
        if {[$box xMin] == [$die xMin]} { lappend edges left }
        if {[$box xMax] == [$die xMax]} { lappend edges right }
        set level [[$box getTechLayer] getRoutingLevel]
        if {$expected eq "" || $expected ni $edges} {
            lappend misplaced "$name on [expr {[llength $edges] ? $edges : {no edge}}], target [expr {$expected eq {} ? {none} : $expected}]"
        }
        if {$level < $lowest_level || $level > $highest_level} {
            lappend misplaced "$name on [[$box getTechLayer] getName]"
        }
    }
}
verdict "pins" [expr {![llength $misplaced]}] \
    [expr {[llength $misplaced] ? "[llength $misplaced] misplaced: [join [lrange $misplaced 0 9] {; }]" : "[llength [$block getBTerms]] on their edges and layers"}]

# macros and keep-outs
set halo [expr {round($macro_halo * $dbu)}]
set cells {}
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    } elseif {[[$inst getMaster] getType] ni {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
        lappend cells $inst
    }
}
foreach inst $macros {
    set name [$inst getName]
    set expected ""
    foreach {pattern orientation} $macro_orientations {
        if {$expected eq "" && [string match $pattern $name]} {
            set expected $orientation
        }
    }
    verdict "orientation $name" [expr {$expected ne "" && [$inst getOrient] eq $expected}] \
        "[$inst getOrient], target [expr {$expected eq {} ? {none} : $expected}]"
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $halo}]
    set y0 [expr {[$box yMin] - $halo}]
    set x1 [expr {[$box xMax] + $halo}]
    set y1 [expr {[$box yMax] + $halo}]
    set intruders 0
    foreach cell $cells {
        set cbox [$cell getBBox]
        if {[$cbox xMin] < $x1 && $x0 < [$cbox xMax] && [$cbox yMin] < $y1 && $y0 < [$cbox yMax]} {
            incr intruders
        }
    }
    verdict "halo $name" [expr {$intruders == 0}] "$intruders cells within $macro_halo um"
}
verdict "macros" [expr {[llength $macros] >= [llength $macro_orientations] / 2}] \
    "[llength $macros] found, [expr {[llength $macro_orientations] / 2}] patterns"

# routing layers
set off_layers {}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} continue
            set level [[$box getTechLayer] getRoutingLevel]
            if {$level > [layer_number $supply_pin_layer]} {
                lappend off_layers "[$net getName] on [[$box getTechLayer] getName]"
            }
        }
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        foreach shape [$wire getShapes] {
            if {[$shape isVia]} continue
            set level [[$shape getTechLayer] getRoutingLevel]
            if {$level < $lowest_level || $level > $highest_level} {
                lappend off_layers "[$net getName] on [[$shape getTechLayer] getName]"
            }
        }
    }
}
verdict "layers" [expr {![llength $off_layers]}] \
    [expr {[llength $off_layers] ? "[llength $off_layers] off the layers: [lrange [lsort -unique $off_layers] 0 9]" : "signals on [join $routing_layers { to }], supplies up to $supply_pin_layer"}]

# scan chains
# a chain is followed from its scan input through buffers and inverters to the SCD of each flop and on
# from its Q, until it reaches its scan output
proc clock_root {iterm} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "" }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver ""
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} { set driver [$term getInst] }
        }
        if {$driver eq ""} { return "" }
        set iterm "NULL"
        foreach pin {CLK A} {
            set iterm [$driver findITerm $pin]
            if {$iterm ne "NULL"} break
        }
        if {$iterm eq "NULL"} { return "" }
    }
    return ""
}

proc scan_sinks {net} {
    set flops {}
    set ports {}
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending current]
        foreach bterm [$current getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} { lappend ports [$bterm getName] }
        }
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SCD"} {
                lappend flops $inst
            } elseif {$pin eq "A" && [llength [$inst getITerms]] <= 6} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend pending [$out getNet] }
                }
            }
        }
    }
    list $flops $ports
}

# macros with registers of their own (SRAMs, hardened blocks) are not scan flops of this level
set registers {}
foreach cell [all_registers -edge_triggered -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {![[$inst getMaster] isBlock]} {
        lappend registers $inst
    }
}
set on_chain [dict create]
set chain_report {}
foreach {index clock} $scan_chains {
    set problems {}
    set scan_in [$block findBTerm "$::env(SCAN_IN_PORT)\[$index\]"]
    set scan_out_name "$::env(SCAN_OUT_PORT)\[$index\]"
    if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} {
        verdict "chain $index" 0 "no scan input"
        continue
    }
    set net [$scan_in getNet]
    set flops {}
    set ended 0
    while {[llength $flops] <= [llength $registers]} {
        lassign [scan_sinks $net] next ports
        if {$scan_out_name in $ports} {
            set ended 1
        }
        if {[llength $next] == 0} break
        if {[llength $next] > 1} {
            lappend problems "[llength $next] flops after [expr {[llength $flops] ? [[lindex $flops end] getName] : {the scan input}}]"
            break
        }
        set flop [lindex $next 0]
        if {[dict exists $on_chain $flop]} {
            lappend problems "[$flop getName] twice"
            break
        }
        dict set on_chain $flop $index
        lappend flops $flop
        set root [clock_root [$flop findITerm CLK]]
        if {$root ne $clock} {
            lappend problems "[$flop getName] on [expr {$root eq {} ? {no clock} : $root}]"
        }
        set net [[$flop findITerm Q] getNet]
        if {$net eq "NULL"} {
            lappend problems "[$flop getName] has no Q net"
            break
        }
    }
    if {!$ended} {
        lappend problems "does not reach $scan_out_name"
    }
    foreach end [list [lindex $flops 0] [lindex $flops end]] {
        foreach pattern $scan_end_forbidden {
            if {$end ne "" && [string match $pattern [$end getName]]} {
                lappend problems "ends on [$end getName]"
            }
        }
    }
    verdict "chain $index" [expr {![llength $problems] && [llength $flops]}] \
        "[llength $flops] flops on $clock[expr {[llength $problems] ? ", [join [lrange $problems 0 5] {, }]" : ""}]"
}
set off_chain [lmap flop $registers { expr {[dict exists $on_chain $flop] ? [continue] : [$flop getName]} }]
verdict "chains" [expr {![llength $off_chain]}] \
    "[llength $registers] flops, [llength $off_chain] on no chain [lrange $off_chain 0 9]"

finish
