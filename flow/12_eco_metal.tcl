# scenes by mode and corner

proc scene_mode {name} {
    set corner [lindex [split $name _] end]
    expr {$name eq $corner ? [mode_of $::env(SDC_FILE)] : [lindex [split $name _] 0]}
}

proc scene_corner {name} {
    lindex [split $name _] end
}

# worst slack of one check at a pin over every scene, with the scene that gives it
proc pin_slack {pin check} {
    set worst {}
    foreach scene [sta::scenes] {
        foreach path [find_timing_paths -to $pin -path_delay $check -scenes [$scene name]] {
            set slack [expr {[$path slack] * 1e9}]
            if {$worst eq "" || $slack < [lindex $worst 0]} {
                set worst [list $slack [$scene name]]
            }
        }
    }
    return $worst
}

# endpoints under a margin in any scene, worst first, each with its slack, mode and corner
proc failing_endpoints {check margin} {
    set failing {}
    foreach scene [sta::scenes] {
        set name [$scene name]
        foreach path [find_timing_paths -path_delay $check -scenes $name -group_path_count 100000 \
            -endpoint_path_count 1 -slack_max $margin] {
            set slack [expr {[$path slack] * 1e9}]
            set pin [get_full_name [$path pin]]
            if {$slack >= $margin} continue
            if {![dict exists $failing $pin] || $slack < [lindex [dict get $failing $pin] 0]} {
                dict set failing $pin [list $slack [scene_mode $name] [scene_corner $name]]
            }
        }
    }
    lsort -real -index {1 0} [lmap {pin record} $failing {list $pin $record}]
}

# free spares
# a spare is free while its inputs are on its group's tie nets and its output drives nothing
proc spare_is_free {inst group} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isInputSignal]} {
            if {$net eq "NULL" || [$net getName] ni [list spare_${group}_low spare_${group}_high]} {
                return 0
            }
        } elseif {[$iterm isOutputSignal] && $net ne "NULL"} {
            if {[$net getITermCount] > 1 || [$net getBTermCount]} {
                return 0
            }
        }
    }
    return 1
}

set free {}
foreach inst [$block getInsts] {
    if {[regexp {^spare_(.+)_(buf|inv)[0-9]+$} [$inst getName] -> group kind] && [spare_is_free $inst $group]} {
        dict lappend free $group $kind $inst
    }
}
# a unit is one buf_4, or two inverters of one group in series
set units {}
dict for {group cells} $free {
    set inverters {}
    foreach {kind inst} $cells {
        if {$kind eq "buf"} {
            lappend units [list $group buf [list $inst]]
        } else {
            lappend inverters $inst
        }
    }
    if {[llength $inverters] >= 2} {
        lappend units [list $group inv [lrange $inverters 0 1]]
    }
}
utl::info FLW 60 "[llength $units] free spare units in [dict size $free] groups."

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# wiring a unit in and out
# spares, their tie nets and the loads are kept from change, so the mark is lifted around each edit
proc wire_in {cells iterm} {
    set block [ord::get_db_block]
    set source [$iterm getNet]
    set ties {}
    set added {}
    foreach cell $cells {
        $cell setDoNotTouch 0
        set input [$cell findITerm A]
        set tie [$input getNet]
        $tie setDoNotTouch 0
        $input disconnect
        $input connect $source
        $tie setDoNotTouch 1
        lappend ties $tie
        set source [odb::dbNet_create $block [$cell getName]_out]
        [$cell getFirstOutput] connect $source
        $cell setDoNotTouch 1
        lappend added $source
    }
    set original [$iterm getNet]
    $iterm disconnect
    $iterm connect $source
    list $original $ties $added
}

proc wire_out {cells iterm edit} {
    lassign $edit original ties added
    $iterm disconnect
    $iterm connect $original
    foreach cell $cells {
        $cell setDoNotTouch 0
    }
    foreach cell $cells tie $ties {
        [$cell getFirstOutput] disconnect
        set input [$cell findITerm A]
        $input disconnect
        $tie setDoNotTouch 0
        $input connect $tie
        $tie setDoNotTouch 1
    }
    foreach net $added {
        odb::dbNet_destroy $net
    }
    foreach cell $cells {
        $cell setDoNotTouch 1
    }
}

# what the spares cannot repair
set unrepaired {}
if {"setup" in $to_fix} {
    foreach entry [failing_endpoints max $setup_margin] {
        lassign $entry pin record
        lappend unrepaired [list setup {*}[lrange $record 1 2] $pin [lindex $record 0] "the spares mend hold alone"]
    }
}
if {"electrical" in $to_fix} {
    with_test_pins_free {
        with_output_to_variable text {report_check_types -max_slew -max_capacitance -violators}
    }
    foreach line [split $text \n] {
        if {[regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+(-[0-9.]+)\s+\(VIOLATED\)} $line -> pin slack]} {
            lappend unrepaired [list electrical [mode_of $::env(SDC_FILE)] slow $pin $slack "no load is split"]
        }
    }
    if {![llength $unrepaired] || [lindex $unrepaired end 0] ne "electrical"} {
        lappend unrepaired [list electrical [mode_of $::env(SDC_FILE)] slow unknown \
            [dict get $before max_slew_violations] "no load is split"]
    }
}

