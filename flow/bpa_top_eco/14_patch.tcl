source flow/open.tcl

# netlist queries
proc kind_of {inst} {
    regsub {^sky130_fd_sc_hd__} [[$inst getMaster] getName] {} name
    regsub {_[0-9]+$} $name {} name
    return $name
}

proc lib_cell {inst} {
    lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0
}

proc is_buffer {inst} {
    set cell [lib_cell $inst]
    expr {$cell ne "" && [get_property $cell is_buffer]}
}

proc is_inverter {inst} {
    set cell [lib_cell $inst]
    expr {$cell ne "" && [get_property $cell is_inverter]}
}

proc is_sequential {inst} {
    set cell [lib_cell $inst]
    expr {$cell ne "" && [get_property $cell is_sequential]}
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc driver_inst {net} {
    set iterm [driver $net]
    expr {$iterm eq "" ? "" : [$iterm getInst]}
}

proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        utl::error FLW 100 "patch: [$inst getName] has no net on $pin"
    }
    $iterm getNet
}

proc input_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    utl::error FLW 100 "patch: [$inst getName] has no connected input"
}

# the net behind buffers and inverters, and how many inverters lie between
proc source_of {net} {
    set inversions 0
    while {[set inst [driver_inst $net]] ne "" && ([is_buffer $inst] || [is_inverter $inst])} {
        incr inversions [is_inverter $inst]
        set net [input_net $inst]
    }
    list $net $inversions
}

proc same_signal {net other} {
    expr {[source_of $net] eq [list [lindex [source_of $other] 0] 0]}
}

proc expect_kind {inst kinds what} {
    if {$inst eq "" || [kind_of $inst] ni $kinds} {
        set found [expr {$inst eq "" ? "no cell" : "[$inst getName] ([kind_of $inst])"}]
        utl::error FLW 101 "patch: $what is $found, not one of $kinds as in release 1.2"
    }
}

# the database keeps the brackets of a register's name escaped
proc register {name} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[string first "$name\$" [string map {\\ {}} [$inst getName]]] == 0 && [is_sequential $inst]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        utl::error FLW 101 "patch: [llength $found] registers $name, not one"
    }
    return $found
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc net_point {net} {
    set iterm [driver $net]
    if {$iterm ne ""} {
        return [lrange [$iterm getAvgXY] 1 2]
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    utl::error FLW 100 "patch: [$net getName] has neither a driver nor a port"
}

# cells as built, to compare at the end
proc cell_table {} {
    set table {}
    foreach inst [$::block getInsts] {
        lappend table [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] \
            [$inst getOrient] [$inst getPlacementStatus]]
    }
    lsort -index 0 $table
}
set cells_before [cell_table]

# RUN's next state
# in release 1.2 run_q's D comes from an o21ai that keeps run_q while its select is high and takes wdata_q[0]
# otherwise, so that select is the inverted CTRL write enable
set run_flop [register u_registers.run_q]
set run_q [pin_net $run_flop Q]
set run_next_old [pin_net $run_flop D]
set run_gate [driver_inst $run_next_old]
expect_kind $run_gate o21ai "the driver of run_q's D"
set hold_gate [driver_inst [pin_net $run_gate B1]]
expect_kind $hold_gate nand2 "the driver of B1 of [$run_gate getName]"
set write_select_n ""
foreach {pin other} {A1 A2 A2 A1} {
    set select [pin_net $run_gate $pin]
    set hold_inputs [list [pin_net $hold_gate A] [pin_net $hold_gate B]]
    if {$select ni $hold_inputs} continue
    set hold_other [lindex $hold_inputs [expr {1 - [lsearch -exact $hold_inputs $select]}]]
    if {![same_signal $hold_other $run_q]} continue
    lassign [source_of [pin_net $run_gate $other]] data inversions
    if {$data eq [pin_net [register u_registers.wdata_q\[0\]] Q] && $inversions % 2 == 1} {
        set write_select_n $select
        set wdata_0 $data
    }
}
if {$write_select_n eq ""} {
    utl::error FLW 102 "patch: run_q's next state is not select ? run_q : wdata_q\[0\] at [$run_gate getName]"
}

set wdata_1 [pin_net [register u_registers.wdata_q\[1\]] Q]
set write_q [pin_net [register u_registers.write_q] Q]

# copies of a signal
# the nets of the buffer and inverter tree that a net belongs to, each with its inversions from the tree's source
proc copies_of {net} {
    lassign [source_of $net] source
    set copies [list [list $source 0]]
    set queue [list [list $source 0]]
    while {[llength $queue]} {
        set queue [lassign $queue entry]
        lassign $entry current inversions
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {!([is_buffer $inst] || [is_inverter $inst])} continue
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    set copy [list [$output getNet] [expr {$inversions + [is_inverter $inst]}]]
                    lappend copies $copy
                    lappend queue $copy
                }
            }
        }
    }
    return $copies
}

