# core clock
# the 100 MHz grade; the same layout serves the 80 MHz grade, timed with CORE_PERIOD at 12.5
set core_period [expr {[info exists ::env(CORE_PERIOD)] ? $::env(CORE_PERIOD) : 10.0}]
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 0.375 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# test controls
# scan_en is low in functional use, so the clock gates follow their enables and every
# scan flop loads its functional input
set_case_analysis 0 [get_ports scan_en]

# port drive and load
set_driving_cell -lib_cell sky130_fd_sc_hd__clkbuf_8 -pin X [get_ports core_clk]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs -no_clocks]
set_load 0.02 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# reset and test
# the released reset reaches the lanes through the top's designed reset tree, which is built to deliver it
# within 5.5 ns of the lanes' mean clock arrival, so the budget keeps 1.0 ns above that
set_input_delay {*}$outside -max 6.5 [get_ports core_rst_n]
set_input_delay {*}$outside -min 0.0 [get_ports core_rst_n]
set_input_delay {*}$outside -max 2.4 [get_ports scan_en]
set_input_delay {*}$outside -min 0.0 [get_ports scan_en]
# in functional use the chains run to the top's test pins, whose own budget is half the period, so the
# lane's follows the grade's period, 7.0 ns at 10.0 ns, 0.3 ns or more above what the assembled top delivers
set_input_delay {*}$outside -max [expr {$core_period / 2 + 2.0}] [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max [expr {$core_period / 2 + 2.0}] [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]

# geometry load, pulse control and drain pacing
# the geometry unit and the pulse sequencer sit in the top's south band, up to 2 mm of repeated wire away
set_input_delay {*}$outside -max 6.6 [get_ports {geo_* ctl_start ctl_first ctl_void dr_*}]
set_input_delay {*}$outside -min 0.0 [get_ports {geo_* ctl_start ctl_first ctl_void dr_*}]
set_output_delay {*}$outside -max 7.2 [get_ports {ctl_busy ctl_done}]
set_output_delay {*}$outside -min 0.0 [get_ports {ctl_busy ctl_done}]

# gather request and grant
set_input_delay {*}$outside -max 2.4 [get_ports gq_grant]
set_input_delay {*}$outside -min 0.0 [get_ports gq_grant]
# the lane keeps 1.8 ns of the period for its request flops and their pin drivers, at either grade
set_output_delay {*}$outside -max [expr {$core_period - 1.8}] [get_ports {gq_valid gq_bin[*] gq_lo gq_hi}]
set_output_delay {*}$outside -min 0.0 [get_ports {gq_valid gq_bin[*] gq_lo gq_hi}]

# gather return
set_input_delay {*}$outside -max 7.3 [get_ports {gd_*}]
set_input_delay {*}$outside -min 0.0 [get_ports {gd_*}]

# accumulator SRAM
# the chip selects also enable the macros' clock gates at the top, whose setup of about 0.4 ns counts from
# the gate's clock, some 0.6 ns ahead of the lane's registers; with the top's wire and inverter that is
# under 2 ns of the 7.2 ns at the slow corner
set_output_delay {*}$outside -max 7.2 [get_ports {acc_csb0 acc_web0 acc_addr0[*] acc_din0[*] acc_csb1 acc_addr1[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {acc_csb0 acc_web0 acc_addr0[*] acc_din0[*] acc_csb1 acc_addr1[*]}]

# read data leaves the macro after the falling edge, so its earliest arrival is the fall at half the period plus
# the fastest access, less the lead of the SRAMs' clock over the lane's registers, and its latest leaves
# the wire to the capture flops at the south edge
set_input_delay {*}$outside -max [expr {$core_period / 2 + 1.75}] [get_ports {acc_dout1[*]}]
set_input_delay {*}$outside -min [expr {$core_period / 2 - 0.75}] [get_ports {acc_dout1[*]}]
