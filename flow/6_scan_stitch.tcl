source flow/open.tcl

foreach script $::env(PLACED_CELL_SCRIPTS) {
    source $script
}

# clock domains
# a flop belongs to the port that its clock comes from through buffers, inverters and clock gates
proc clock_root {iterm} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set driver [$term getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set iterm ""
        foreach pin {CLK A} {
            set iterm [$driver findITerm $pin]
            if {$iterm ne "NULL"} break
        }
        if {$iterm eq "NULL"} {
            return ""
        }
    }
    return ""
}

set flops {}
foreach inst [$block getInsts] {
    set scan_data [$inst findITerm SCD]
    if {$scan_data eq "NULL"} continue
    set root [clock_root [$inst findITerm CLK]]
    if {$root eq ""} {
        utl::error FLW 20 "[$inst getName] has no clock from a port"
    }
    dict lappend flops $root $inst
}

# order by location
# flops are taken in bands of rows, west to east and back, so that each link is short; a domain's
# chains share its sequence in equal runs
set site [[lindex [[ord::get_db] getLibs] 0] findSite $::env(SITE)]
set band [expr {$::env(SCAN_BAND_ROWS) * [$site getHeight]}]
proc serpentine {insts band} {
    set keyed {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set row [expr {$y / $band}]
        set key [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $key $inst]
    }
    lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }
}

set chains {}
foreach entry $::env(SCAN_CHAINS) {
    lassign [split $entry :] index clock
    dict lappend chains $clock $index
}
dict for {clock indexes} $chains {
    if {![dict exists $flops $clock]} {
        utl::error FLW 21 "no flops on $clock for chains $indexes"
    }
}
dict for {clock insts} $flops {
    if {![dict exists $chains $clock]} {
        utl::error FLW 22 "[llength $insts] flops on $clock have no chain"
    }
}

proc q_net {inst} {
    upvar block block
    set q [$inst findITerm Q]
    set net [$q getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
        $q connect $net
    }
    return $net
}

# drivers left without loads once a scan output is rewired
proc remove_unloaded {net} {
    if {[llength [$net getBTerms]]} return
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} return
        lappend drivers [$iterm getInst]
    }
    foreach inst $drivers {
        set inputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend inputs [$iterm getNet]
            }
        }
        odb::dbInst_destroy $inst
        foreach input $inputs {
            remove_unloaded $input
        }
    }
    odb::dbNet_destroy $net
}

proc forbidden_end {inst} {
    foreach pattern $::env(SCAN_END_FORBIDDEN) {
        if {[string match $pattern [$inst getName]]} {
            return 1
        }
    }
    return 0
}

set report [open $reports/6_scan_stitch.chains.txt w]
dict for {clock indexes} $chains {
    set order [serpentine [dict get $flops $clock] $band]
    set count [llength $indexes]
    set total [llength $order]
    for {set c 0} {$c < $count} {incr c} {
        set index [lindex $indexes $c]
        set first [expr {$c * $total / $count}]
        set last [expr {($c + 1) * $total / $count - 1}]
        set scan_in [$block findBTerm "$::env(SCAN_IN_PORT)\[$index\]"]
        set scan_out [$block findBTerm "$::env(SCAN_OUT_PORT)\[$index\]"]
        if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
            utl::error FLW 23 "chain $index has no scan ports"
        }

        set previous [$scan_in getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block [$scan_in getName]]
            $scan_in connect $previous
        }
        set members [lrange $order $first $last]
        # a chain must not begin or end on a synchronizer's first stage, so such a flop at an end trades
        # places with the nearest flop inside the chain that may stand there
        foreach end {0 end} step {1 -1} {
            set position [expr {$end eq "end" ? [llength $members] - 1 : 0}]
            if {![forbidden_end [lindex $members $position]]} continue
            for {set other [expr {$position + $step}]} {$other >= 0 && $other < [llength $members]} {incr other $step} {
                if {![forbidden_end [lindex $members $other]]} {
                    set inst [lindex $members $other]
                    lset members $other [lindex $members $position]
                    lset members $position $inst
                    break
                }
            }
        }
        foreach inst $members {
            [$inst findITerm SCD] connect $previous
            set previous [q_net $inst]
        }

        set old [$scan_out getNet]
        $scan_out disconnect
        if {$old ne "NULL"} {
            remove_unloaded $old
        }
        $scan_out connect $previous
        puts $report "chain $index $clock [expr {$last - $first + 1}] flops"
    }
}
close $report

source flow/save.tcl
write_verilog -remove_cells [list $::env(TAP_CELL) $::env(ENDCAP_CELL)] $stage_output.v
