# clocks
# the 100 MHz grade; the same layout serves the 80 MHz grade, timed with CORE_PERIOD at 12.5
set core_period [expr {[info exists ::env(CORE_PERIOD)] ? $::env(CORE_PERIOD) : 10.0}]
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name apb_clk -period 40.0 [get_ports apb_clk]
set_clock_uncertainty -setup 0.375 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# test pins
# scan_en low leaves every clock gate to its enable
set_case_analysis 0 [get_ports scan_en]
# test_mode low keeps both reset synchronizers in the reset path
set_case_analysis 0 [get_ports test_mode]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the SRAM has a typical view only, so its arcs carry twice the margin
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]

# drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_load 0.010 [get_ports -filter "direction == output" rl_*]
set_load 0.020 [get_ports -filter "direction == output" img_*]
set_load 0.020 [get_ports pt_out*]
set_load 0.010 [get_ports {apb_prdata* apb_pready apb_pslverr apb_irq}]
set_load 0.010 [get_ports scan_out*]

# slew limit
# the SRAM address pins are held to this design limit, because their own 0.04 ns is out of reach of any cell at
# the slow corner; each has a buf_16 beside it, which gives 0.062 to 0.068 ns there (the mask pins are tied)
set_max_transition 0.5 [current_design]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set apb_outside [at_mean_arrival apb_clk]

# range line
set rl_inputs [get_ports -filter "direction == input" rl_*]
set rl_outputs [get_ports -filter "direction == output" rl_*]
set_input_delay {*}$core_outside -max 5.0 $rl_inputs
set_input_delay {*}$core_outside -min 0.0 $rl_inputs
set_output_delay {*}$core_outside -max 5.0 $rl_outputs
set_output_delay {*}$core_outside -min 0.0 $rl_outputs

# image drain
set img_inputs [get_ports -filter "direction == input" img_*]
set img_outputs [get_ports -filter "direction == output" img_*]
set_input_delay {*}$core_outside -max 6.8 $img_inputs
set_input_delay {*}$core_outside -min 0.0 $img_inputs
set_output_delay {*}$core_outside -max 6.8 $img_outputs
set_output_delay {*}$core_outside -min 0.0 $img_outputs

# pass-through bus
set_input_delay {*}$core_outside -max 5.6 [get_ports pt_in*]
set_input_delay {*}$core_outside -min 0.0 [get_ports pt_in*]
set_output_delay {*}$core_outside -max 5.6 [get_ports pt_out*]
set_output_delay {*}$core_outside -min 0.0 [get_ports pt_out*]

# APB
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr apb_irq}]
set_input_delay {*}$apb_outside -max 16.0 $apb_inputs
set_input_delay {*}$apb_outside -min 0.0 $apb_inputs
set_output_delay {*}$apb_outside -max 16.0 $apb_outputs
set_output_delay {*}$apb_outside -min 0.0 $apb_outputs

# scan ports
# they carry nothing in functional use; half a period keeps their few paths short without tying up repair
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9]}]
set_input_delay {*}$core_outside -max [expr {$core_period / 2}] $core_scan_inputs
set_input_delay {*}$core_outside -min 0.0 $core_scan_inputs
set_output_delay {*}$core_outside -max [expr {$core_period / 2}] $core_scan_outputs
set_output_delay {*}$core_outside -min 0.0 $core_scan_outputs
set_input_delay {*}$apb_outside -max 20.0 [get_ports {scan_in[10]}]
set_input_delay {*}$apb_outside -min 0.0 [get_ports {scan_in[10]}]
set_output_delay {*}$apb_outside -max 20.0 [get_ports {scan_out[10]}]
set_output_delay {*}$apb_outside -min 0.0 [get_ports {scan_out[10]}]

# resets
# each reset is given the clock of its own domain so that every port has one; the bound below replaces its timing
set_input_delay {*}$core_outside 0.0 [get_ports core_rst_n]
set_input_delay {*}$apb_outside 0.0 [get_ports apb_rst_n]
# both resets assert asynchronously and reach only the clears of their synchronizers and of the APB side's core reset
# flag, so they are bounded to one core period instead of being timed against a clock
set_max_delay $core_period -ignore_clock_latency -from [get_ports {core_rst_n apb_rst_n}]
# the release is synchronized, so removal at the raw reset needs no check
set_false_path -hold -from [get_ports {core_rst_n apb_rst_n}]

# APB crossing
# the request passes a two-flop synchronizer, and the address, direction and write data stay in their flops until the
# acknowledge falls, so one core period bounds every path into the core
set_max_delay $core_period -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks core_clk]
# acknowledge and interrupt pass two-flop synchronizers, and the read data is held while the acknowledge is high
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_clk]
# the clocks are asynchronous, so hold between them has no meaning
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]
# the clocks are asynchronous, so hold between them has no meaning
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]
