# release 1.5's goals: the 100 MHz grade, and its power on the workload at the typical corner, the lane
[[goal]]
figure = "period_ns"
max = 10.0

[[goal]]
figure = "power_mw"
max = 12.0

[[mode]]
name = "func"
sdc = ["constraints/bpa_lane_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bpa_lane_shift.sdc"]