# the copy of a signal, with the sense of the net given or its inverse, that a spare pin at a point is joined to
# the nearest driver wins, its distance divided by its drive, so that a weak driver is not given a long wire
proc tap {net inverted point} {
    set copies [copies_of $net]
    set own [lindex [lsearch -inline -index 0 $copies $net] 1]
    if {$own eq ""} {
        utl::error FLW 111 "patch: [$net getName] is not in its own tree of copies"
    }
    lassign $point x y
    set best ""
    foreach copy $copies {
        lassign $copy candidate inversions
        if {($inversions - $own - $inverted) % 2} continue
        set inst [driver_inst $candidate]
        if {$inst eq ""} continue
        regexp {_([0-9]+)$} [[$inst getMaster] getName] -> drive
        set drive [expr {($drive == 0 ? 0.5 : $drive) * ([is_buffer $inst] || [is_inverter $inst] ? 1.0 : 0.33)}]
        lassign [centre $inst] cx cy
        set cost [expr {(abs($cx - $x) + abs($cy - $y)) / double($drive)}]
        if {$best eq "" || $cost < [lindex $best 0]} {
            set best [list $cost $candidate]
        }
    }
    if {$best eq ""} {
        utl::error FLW 111 "patch: no copy of [$net getName] [expr {$inverted ? {inverted } : {}}]on met1 to met3 alone"
    }
    lindex $best 1
}

# error events and their flags
# each flag's D is a gate whose one term holds the flag, and whose other term is its event
set line_flop [register u_registers.irq_status_q\[1\]]
set line_flag [pin_net $line_flop Q]
set line_gate [driver_inst [pin_net $line_flop D]]
expect_kind $line_gate a21o "the driver of irq_status_q\[1\]'s D"
if {![same_signal [pin_net $line_gate A1] $line_flag] && ![same_signal [pin_net $line_gate A2] $line_flag]} {
    utl::error FLW 102 "patch: [$line_gate getName] does not hold irq_status_q\[1\] on A1 or A2"
}
set line_error [pin_net $line_gate B1]
if {[same_signal $line_error $line_flag]} {
    utl::error FLW 102 "patch: the event of irq_status_q\[1\] at [$line_gate getName] is the flag itself"
}

set overrun_flop [register u_registers.irq_status_q\[3\]]
set overrun_flag [pin_net $overrun_flop Q]
set overrun_gate [driver_inst [pin_net $overrun_flop D]]
expect_kind $overrun_gate a22o "the driver of irq_status_q\[3\]'s D"
set overrun_terms {}
foreach {first second} {A1 A2 B1 B2} {
    set pair [list [pin_net $overrun_gate $first] [pin_net $overrun_gate $second]]
    if {![same_signal [lindex $pair 0] $overrun_flag] && ![same_signal [lindex $pair 1] $overrun_flag]} {
        lappend overrun_terms $pair
    }
}
if {[llength $overrun_terms] != 1} {
    utl::error FLW 102 "patch: [$overrun_gate getName] has [llength $overrun_terms] terms without irq_status_q\[3\], not one"
}
lassign [lindex $overrun_terms 0] overrun_a overrun_b

# read multiplexer of bit 1
# rdata_q[1] keeps its value while the enable's inverse is high, and takes the read value otherwise
set read_flop [register u_registers.rdata_q\[1\]]
set read_q [pin_net $read_flop Q]
set read_gate [driver_inst [pin_net $read_flop D]]
expect_kind $read_gate a22o "the driver of rdata_q\[1\]'s D"
set read_pin ""
foreach {first second} {A1 A2 B1 B2} {
    foreach {own keep} [list $first $second $second $first] {
        if {![same_signal [pin_net $read_gate $own] $read_q]} continue
        set keep_net [pin_net $read_gate $keep]
        foreach {other_first other_second} {A1 A2 B1 B2} {
            if {$other_first eq $first} continue
            foreach {enable value} [list $other_first $other_second $other_second $other_first] {
                lassign [source_of [pin_net $read_gate $enable]] enable_source inversions
                lassign [source_of $keep_net] keep_source keep_inversions
                if {$enable_source eq $keep_source && ($inversions - $keep_inversions) % 2 != 0} {
                    set read_pin [$read_gate findITerm $value]
                }
            }
        }
    }
}
if {$read_pin eq ""} {
    utl::error FLW 102 "patch: [$read_gate getName] is not the enable multiplexer of rdata_q\[1\]"
}
set read_value [$read_pin getNet]

