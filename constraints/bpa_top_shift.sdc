# clocks
create_clock -name core_clk -period 50.0 [get_ports core_clk]
create_clock -name apb_clk -period 50.0 [get_ports apb_clk]
set_clock_uncertainty -setup 0.375 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# test pins
# scan_en high selects the scan inputs of every flop and opens every clock gate
set_case_analysis 1 [get_ports scan_en]
# test_mode high hands both reset ports straight to the flops
set_case_analysis 1 [get_ports test_mode]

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

# core clock ports
# the tester drives and samples every port at 20 MHz; 20 ns of the 50 ns period is left outside
set core_inputs [get_ports {rl_valid rl_data* rl_last img_ready pt_in* core_rst_n scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9]}]
set core_outputs [get_ports {rl_ready img_valid img_data* img_last pt_out* scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9]}]
set_input_delay {*}$core_outside -max 20.0 $core_inputs
set_input_delay {*}$core_outside -min 0.0 $core_inputs
set_output_delay {*}$core_outside -max 20.0 $core_outputs
set_output_delay {*}$core_outside -min 0.0 $core_outputs

# APB clock ports
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* apb_rst_n scan_in[10]}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr apb_irq scan_out[10]}]
set_input_delay {*}$apb_outside -max 20.0 $apb_inputs
set_input_delay {*}$apb_outside -min 0.0 $apb_inputs
set_output_delay {*}$apb_outside -max 20.0 $apb_outputs
set_output_delay {*}$apb_outside -min 0.0 $apb_outputs

# clock crossing
# the clocks come from separate tester pins with no stated phase, and no chain crosses between them; what is left
# between the domains is the raw core reset into the APB side's flag, which arrives 20 ns into the period
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_clk]
# the same bound the other way, for any path from the APB domain into the core
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks core_clk]
# the clocks are asynchronous, so hold between them has no meaning
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]
# the clocks are asynchronous, so hold between them has no meaning
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]
