# pulse-length counter restarts at 0 instead of 1 on ctl_start
s/cycles_q <= 16'd1;/cycles_q <= 16'd0;/
