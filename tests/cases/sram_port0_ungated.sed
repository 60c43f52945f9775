s/\.clk0   (port0_clock)/.clk0   (clock)/