# layers of a net's wiring above the router's top layer, which a metal-only repair must keep
set top_level [[[ord::get_db_tech] findLayer [lindex $::env(METAL_ROUTE_LAYERS) end]] getRoutingLevel]
proc held_layers {net} {
    set held {}
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return $held
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        set layer NULL
        if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION || $op == $odb::dbWireDecoder_SHORT} {
            set layer [$decoder getLayer]
        } elseif {$op == $odb::dbWireDecoder_TECH_VIA} {
            set layer [[$decoder getTechVia] getTopLayer]
        } elseif {$op == $odb::dbWireDecoder_VIA} {
            set layer [[$decoder getVia] getTopLayer]
        }
        if {$layer ne "NULL" && [$layer getRoutingLevel] > $::top_level} {
            dict set held [$layer getName] 1
        }
    }
    dict keys $held
}

# hold repair by spares
# each failing pin gets the nearest unit whose delay lifts its hold over the margin at every mode and
# corner while its setup stays above the setup margin. New nets are timed on estimated wires here, and
# the routed layout is timed again below. Once one pin cannot be repaired the stage will fail, so the
# pins after it are listed without a try.
set repair_limit $::env(ECO_METAL_REPAIRS)
set used {}
if {"hold" in $to_fix} {
    foreach entry [failing_endpoints min $hold_margin] {
        lassign $entry name record
        lassign $record slack mode corner
        set pin [get_pins -quiet $name]
        set iterm [expr {$pin eq "" ? "NULL" : [sta::sta_to_db_pin $pin]}]
        if {[llength $unrepaired]} {
            lappend unrepaired [list hold $mode $corner $name $slack "not tried"]
            continue
        }
        if {$iterm eq "NULL"} {
            lappend unrepaired [list hold $mode $corner $name $slack "a port"]
            continue
        }
        # the endpoint's net is routed whole again, so it may have no wiring above the router's layers
        if {[llength [set layers [held_layers [$iterm getNet]]]]} {
            lappend unrepaired [list hold $mode $corner $name $slack "its net has wiring on [join $layers {, }]"]
            continue
        }
        if {[llength $used] >= $repair_limit} {
            lappend unrepaired [list hold $mode $corner $name $slack "over the limit of $repair_limit spare units"]
            continue
        }
        lassign [centre [$iterm getInst]] x y
        set candidates [lsort -integer -index 0 [lmap unit $units {
            lassign [centre [lindex $unit 2 0]] ux uy
            list [expr {abs($ux - $x) + abs($uy - $y)}] $unit
        }]]
        set repaired 0
        foreach candidate [lrange $candidates 0 5] {
            lassign [lindex $candidate 1] group kind cells
            set edit [wire_in $cells $iterm]
            set hold [pin_slack $pin min]
            set setup [pin_slack $pin max]
            if {[lindex $hold 0] >= $hold_margin && ($setup eq "" || [lindex $setup 0] >= $setup_margin)} {
                lappend used [list $group $kind [lmap cell $cells {$cell getName}] $name \
                    [format %.3f $slack] [format %.3f [lindex $hold 0]]]
                set units [lsearch -all -inline -not -exact $units [lindex $candidate 1]]
                set repaired 1
                break
            }
            wire_out $cells $iterm $edit
        }
        if {!$repaired} {
            lappend unrepaired [list hold $mode $corner $name $slack "no one of the six nearest free units meets it"]
        }
    }
}

foreach entry $used {
    puts $changes "spare [join $entry]"
}
if {[llength $unrepaired]} {
    foreach entry $unrepaired {
        puts $changes [format "unrepaired %s %s %s %s %.3f %s" {*}$entry]
    }
    close $changes
    lassign [lindex $unrepaired 0] check mode corner pin slack reason
    utl::error FLW 61 [format "The spare cells cannot repair %d violations, the first %s in mode %s at the %s\
        corner at %s, slack %.3f ns (%s)." [llength $unrepaired] $check $mode $corner $pin $slack $reason]
}

# nets to route
# every net whose pins changed loses its wires, and the router gets them and the new nets alone
set routed {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {![dict exists $pins $name] || [dict get $pins $name] ne [pins_of $net]} {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        lappend routed $name
    }
}
set stream [open $stage_output.metal_nets.txt w]
puts $stream [join $routed \n]
close $stream
write_db $stage_output.metal_input.odb
utl::info FLW 62 "[llength $used] spare units wired in, [llength $routed] nets to route."

