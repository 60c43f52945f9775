# utilization of cells, taps and macros over the core, in percent
# the core is release 1.0's, sized for 50% with the scan flops, and timing-driven placement and repair add a
# few points
set utilization_range {49.0 54.0}

# die and core in microns, release 1.0's, which the level keeps so that it drops in for release 1.0
set die_area {0 0 745.2 280.16}
set core_area {5.52 5.44 739.68 274.72}

# pin edges, the first pattern that fits a port giving its edge
set pin_edges {
    top {geo_* ctl_* gq_* gd_*}
    bottom {acc_* dr_* core_clk core_rst_n scan_en test_mode scan_in* scan_out*}
}

# macros by instance pattern, with their orientation, and the halo kept free of cells around them
set macro_orientations {}
set macro_halo 0.0

# routing
set routing_layers {met1 met4}
set supply_pin_layer met4

# scan chains by index, with the clock that each one serves, and flops that may not end a chain
set scan_chains {0 core_clk 1 core_clk}
set scan_end_forbidden {}
