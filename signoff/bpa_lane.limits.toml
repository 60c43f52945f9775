# Limits of the lane partition, from the specification.
kind = "block"
kit = "sky130hd"

# One lane synthesizes to about 9,100 cells at the frozen RTL with a 14-bit phasor; this ceiling is twice that.
cells = 18200

[limits]
# The lane's share of the 3% static drop per rail; the top takes 2.0%.
ir_drop_pct = 1.0

[routing]
top_layer = "met4"
top_supply_layer = "met4"

# Clocks: functional mode
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 12.5
uncertainty_ns = [0.05, 0.375]

# Clocks: scan shift at 20 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.375]

# Outline at the specification's starting utilization of 50%, from the frozen RTL's cells, with 1% for rounding
# the core to whole sites and rows
[[goal]]
figure = "die_area_um2"
max = 211000