# layers of a net's wiring above the patch's top layer, which the patch must leave as they are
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
        set layers {}
        if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION || $op == $odb::dbWireDecoder_SHORT} {
            lappend layers [$decoder getLayer]
        } elseif {$op == $odb::dbWireDecoder_TECH_VIA} {
            lappend layers [[$decoder getTechVia] getTopLayer]
        } elseif {$op == $odb::dbWireDecoder_VIA} {
            lappend layers [[$decoder getVia] getTopLayer]
        }
        foreach layer $layers {
            if {$layer ne "NULL" && [$layer getRoutingLevel] > $::top_level} {
                dict set held [$layer getName] 1
            }
        }
    }
    dict keys $held
}

# read value of bit 1
# in release 1.2 the read value reaches the multiplexer from an a31oi, whose B1 masks it in a write, through two
# inverters on a net that climbs to met4. The halt bit enters that a31oi: one of its A inputs is joined with the
# inverse of the halt's read term, so that the a31oi reads (A1 & A2 & A3 & !term) | write and the value gains the
# term while the inverters and the met4 net stay as they are.
set inversions 0
set inst [driver_inst $read_value]
while {$inst ne "" && ([is_buffer $inst] || [is_inverter $inst])} {
    incr inversions [is_inverter $inst]
    set inst [driver_inst [input_net $inst]]
}
expect_kind $inst a31oi "the gate of bit 1's read value"
if {$inversions % 2} {
    utl::error FLW 109 "patch: [$inst getName] reaches the read multiplexer of bit 1 through an odd count of inverters"
}
lassign [source_of [pin_net $inst B1]] mask mask_inversions
if {$mask ne $write_q || $mask_inversions % 2} {
    utl::error FLW 109 "patch: [$inst getName] is not masked by write_q on B1"
}
set read_pin ""
foreach pin {A1 A2 A3} {
    set net [pin_net $inst $pin]
    if {$read_pin eq "" && ![llength [held_layers $net]]} {
        set read_pin [$inst findITerm $pin]
        set read_term_input $net
    }
}
if {$read_pin eq ""} {
    utl::error FLW 109 "patch: every A input of [$inst getName] has wiring above met3"
}

# CTRL index decode
# the gate that joins run_q into bit 0 of the read multiplexer, within six gates of rdata_q[0], has three
# more inputs, the decode of the CTRL index, which release 1.2's write enable shares
proc fanin_cone {net depth} {
    set cone {}
    set inst [driver_inst $net]
    if {$inst eq "" || [is_sequential $inst] || $depth == 0} {
        return $cone
    }
    lappend cone $inst
    set depth [expr {[is_buffer $inst] ? $depth : $depth - 1}]
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend cone {*}[fanin_cone [$iterm getNet] $depth]
        }
    }
    return $cone
}
set bit0_cone [fanin_cone [pin_net [register u_registers.rdata_q\[0\]] D] 6]
set run_loads {}
set nets [list $run_q]
while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[is_buffer $inst]} {
            lappend nets [pin_net $inst X]
        } elseif {$inst in $bit0_cone} {
            lappend run_loads $iterm
        }
    }
}
if {[llength $run_loads] != 1} {
    utl::error FLW 102 "patch: run_q joins bit 0 of the read multiplexer at [llength $run_loads] gates, not one"
}
set decode_gate [[lindex $run_loads 0] getInst]
expect_kind $decode_gate or4b "the gate that joins run_q into bit 0 of the read multiplexer"
if {[[[lindex $run_loads 0] getMTerm] getName] ne "D_N"} {
    utl::error FLW 102 "patch: run_q enters [$decode_gate getName] on another pin than D_N"
}
set write_gate [driver_inst $write_select_n]
expect_kind $write_gate or4 "the driver of the inverted CTRL write enable"
set write_inputs [lmap pin {A B C D} { pin_net $write_gate $pin }]
set decode {}
foreach pin {A B C} {
    set net [pin_net $decode_gate $pin]
    if {$net ni $write_inputs} {
        utl::error FLW 102 "patch: the index decode [$net getName] of [$decode_gate getName] is not an input of the write enable [$write_gate getName]"
    }
    lappend decode $net
}
lassign $decode decode_a decode_b decode_c
set write_terms [lmap net $write_inputs { expr {$net in $decode ? [continue] : $net} }]
if {[llength $write_terms] != 1} {
    utl::error FLW 102 "patch: the write enable [$write_gate getName] has [llength $write_terms] inputs besides the index decode, not one"
}
set write_access_inverted [lindex $write_terms 0]

