# clock tree
# the lane's tree is budgeted 1.5 ns of insertion at the slow corner, and its skew bound leaves most of
# the 0.7 ns across both levels to the top, which balances its own sinks to the lane's mean arrival
export CLOCK_NAME = core_clk
export CTS_ROOT_BUFFER = sky130_fd_sc_hd__clkbuf_16
# at the slow corner one clkbuf_16 stage takes about 0.4 ns, so the tree is built of them alone and its
# leaves aim at 220 ps, since at 230 ps the 10.0 ns layout put 30 clock pins at up to 153.7 ps at the typical
# corner, over its 150 ps
export CTS_BUFFERS = sky130_fd_sc_hd__clkbuf_16
export CTS_MAX_SKEW = 0.25
export CTS_MAX_SLEW = 0.22

# repair after the tree
# at 10.0 ns repair keeps setup margin in hand at each stage, since routing takes about 0.15 ns of it and
# flat setup must keep 0.10 ns
export CTS_SETUP_MARGIN = 0.5
export CTS_HOLD_MARGIN = 0.1

# routing
export ROUTE_LAYER_ADJUSTMENTS = met1 0.3 met2 0.25 met3 0.1 met4 0.1
export ROUTE_SETUP_MARGIN = 0.5
export ROUTE_HOLD_MARGIN = 0.1
export ROUTE_ANTENNA_MARGIN = 30
export ROUTE_CONGESTION_ITERATIONS = 100
export ROUTE_DETAIL_ITERATIONS = 64

# the post-route ECO repairs setup to this margin
ECO_SETUP_MARGIN = 0.15