set ::env(STAGE_INPUT) $stage_output.metal_input.odb
set ::env(METAL_ROUTE_NETS) $stage_output.metal_nets.txt
if {[catch {exec [info nameofexecutable] -no_init -no_splash -threads $::env(THREADS) -exit \
    $::env(METAL_ROUTE_TCL) > $reports/12_eco.metal_route.log 2>@1} message]} {
    utl::error FLW 63 "The metal-only route failed ($reports/12_eco.metal_route.log): [lindex [split $message \n] end]"
}

# timing of the routed layout
# this session holds the same netlist, so the router's parasitics make its timing that of the result
foreach corner {slow fast} {
    foreach scene [sta::scenes] {
        if {[string match *$corner [$scene name]]} {
            read_spef -corner [$scene name] $stage_output.$corner.spef
        }
    }
}
set after [read_timing $stage_output.odb $stage_output]
report_stage 12_eco router_violations 0 antenna_violations 0

# change report, from the layouts themselves
# components and the wiring of each net are read from the input's and the result's DEF
proc def_layout {file} {
    set stream [open $file]
    set text [read $stream]
    close $stream
    set components {}
    set nets {}
    set section ""
    set net ""
    foreach line [split $text \n] {
        if {[regexp {^(COMPONENTS|NETS) } $line -> section]} continue
        if {[string match "END *" $line]} {
            set section ""
            continue
        }
        if {$section eq "COMPONENTS" && [regexp {^\s*- (\S+) (\S+) \+ (?:\S+ )*(PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)} \
            $line -> name master status x y orient]} {
            dict set components $name [list $master $x $y $orient]
        } elseif {$section eq "NETS"} {
            if {[regexp {^\s*- (\S+)} $line -> net]} {
                dict set nets $net ""
            } elseif {$net ne "" && [regexp {^\s*(\+ ROUTED|NEW) } $line]} {
                dict append nets $net "[string trim $line]\n"
            }
        }
    }
    list $components $nets
}

lassign [def_layout [file rootname $stage_input].def] old_components old_nets
lassign [def_layout $stage_output.def] new_components new_nets
set lines {}
set counts {added 0 removed 0 resized 0 moved 0 rerouted 0}
dict for {name record} $new_components {
    if {![dict exists $old_components $name]} {
        lappend lines "added $name [lindex $record 0]"
        dict incr counts added
        continue
    }
    set old [dict get $old_components $name]
    if {[lindex $record 0] ne [lindex $old 0]} {
        lappend lines "resized $name [lindex $old 0] [lindex $record 0]"
        dict incr counts resized
    }
    if {[lrange $record 1 end] ne [lrange $old 1 end]} {
        lappend lines "moved $name [lrange $old 1 end] [lrange $record 1 end]"
        dict incr counts moved
    }
}
dict for {name record} $old_components {
    if {![dict exists $new_components $name]} {
        lappend lines "removed $name [lindex $record 0]"
        dict incr counts removed
    }
}
dict for {name wiring} $new_nets {
    if {![dict exists $old_nets $name] || [dict get $old_nets $name] ne $wiring} {
        lappend lines "rerouted $name"
        dict incr counts rerouted
    }
}

write_timing $changes after $after
foreach key {added removed resized moved} {
    puts $changes "instances_$key [dict get $counts $key]"
}
puts $changes "nets_rerouted [dict get $counts rerouted]"
puts $changes "spares_used [llength $used]"
puts $changes [join $lines \n]

# a change to any cell, a violation left or a margin missed fails the stage
set missed {}
foreach key {added removed resized moved} {
    if {[dict get $counts $key]} {
        lappend missed instances_$key
    }
}
foreach {check path_delay margin} [list setup max $setup_margin hold min $hold_margin] {
    if {[worst_of $after $check] < $margin} {
        lappend missed $check
    }
}
if {[dict get $after max_slew_violations] || [dict get $after max_capacitance_violations]} {
    lappend missed electrical
}
puts $changes "missed [expr {[llength $missed] ? $missed : "none"}]"
close $changes
if {[llength $missed]} {
    set named {}
    foreach {check path_delay margin} [list setup max $setup_margin hold min $hold_margin] {
        if {$check in $missed} {
            lassign [lindex [failing_endpoints $path_delay $margin] 0] pin record
            lassign $record slack mode corner
            lappend named [format "%s in mode %s at the %s corner at %s, slack %.3f ns" $check $mode $corner $pin $slack]
        }
    }
    utl::error FLW 64 "The metal-only ECO changed cells or missed its margins: $missed[expr {[llength $named] ? " ([join $named {; }])" : ""}]."
}