# core reset
# run_q's reset comes through buffers from the synchronizer's test-mode multiplexer, whose data input is the
# second of two core_clk flops
set core_registers [lmap cell [all_registers -cells -edge_triggered -clock core_clk] { sta::sta_to_db_inst $cell }]
set reset_root [lindex [source_of [pin_net $run_flop RESET_B]] 0]
set reset_mux [driver_inst $reset_root]
expect_kind $reset_mux mux2 "the driver of the core's synchronized reset"
set synchronized 0
foreach pin {A0 A1} {
    set stage [driver_inst [pin_net $reset_mux $pin]]
    if {$stage ne "" && $stage in $core_registers} {
        set first [driver_inst [pin_net $stage D]]
        if {$first ne "" && $first in $core_registers} {
            set synchronized 1
        }
    }
}
if {!$synchronized} {
    utl::error FLW 102 "patch: the reset of run_q does not come from a core_clk synchronizer at [$reset_mux getName]"
}
if {[lindex [source_of [pin_net $run_flop RESET_B]] 1] != 0} {
    utl::error FLW 102 "patch: the reset tree of run_q inverts"
}
set reset_buffers {}
set nets [list $reset_root]
while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [is_buffer [$iterm getInst]]} {
            set inst [$iterm getInst]
            lappend reset_buffers $inst
            lappend nets [pin_net $inst X]
        }
    }
}

# spare cells
# a cell is free while every input is on its group's low tie net, and a flop also while its reset is on
# the high one
set kind_master {}
foreach entry $::env(SPARE_GROUP) {
    lassign [split $entry :] kind master
    dict set kind_master $kind $master
}
set spare_pattern "^spare_(.+)_([join [dict keys $kind_master] |])(\[0-9\]+)\$"
set spares {}
set ties {}
foreach inst [$block getInsts] {
    if {![regexp $spare_pattern [$inst getName] -> group kind index]} continue
    if {[[$inst getMaster] getName] ne [dict get $kind_master $kind]} {
        utl::error FLW 103 "patch: spare [$inst getName] is a [[$inst getMaster] getName]"
    }
    if {$kind eq "tie"} {
        dict set ties $group $inst
    } else {
        lappend spares [list $inst $group $kind]
    }
}

proc is_free {inst group kind} {
    set tie [dict get $::ties $group]
    set low [[$tie findITerm LO] getNet]
    set high [[$tie findITerm HI] getNet]
    if {$kind eq "flop"} {
        return [expr {[[$inst findITerm D] getNet] eq $low && [[$inst findITerm RESET_B] getNet] eq $high}]
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne $low} {
            return 0
        }
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return 0
        }
    }
    return 1
}

set used {}
# a nand2 may also be an o21ai, and a nor2 an a21oi, with A1 and A2 joined, or an o21ai with B1 high
set kind_stands_in {nand {nand oai} nor {nor aoi oai}}
proc nearest_spare {kind points {allowed {}} {quiet 0}} {
    set x [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / [llength $points]}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / [llength $points]}]
    set kinds [expr {[dict exists $::kind_stands_in $kind] ? [dict get $::kind_stands_in $kind] : $kind}]
    set best ""
    foreach spare $::spares {
        lassign $spare inst group spare_kind
        if {$spare_kind ni $kinds || $inst in $::used || ![is_free $inst $group $spare_kind]} continue
        if {[llength $allowed] && $inst ni $allowed} continue
        lassign [centre $inst] cx cy
        # a stand-in is taken only where it is nearer than the spare of the kind itself by a group's length
        set distance [expr {abs($cx - $x) + abs($cy - $y) + ($spare_kind eq $kind ? 0 : 60 * $::dbu)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $spare]
        }
    }
    if {$best eq ""} {
        if {$quiet} {
            return ""
        }
        utl::error FLW 104 "patch: no free spare $kind"
    }
    lappend ::used [lindex $best 1 0]
    lindex $best 1
}

