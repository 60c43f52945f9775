# one corner in the session
# with several corners loaded, a timing model takes the slow clock-to-output at every corner
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
foreach lib [list $::env(VIEW_LIB) {*}$::env(ADDITIONAL_LIBS)] {
    read_liberty $lib
}
read_db $::env(STAGE_INPUT)
set stage_output $::env(STAGE_OUTPUT)
set reports $::env(REPORT_DIR)
set corner $::env(VIEW_CORNER)

# constraints for the model
# driving cells would be counted into every arc of the model, and case analysis would drop the scan
# arcs that the top times in shift mode, so both are left out of a copy of the functional constraints
set source [open $::env(SDC_FILE)]
set model_sdc [open $stage_output.model.sdc w]
foreach line [split [read $source] \n] {
    if {![regexp {^\s*(set_driving_cell|set_case_analysis)\M} $line]} {
        puts $model_sdc $line
    }
}
close $source
close $model_sdc
set ::clock_tree_built 1
read_sdc $stage_output.model.sdc
set_propagated_clock [all_clocks]

# parasitics
extract_parasitics -ext_model_file $::env(VIEW_RC_RULES)
write_spef $stage_output.spef
read_spef $stage_output.spef

# timing model
write_timing_model -library_name $::env(DESIGN_NAME)_$corner -cell_name $::env(DESIGN_NAME) $stage_output.lib

# clock slews and latency as the model sees them
set summary [open $reports/views_$corner.summary.txt w]
set clock_pin_slew 0.0
set latencies {}
foreach pin [all_registers -clock_pins -edge_triggered] {
    set clock_pin_slew [expr {max($clock_pin_slew, [get_property $pin slew_max])}]
    lappend latencies [get_property $pin arrival_max_rise]
}
puts $summary [format "clock_pin_slew_max_ns %.3f" $clock_pin_slew]
puts $summary [format "clock_latency_min_ns %.3f" [tcl::mathfunc::min {*}$latencies]]
puts $summary [format "clock_latency_max_ns %.3f" [tcl::mathfunc::max {*}$latencies]]
puts $summary [format "clock_latency_mean_ns %.3f" [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]]
puts $summary [format "setup_wns_ns %.3f" [expr {[sta::worst_slack_cmd max] * 1e9}]]
puts $summary [format "hold_wns_ns %.3f" [expr {[sta::worst_slack_cmd min] * 1e9}]]
close $summary

if {$::env(VIEW_ABSTRACT)} {
    # netlist
    write_verilog -remove_cells [list $::env(TAP_CELL) $::env(ENDCAP_CELL) {*}$::env(FILL_CELLS)] \
        [file dirname $stage_output]/$::env(DESIGN_NAME).v

    # abstract
    # a pin without antenna values in the abstract gets the gate and diffusion areas of the cell pins on
    # its net, from the cell library, or the top's router can leave it over the ratio
    write_abstract_lef -bloat_occupied_layers $stage_output.abstract.lef
    set abstract [open $stage_output.abstract.lef]
    set abstract_lines [split [string trimright [read $abstract] \n] \n]
    close $abstract

    set pin ""
    set rated {}
    foreach line $abstract_lines {
        if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
        } elseif {[regexp {^\s*ANTENNA} $line]} {
            dict set rated $pin 1
        }
    }

    set library [open $::env(SC_LEF)]
    set macro ""
    set pin ""
    set antenna {}
    foreach line [split [read $library] \n] {
        if {[regexp {^\s*MACRO\s+(\S+)} $line -> macro]} {
            set pin ""
        } elseif {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
        } elseif {$pin ne "" && [regexp {^\s*(ANTENNAGATEAREA|ANTENNADIFFAREA)\s+([0-9.]+)} $line -> kind area]} {
            dict set antenna $macro/$pin $kind $area
        }
    }
    close $library

    set pin_antenna {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [dict exists $rated [$bterm getName]]} {
            continue
        }
        set gate 0.0
        set diffusion 0.0
        foreach iterm [$net getITerms] {
            set key [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]
            if {[dict exists $antenna $key ANTENNAGATEAREA]} {
                set gate [expr {$gate + [dict get $antenna $key ANTENNAGATEAREA]}]
            }
            if {[dict exists $antenna $key ANTENNADIFFAREA]} {
                set diffusion [expr {$diffusion + [dict get $antenna $key ANTENNADIFFAREA]}]
            }
        }
        dict set pin_antenna [$bterm getName] [list $gate $diffusion]
    }

    # the abstract gives a pin's gate area on the layer where the lane's own route reaches it, but sign-off
    # judges the top's wire on the pin's layer against that gate too (a met2 run to a lane input read 538
    # against 400), so the gate area is given for every layer and the top's router repairs to it
    set lef [open [file dirname $stage_output]/$::env(DESIGN_NAME).lef w]
    set pin ""
    foreach line $abstract_lines {
        regsub {^(\s*ANTENNAGATEAREA\s+\S+)\s+LAYER\s+\S+(\s*;)} $line {\1\2} line
        puts $lef $line
        if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
        } elseif {[regexp {^\s*DIRECTION} $line] && [dict exists $pin_antenna $pin]} {
            lassign [dict get $pin_antenna $pin] gate diffusion
            if {$gate > 0} {
                puts $lef [format "    ANTENNAGATEAREA %.4f ;" $gate]
            }
            if {$diffusion > 0} {
                puts $lef [format "    ANTENNADIFFAREA %.4f ;" $diffusion]
            }
        }
    }
    close $lef
    utl::report "views: [dict size $rated] pins with antenna values from the abstract, [dict size $pin_antenna] from the cells"
}
