# the speed grade's modes and goals come from a file of their own
include = ["signoff/bpa_top.limits.toml", "signoff/bpa_top_$grade.toml"]
design = "designs/bpa_top.json"

# the layout judged, which the metal-only ECO mode's exercise replaces with its own for its frozen check, and
# the speed grade, 100mhz for the release and 80mhz for the power of the same layout at 12.5 ns
[vars]
layout = "build/bpa_top/12_eco.def"
grade = "100mhz"

[files]
synth = "build/bpa_top/1_synth.v"
def = "$layout"
gds = "build/bpa_top/views/bpa_top.gds"

# the kit's macro, with antenna gate areas added to its inputs in a run-time copy of the LEF
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/bpa_top/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["tb/sram_model.sv"]

# the hardened lane, from its own flow
[[macro]]
name = "bpa_lane"
lef = "build/bpa_lane/views/bpa_lane.lef"
gds = "build/bpa_lane/views/bpa_lane.gds"
lib = { slow = "build/bpa_lane/views/bpa_lane_ss_100C_1v60.lib", typical = "build/bpa_lane/views/bpa_lane_tt_025C_1v80.lib", fast = "build/bpa_lane/views/bpa_lane_ff_n40C_1v95.lib" }

# Ports that the specification gives no budget.
# The clocks come from the clock source and carry no data budget.
[[timing.port]]
name = ["core_clk", "apb_clk"]
modes = ["func", "shift"]
driver = "sky130_fd_sc_hd__buf_2"

# The resets assert asynchronously; the SDC bounds them with a maximum delay in functional use.
[[timing.port]]
name = ["core_rst_n", "apb_rst_n"]
modes = ["func"]
driver = "sky130_fd_sc_hd__buf_2"

# The test pins are held by case analysis in both modes.
[[timing.port]]
name = ["scan_en", "test_mode"]
modes = ["func", "shift"]
driver = "sky130_fd_sc_hd__buf_2"

# The scan ports carry nothing in functional use; half the core period keeps their paths short.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10

# In scan shift the tester drives and samples every other port at 20 MHz, with 20 ns of the 50 ns outside.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10

# Address pins of the SRAMs: the macro's 0.04 ns limit is below what any sky130_fd_sc_hd cell gives at the slow
# corner. Each pin has its own buf_16 within a few microns, and is held to the SDC's transition limit. The mask pins
# are tied high and meet the macro's own limit.
[[timing.macro_pin]]
name = ["*u_macro/addr0*", "*u_macro/addr1*"]
reason = "the macro's 0.04 ns transition limit is out of reach of every cell of the kit at the slow corner; the buf_16 beside each of the 144 address pins gives 0.062 to 0.068 ns there on the routed top"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "the top's three chains are stitched by location after the first global placement, and the lanes' chains are joined to their ports then"

# Crossings and resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func"]
reason = "the core reset asserts asynchronously and is released through the core's two-flop reset synchronizer; the APB side's core reset flag is a second such chain on apb_clk"

[[crossing]]
scheme = "reset"
from = ["apb_rst_n"]
modes = ["func"]
reason = "the APB reset asserts asynchronously and is released through a two-flop reset synchronizer on apb_clk"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "apb_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses both reset synchronizers in scan, so the tester drives the flops' resets straight from the ports and holds them through shift"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.request_q"]
reason = "the APB request enters the core through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb.index_q", "u_apb.write_q", "u_apb.wdata_q"]
reason = "address, direction and write data are held from the request's rise to the acknowledge's fall, and the core samples them only after it has seen the synchronized request"

[[crossing]]
scheme = "synchroniser"
from = ["u_registers.acknowledge_q", "u_registers.irq_q"]
reason = "the acknowledge and the interrupt enter the APB domain through two-flop synchronizers"

[[crossing]]
scheme = "qualified"
from = ["u_registers.rdata_q", "u_registers.error_q"]
reason = "the read data and error are held while the acknowledge is high, and the APB side takes them only once it has seen the synchronized acknowledge"

# The registers are 32-bit words at word addresses, and the interface ignores the two byte-address bits.
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are word aligned and the interface ignores byte-address bits 1:0"