# groups of the patch
# the gates on RUN go to the group nearest the run register and the error flags, whose drivers are weak, and the
# write enable, the halt register and its read to the nearest other group, so that few nets run between groups
proc mean_point {points} {
    set x [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / [llength $points]}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / [llength $points]}]
    list $x $y
}
proc nearest_group {points excluded} {
    lassign [mean_point $points] x y
    set best ""
    dict for {group tie} $::ties {
        if {$group in $excluded} continue
        lassign [centre $tie] cx cy
        set distance [expr {abs($cx - $x) + abs($cy - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $group]
        }
    }
    lindex $best 1
}
proc group_cells {group} {
    lmap spare $::spares { expr {[lindex $spare 1] eq $group ? [lindex $spare 0] : [continue]} }
}
set run_points [list [centre $run_flop] [net_point $overrun_a] [net_point $overrun_b] [net_point $line_error] \
    [net_point $line_flag] [net_point $overrun_flag]]
set run_group [nearest_group $run_points {}]

# halt flop
# taken from a group whose flops are all on core_clk, other than the group of the gates on RUN, near the nets
# of the halt logic. PATCH_FLOP_GROUP names a group to take it from instead, for the check that the clock rule
# fails.
set off_core {}
foreach spare $spares {
    lassign $spare inst group kind
    if {$kind eq "flop" && $inst ni $core_registers} {
        dict set off_core $group 1
    }
}
set flop_choices {}
foreach spare $spares {
    lassign $spare inst group kind
    if {$kind ne "flop"} continue
    if {[info exists ::env(PATCH_FLOP_GROUP)]} {
        if {$group eq $::env(PATCH_FLOP_GROUP)} {
            lappend flop_choices $inst
        }
    } elseif {![dict exists $off_core $group] && $group ne $run_group} {
        lappend flop_choices $inst
    }
}
if {![llength $flop_choices]} {
    utl::error FLW 104 "patch: no spare flop to choose from"
}
set flop_points [list [net_point $wdata_1] [net_point $decode_a] [net_point $decode_b] [net_point $decode_c] \
    [net_point $read_value]]
lassign [nearest_spare flop $flop_points $flop_choices] halt_flop halt_group

# clock rule
# the flop's clock must come from the core_clk port through buffers and inverters alone, with an even
# count of inverters, since a flop on another clock or behind a clock gate would not sample the one-cycle
# CTRL write enable in every cycle of core_clk
set net [pin_net $halt_flop CLK]
set inversions 0
set path {}
while {![llength [$net getBTerms]]} {
    set inst [driver_inst $net]
    if {$inst eq ""} {
        utl::error FLW 105 "patch: the clock of [$halt_flop getName] stops at [$net getName], which has no driver"
    }
    lappend path [$inst getName]
    if {[is_inverter $inst]} {
        incr inversions
    } elseif {![is_buffer $inst]} {
        utl::error FLW 105 "patch: the clock of [$halt_flop getName] passes [$inst getName] ([kind_of $inst]), which is neither a buffer nor an inverter"
    }
    set net [input_net $inst]
}
set clock_port [[lindex [$net getBTerms] 0] getName]
if {$clock_port ne "core_clk" || $inversions % 2} {
    utl::error FLW 105 "patch: the clock of [$halt_flop getName] comes from $clock_port through $inversions inverters, not from core_clk on its rising edge"
}
utl::report "patch: clock of [$halt_flop getName] from core_clk through [llength $path] buffers and inverters"
set halt_q [pin_net $halt_flop Q]

# reset from the nearest buffer of the core's synchronized reset
set reset_buffer ""
foreach inst $reset_buffers {
    lassign [centre $inst] x y
    lassign [centre $halt_flop] fx fy
    set distance [expr {abs($x - $fx) + abs($y - $fy)}]
    if {$reset_buffer eq "" || $distance < $reset_distance} {
        set reset_buffer $inst
        set reset_distance $distance
    }
}
if {$reset_buffer eq ""} {
    utl::error FLW 102 "patch: the core's synchronized reset has no buffer"
}
set reset_net [pin_net $reset_buffer X]

# new nets
foreach name {line_event write_index write_decode write_select_inverted halt_next run_next halt_no_event halt_no_flag halt_error
        run_next_inverted run_gated halt_inverted read_halt read_term_inverted read_and
        read_input} {
    if {[$block findNet u_registers.$name] ne "NULL"} {
        utl::error FLW 106 "patch: the net u_registers.$name exists already"
    }
    set $name [odb::dbNet_create $block u_registers.$name]
}

# error events
# the overrun flag's next state is its event or its held value, so with the flag itself it covers the event, which
# is the AND of two weak nets. The line error's own copy beside the flag is an inv_1 180 um from the groups, so its
# inverse from a buf_4 is taken and turned back by an xor2 with one input high.
set overrun_next [pin_net $overrun_flop D]

# gate list
# role, kind, input pins and nets, output pin and net, and an existing pin that the output takes over.
# The CTRL write enable and RUN's next state are built again from release 1.2's terms in spare cells, since the
# or4_1 and the o21ai_0 that form them would drive the wires to the spare groups at 1.1 and 1.4 ns of slew
# against the limit of 0.5 ns. The o21ai_0 is left without a load.
set gates [list \
    [list write_index nor [list A $decode_a B $decode_b] Y $write_index {}] \
    [list write_decode nor [list A $decode_c B $write_access_inverted] Y $write_decode {}] \
    [list write_select nand [list A $write_index B $write_decode] Y $write_select_inverted {}] \
    [list halt_write mux [list A0 $wdata_1 A1 $halt_q S $write_select_inverted] X $halt_next {}] \
    [list run_write mux [list A0 $wdata_0 A1 $run_q S $write_select_inverted] X $run_next {}] \
    [list run_inverse inv [list A $run_next] Y $run_next_inverted {}] \
    [list line_event xor [list A [list inverted $line_error] B high] X $line_event {}] \
    [list event nor [list A $line_event B $overrun_next] Y $halt_no_event {}] \
    [list flag nor [list A $line_flag B $overrun_flag] Y $halt_no_flag {}] \
    [list error nand [list A $halt_no_event B $halt_no_flag] Y $halt_error {}] \
    [list run_gate aoi [list A1 $halt_next A2 $halt_error B1 $run_next_inverted] Y $run_gated [$run_flop findITerm D]] \
    [list halt_inverse xor [list A $halt_q B high] X $halt_inverted {}] \
    [list read_halt nor [list A $decode_c B $halt_inverted] Y $read_halt {}] \
    [list read_term nand [list A $write_index B $read_halt] Y $read_term_inverted {}] \
    [list read_and nand [list A $read_term_input B $read_term_inverted] Y $read_and {}] \
    [list read_input inv [list A $read_and] Y $read_input $read_pin]]
set gate_group [dict create]
foreach role {write_index run_write run_inverse line_event event flag error run_gate} {
    dict set gate_group $role $run_group
}
foreach role {write_decode write_select halt_write halt_inverse read_halt read_term read_and read_input} {
    dict set gate_group $role $halt_group
}
set fresh [dict create $halt_q 1]
foreach gate $gates {
    dict set fresh [lindex $gate 4] 1
}

# choice of spares
# each gate goes to the nearest free spare of its kind to the existing pins and the chosen spares that it joins
set chosen [dict create $halt_q $halt_flop]
set choices {}
foreach gate $gates {
    lassign $gate role kind inputs output_pin output target
    set points {}
    foreach {pin net} $inputs {
        if {$net eq "high"} continue
        if {[lindex $net 0] eq "inverted"} {
            set net [lindex $net 1]
        }
        if {[dict exists $chosen $net]} {
            lappend points [centre [dict get $chosen $net]]
        } elseif {[driver $net] ne "" || [llength [$net getBTerms]]} {
            lappend points [net_point $net]
        }
    }
    if {$target ne ""} {
        lappend points [lrange [$target getAvgXY] 1 2]
    }
    foreach other $choices {
        lassign $other other_gate other_inst
        if {$output in [dict values [lindex $other_gate 2]]} {
            lappend points [centre $other_inst]
        }
    }
    set spare [nearest_spare $kind $points [group_cells [dict get $gate_group $role]] 1]
    if {$spare eq ""} {
        set spare [nearest_spare $kind $points]
    }
    lassign $spare inst group
    dict set chosen $output $inst
    lappend choices [list $gate $inst $group]
}

# rewiring
# the spare gates and their tie nets are kept from the repair, so each is released for its own edit and kept again
set changed {}
set cut {}
set added {}
set wired {}
proc move_pin {iterm net} {
    set inst [$iterm getInst]
    set old [$iterm getNet]
    set kept {}
    foreach object [list $inst $old $net] {
        if {$object ne "NULL" && [$object isDoNotTouch]} {
            $object setDoNotTouch 0
            lappend kept $object
        }
    }
    if {$old ne "NULL"} {
        dict set ::changed [$old getName] $old
        dict set ::cut [$old getName] 1
        $iterm disconnect
    }
    $iterm connect $net
    dict set ::changed [$net getName] $net
    dict lappend ::added [$net getName] [$inst getName]/[[$iterm getMTerm] getName]
    foreach object $kept {
        $object setDoNotTouch 1
    }
}

# input pins of a stand-in: the gate's two inputs go to A1 and A2 joined, and to B1, or for a nor2 on an o21ai
# to A1 and A2, with B1 high
proc stand_in_inputs {kind spare_kind inputs} {
    lassign $inputs first_pin first second_pin second
    if {$kind eq "nor" && $spare_kind eq "oai"} {
        return [list A1 $first A2 $second B1 high]
    }
    list A1 $first A2 $first B1 $second
}
foreach choice $choices {
    lassign $choice gate inst group
    lassign $gate role kind inputs output_pin output target
    set spare_kind [lindex [lsearch -inline -exact -index 0 $spares $inst] 2]
    if {$spare_kind ne $kind} {
        set inputs [stand_in_inputs $kind $spare_kind $inputs]
    }
    foreach {pin net} $inputs {
        if {$net eq "high"} {
            set net [[[dict get $ties $group] findITerm HI] getNet]
        } elseif {[lindex $net 0] eq "inverted"} {
            set net [tap [lindex $net 1] 1 [centre $inst]]
        } elseif {![dict exists $fresh $net]} {
            set net [tap $net 0 [centre $inst]]
        }
        move_pin [$inst findITerm $pin] $net
        dict lappend wired [$inst getName] $pin [$net getName]
    }
    move_pin [$inst findITerm $output_pin] $output
    if {$target ne ""} {
        move_pin $target $output
    }
}
move_pin [$halt_flop findITerm D] $halt_next
move_pin [$halt_flop findITerm RESET_B] $reset_net
dict set changed [$halt_q getName] $halt_q

# drivers of long nets
# a gate of the groups meets the slow corner's 0.5 ns slew over about 120 um only, so a spare cell whose loads
# lie farther drives them through its own group's buf_4, or else a pair of its group's inverters. The multiplexers
# go first, since they also drive a flop's D.
set reach [expr {([info exists ::env(PATCH_BUFFER_REACH)] ? $::env(PATCH_BUFFER_REACH) : 120) * $dbu}]
set drivers [concat [list [list halt_flop $halt_flop $halt_group $halt_q]] \
    [lmap choice $choices { expr {[lindex $choice 0 1] eq "mux" ? [list [lindex $choice 0 0] [lindex $choice 1] [lindex $choice 2] [lindex $choice 0 4]] : [continue]} }] \
    [lmap choice $choices { expr {[lindex $choice 0 1] ne "mux" ? [list [lindex $choice 0 0] [lindex $choice 1] [lindex $choice 2] [lindex $choice 0 4]] : [continue]} }]]
set targets [lmap choice $choices { expr {[lindex $choice 0 5] ne "" ? [lindex $choice 0 5] : [continue]} }]
set buffers {}
foreach entry $drivers {
    lassign $entry role inst group output
    lassign [centre $inst] x y
    set far {}
    foreach iterm [$output getITerms] {
        if {![$iterm isInputSignal] || !([$iterm getInst] in $used || $iterm in $targets)} continue
        lassign [centre [$iterm getInst]] lx ly
        if {abs($lx - $x) + abs($ly - $y) > $reach} {
            lappend far $iterm
        }
    }
    if {![llength $far]} continue
    proc free_of {group kind} {
        lmap spare $::spares {
            lassign $spare cell cell_group cell_kind
            expr {$cell_group eq $group && $cell_kind eq $kind && $cell ni $::used && [is_free $cell $group $kind] ? $cell : [continue]}
        }
    }
    set free_buffers [free_of $group buf]
    # an xor2 with one input on the group's high tie net inverts too
    # the pair's second cell drives the wire, so it is an inv_2 where the group has one
    set inverters [free_of $group inv]
    set others [concat [free_of $group xor] [free_of $group nand] [free_of $group aoi]]
    set free_inverters [concat [lrange $others 0 [expr {1 - [llength $inverters]}]] $inverters]
    set drive [odb::dbNet_create $block u_registers.${role}_drive]
    dict set fresh $drive 1
    if {[llength $free_buffers]} {
        set buffer [lindex $free_buffers 0]
        lappend used $buffer
        move_pin [$buffer findITerm A] $output
        move_pin [$buffer findITerm X] $drive
        lappend buffers [list $role [$buffer getName] $group [$output getName] [$drive getName]]
    } elseif {[llength $free_inverters] >= 2} {
        lassign $free_inverters first second
        lappend used $first $second
        set middle [odb::dbNet_create $block u_registers.${role}_drive_inverted]
        set high [[[dict get $ties $group] findITerm HI] getNet]
        foreach {cell input output_net} [list $first $output $middle $second $middle $drive] {
            move_pin [$cell findITerm [expr {[string match *a21oi* [[$cell getMaster] getName]] ? "A1" : "A"}]] $input
            if {[string match *xor* [[$cell getMaster] getName]]} {
                move_pin [$cell findITerm B] $high
                move_pin [$cell findITerm X] $output_net
            } elseif {[string match *nand* [[$cell getMaster] getName]]} {
                move_pin [$cell findITerm B] $high
                move_pin [$cell findITerm Y] $output_net
            } elseif {[string match *a21oi* [[$cell getMaster] getName]]} {
                move_pin [$cell findITerm A2] $input
                move_pin [$cell findITerm B1] $input
                move_pin [$cell findITerm Y] $output_net
            } else {
                move_pin [$cell findITerm Y] $output_net
            }
        }
        lappend buffers [list $role "[$first getName] [$second getName]" $group [$output getName] [$drive getName]]
    } else {
        utl::warn FLW 112 "patch: $role drives [llength $far] pins beyond [expr {$reach / $dbu}] um, and its group $group has no free buffer"
        odb::dbNet_destroy $drive
        continue
    }
    foreach iterm $far {
        move_pin $iterm $drive
    }
}

# checks of the patch
foreach choice $choices {
    lassign $choice gate inst group
    set low [[[dict get $ties $group] findITerm LO] getNet]
    foreach iterm [$inst getITerms] {
        if {([$iterm isInputSignal] || [$iterm isOutputSignal]) && ([$iterm getNet] eq "NULL" || [$iterm getNet] eq $low)} {
            utl::error FLW 107 "patch: [$inst getName]/[[$iterm getMTerm] getName] is left unconnected or tied"
        }
    }
}
dict for {name net} $changed {
    set drivers [llength [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }]]
    set loads [llength [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]]
    if {$drivers != 1 || ($loads < 1 && $net ne $run_next_old)} {
        utl::error FLW 107 "patch: net $name has $drivers drivers and $loads loads"
    }
}
if {[cell_table] ne $cells_before} {
    utl::error FLW 108 "patch: the cells, their masters or their places changed"
}
utl::report "patch: [llength $cells_before] cells, every one with its master and place"

