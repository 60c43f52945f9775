# worst setup paths of a saved stage, one a failing or near endpoint, each named by its path class
set stage [file rootname [file tail $::env(STAGE_INPUT)]]
set after_tree [expr {$stage in {8_cts 9_global_route 10_detail_route 11_finish 12_eco}}]
if {$after_tree} {
    set ::clock_tree_built 1
}
source flow/open.tcl
if {$after_tree} {
    set_propagated_clock [all_clocks]
}

set spef_stem [file rootname $::env(STAGE_INPUT)]
if {[file exists $spef_stem.slow.spef] && [file exists $spef_stem.fast.spef]} {
    read_spef -corner slow $spef_stem.slow.spef
    read_spef -corner fast $spef_stem.fast.spef
} else {
    estimate_parasitics -placement
}

proc path_class {start end} {
    set either "$start $end"
    if {[regexp {/(RESET_B|SET_B|core_rst_n)$} $end]} {
        return reset
    }
    if {[regexp {_bank[0-9]\.u_port[01]_gate} $end]} {
        return sram_gate_enables
    }
    if {[regexp {_bank[0-9]\.u_macro/dout} $start] || [regexp {^acc_dout1} $start]} {
        return half_cycle_reads
    }
    if {[regexp {^u_lane[0-3]/gq_} $start] || [regexp {^gq_} $start] || [regexp {^gq_} $end]} {
        return arbitration_cycle
    }
    if {[regexp {^u_lane[0-3]/gd_} $end] || [regexp {^gd_} $start]} {
        return crossbar_into_gd
    }
    if {[regexp {^u_lane[0-3]/} $start] || [regexp {^u_lane[0-3]/} $end]} {
        return lane_ports
    }
    if {[regexp {^[a-z_0-9]+(\[[0-9]+\])?$} $start] || [regexp {^[a-z_0-9]+(\[[0-9]+\])?$} $end]} {
        return port_paths
    }
    if {[regexp {u_geometry\.} $either]} {
        return geometry_unit
    }
    if {[regexp {u_stepper\.} $either]} {
        return lane_recurrences
    }
    if {[regexp {u_(interp|rotator|sine_table)\.} $either]} {
        return interpolation_rotation
    }
    if {[regexp {^(u_[a-z_0-9]+)} $end match unit]} {
        return other_$unit
    }
    return other
}

# endpoints within this slack are listed, 0.5 ns unless PATH_CLASS_SLACK is given
set near_ns [expr {[info exists ::env(PATH_CLASS_SLACK)] ? $::env(PATH_CLASS_SLACK) : 0.5}]
foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max $near_ns -sort_by_slack] {
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    puts [format "PATH %s %.3f %s %s" [path_class $start $end] $slack $start $end]
}
report_worst_slack -max
report_tns -max
