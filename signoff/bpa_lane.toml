# the speed grade's modes and goals come from a file of their own
include = ["signoff/bpa_lane.limits.toml", "signoff/bpa_lane_$grade.toml"]
design = "designs/bpa_lane.json"

# the speed grade, 100mhz for the release and 80mhz for the power of the same layout at 12.5 ns
[vars]
grade = "100mhz"

[files]
synth = "build/bpa_lane/1_synth.v"
def = "build/bpa_lane/12_eco.def"
gds = "build/bpa_lane/views/bpa_lane.gds"

# Port budgets from the lane timing budget of the specification, counted from the lane's own mean clock
# arrival. Inputs are driven by a buf_4 at the top and outputs see one buffer input and a short wire.

[[timing.port]]
name = "core_clk"
driver = "sky130_fd_sc_hd__clkbuf_8"

# The released core reset leaves the top's reset synchronizer and reaches the lanes through the top's designed
# reset tree, which delivers it within 5.5 ns of the lanes' mean arrival; the budget keeps 1.0 ns above that.
[[timing.port]]
name = "core_rst_n"
input_ns = [0.0, 6.5]
driver = "sky130_fd_sc_hd__buf_4"

# Test controls are held by case analysis in both modes; their delay is that of a flop-to-flop crossing.
[[timing.port]]
name = "scan_en"
input_ns = [0.0, 2.4]
driver = "sky130_fd_sc_hd__buf_4"

# In shift the chains run straight through the top to its test pins with no flop between, so each side
# of the lane takes a fifth of the 50 ns shift period.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

# In functional mode the chains run to the top's test pins, whose own budget is half the period.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 7.0]
output_ns = [0.0, 7.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

# The arbiter needs most of cycle 0 at the top, and the lane drives its request flops straight out.
[[timing.port]]
name = "gq_*"
input_ns = [0.0, 2.4]
output_ns = [0.0, 8.2]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

# The crossbar's mux and the wire from the bank capture flops.
[[timing.port]]
name = "gd_*"
input_ns = [0.0, 7.3]
driver = "sky130_fd_sc_hd__buf_4"

# The geometry unit and the pulse sequencer sit in the top's south band, up to 2 mm of repeated wire away.
[[timing.port]]
name = ["geo_*", "ctl_*", "dr_*"]
input_ns = [0.0, 6.6]
output_ns = [0.0, 7.2]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

# Half-cycle read data: the falling edge, the macro's access time and the wire to the capture flops at
# the south edge. The earliest is the falling edge plus the fastest access, less the lead of the SRAMs'
# clock over the lane's registers.
[[timing.port]]
name = "acc_dout1*"
modes = ["func"]
input_ns = [4.25, 6.75]
driver = "sky130_fd_sc_hd__buf_4"

# In shift the falling edge is at 25 ns, with the same access and wire times.
[[timing.port]]
name = "acc_dout1*"
modes = ["shift"]
input_ns = [24.25, 26.75]
driver = "sky130_fd_sc_hd__buf_4"

# The wire to the macro, its pin driver and the macro's setup time.
[[timing.port]]
name = "acc_*"
output_ns = [0.0, 7.2]
load_ff = 20

# Scan flops and chains are added by the layout and are compared in functional mode.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan flops after the floorplan and the chains are stitched after global placement"

# the lane's own bench, for the port contracts that the top's bench cannot see
[[extra_bench]]
top = "bpa_lane_tb"
files = ["model/bpa_model_pkg.sv", "tb/bpa_lane_tb.sv"]
# its runs keep the 12.5 ns clock, since the bench samples the outputs 5.5 ns after each falling edge and places its
# power-up and reset draws against that period; the top's bench gives the lane its function at 10.0 ns
plusargs = ["+test=pulses +seed=1 +period_ns=12.5", "+test=pulses +seed=2 +period_ns=12.5",
    "+test=resets +seed=1 +period_ns=12.5", "+test=resets +seed=2 +period_ns=12.5"]
