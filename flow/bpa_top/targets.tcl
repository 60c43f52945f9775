# utilization of cells, taps and macros over the core, in percent
# the macros are most of it, so repair and scan move it little from the 44% that release 1.0's core was
# sized for
set utilization_range {43.0 48.0}

# die and core in microns, release 1.0's, which the level keeps so that it drops in for release 1.0
set die_area {0 0 3488.18 2189.6}
set core_area {10.12 10.88 3478.06 2178.72}

# pin edges, the first pattern that fits a port giving its edge
set pin_edges {
    top {rl_*}
    left {pt_in*}
    right {pt_out*}
    bottom {img_* apb_* core_clk core_rst_n scan_en test_mode scan_in* scan_out*}
}

# macros by instance pattern, with their orientation, and the halo kept free of cells around them
# line banks are mirrored about x so that dout1 faces the crossbar band
set macro_orientations {
    u_line_bank* MX
    u_acc_bank* R0
    u_lane* R0
}
set macro_halo 2.0

# routing
set routing_layers {met1 met5}
set supply_pin_layer met5

# scan chains by index, with the clock that each one serves, and flops that may not end a chain
# the lanes' chains 0 to 7 run inside the lanes, from port to port
set scan_chains {8 core_clk 9 core_clk 10 apb_clk}
set scan_end_forbidden {*.stage1$*}
