# Limits of the assembled top, from the specification.
kind = "block"
kit = "sky130hd"

# The top level's own logic synthesizes to about 10,500 cells at the frozen RTL; this ceiling is twice that.
cells = 21000

[limits]
# The 3% static drop per rail is shared between the levels: 2.0% here, 1.0% in the lane.
ir_drop_pct = 2.0

[routing]
top_layer = "met5"
top_supply_layer = "met5"

[power]
# Each SRAM macro is taken as 6 mW.
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 6.0

# Clocks: functional mode
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 12.5
uncertainty_ns = [0.05, 0.375]

[[timing.clock]]
name = "apb_clk"
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.375]

# Clocks: scan shift at 20 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.375]

# Range line from the adjacent range compressor
[[timing.port]]
name = "rl_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10

# Image drain to the memory controller across the die
[[timing.port]]
name = "img_*"
modes = ["func"]
input_ns = [0.0, 6.8]
output_ns = [0.0, 6.8]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

# Pass-through bus between the blocks on either side
[[timing.port]]
name = "pt_*"
modes = ["func"]
input_ns = [0.0, 5.6]
output_ns = [0.0, 5.6]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

# APB bus and its interrupt, on apb_clk (the clock and reset ports are not part of the bus)
[[timing.port]]
name = ["apb_p*", "apb_irq"]
modes = ["func"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10

# Sustained workload: the worst pulse across the tile, bank conflicts included
[[goal]]
figure = "bench_pulse_cycles"
max = 700

# Outline at the specification's starting utilization of 44%, from the frozen RTL's cells, the eight SRAMs and
# the four lane footprints, with 1% for rounding the core to whole sites and rows
[[goal]]
figure = "die_area_um2"
max = 7720000