# wires of the changed nets
# a net that only gains pins keeps its wiring and gets a branch to them; a new net, one that lost a pin, and a
# group's tie net, whose wiring lies inside the group, are routed whole on met1 to met3, so they may have no
# wiring above. So is the reset net, since the router's scratch session, which lets the net's old pins go for a
# branch, left slivers of met1 on its flops' reset pins (30 violations).
set tie_nets [dict create [$reset_net getName] 1]
dict for {group tie} $ties {
    foreach pin {HI LO} {
        dict set tie_nets [[[$tie findITerm $pin] getNet] getName] 1
    }
}
set nets_file [open $stage_output.nets w]
foreach name [lsort [dict keys $changed]] {
    set net [dict get $changed $name]
    if {![dict exists $cut $name] && ![dict exists $tie_nets $name] && [$net getWire] ne "NULL"} {
        puts $nets_file "$name extend [join [lsort [dict get $added $name]] { }]"
        continue
    }
    if {[llength [set layers [held_layers $net]]]} {
        utl::error FLW 110 "patch: the changed net $name has wiring on [join $layers {, }], which the patch must keep"
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    # a net left without a load keeps its driver and no wiring, and has nothing to route
    if {$net ne $run_next_old} {
        puts $nets_file $name
    }
}
close $nets_file

# report
set report [open $reports/14_patch.gates.txt w]
puts $report [format "flop halt_q %s %s D %s RESET_B %s Q %s CLK %s" [$halt_flop getName] $halt_group \
    [$halt_next getName] [$reset_net getName] [$halt_q getName] [[pin_net $halt_flop CLK] getName]]
set groups [dict create $halt_group [list [$halt_flop getName]]]
foreach choice $choices {
    lassign $choice gate inst group
    lassign $gate role kind inputs output_pin output target
    puts $report [format "gate %s %s %s %s %s %s" $role [$inst getName] $group [dict get $wired [$inst getName]] \
        $output_pin [$output getName]]
    dict lappend groups $group [$inst getName]
}
puts $report "moved [$run_flop getName]/D from [$run_next_old getName] to [$run_gated getName]"
puts $report "moved [[$read_pin getInst] getName]/[[$read_pin getMTerm] getName] from [$read_term_input getName] to [$read_input getName]"
foreach entry $buffers {
    lassign $entry role cells group from to
    puts $report "buffer $role {$cells} $group $from $to"
    foreach cell $cells {
        dict lappend groups $group $cell
    }
}
dict for {group insts} $groups {
    puts $report "group $group [llength $insts] [join $insts { }]"
}
set spares_file [open $stage_output.spares w]
puts $spares_file [join [lsort [concat {*}[dict values $groups]]] \n]
close $spares_file
puts $report "gates [llength $choices]"
puts $report "flops 1"
puts $report "groups [dict size $groups]"
puts $report "nets_changed [dict size $changed]"
close $report
utl::report "patch: [llength $choices] gates and one flop from [dict size $groups] groups, [dict size $changed] nets changed"

source flow/save.tcl
