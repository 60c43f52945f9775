# core clock
create_clock -name core_clk -period 50.0 [get_ports core_clk]
set_clock_uncertainty -setup 0.375 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# test controls
# scan_en is high throughout shift, so every clock gate passes the clock and every
# scan flop loads its scan input
set_case_analysis 1 [get_ports scan_en]

# port drive and load
set_driving_cell -lib_cell sky130_fd_sc_hd__clkbuf_8 -pin X [get_ports core_clk]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs -no_clocks]
set_load 0.02 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# reset and test
# the reset's budget is the functional mode's
set_input_delay {*}$outside -max 7.5 [get_ports core_rst_n]
set_input_delay {*}$outside -min 0.0 [get_ports core_rst_n]
set_input_delay {*}$outside -max 3.0 [get_ports scan_en]
set_input_delay {*}$outside -min 0.0 [get_ports scan_en]

# scan chains
# the chains pass through the top to its own test pins with no flop between, so each side of the lane
# takes a fifth of the shift period
set_input_delay {*}$outside -max 10.0 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 10.0 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]

# geometry load, pulse control and drain pacing
set_input_delay {*}$outside -max 6.6 [get_ports {geo_* ctl_start ctl_first ctl_void dr_*}]
set_input_delay {*}$outside -min 0.0 [get_ports {geo_* ctl_start ctl_first ctl_void dr_*}]
set_output_delay {*}$outside -max 8.5 [get_ports {ctl_busy ctl_done}]
set_output_delay {*}$outside -min 0.0 [get_ports {ctl_busy ctl_done}]

# gather request and grant
set_input_delay {*}$outside -max 3.0 [get_ports gq_grant]
set_input_delay {*}$outside -min 0.0 [get_ports gq_grant]
set_output_delay {*}$outside -max 10.5 [get_ports {gq_valid gq_bin[*] gq_lo gq_hi}]
set_output_delay {*}$outside -min 0.0 [get_ports {gq_valid gq_bin[*] gq_lo gq_hi}]

# gather return
set_input_delay {*}$outside -max 7.3 [get_ports {gd_*}]
set_input_delay {*}$outside -min 0.0 [get_ports {gd_*}]

# accumulator SRAM
set_output_delay {*}$outside -max 9.0 [get_ports {acc_csb0 acc_web0 acc_addr0[*] acc_din0[*] acc_csb1 acc_addr1[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {acc_csb0 acc_web0 acc_addr0[*] acc_din0[*] acc_csb1 acc_addr1[*]}]

# read data leaves the macro after the falling edge, here at 25 ns, with the access and wire times of the
# functional budget
set_input_delay {*}$outside -max 26.75 [get_ports {acc_dout1[*]}]
set_input_delay {*}$outside -min 24.25 [get_ports {acc_dout1[*]}]
