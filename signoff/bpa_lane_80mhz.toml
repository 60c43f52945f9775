# the 80 MHz grade of the same layout, for its power on the top's workload at 12.5 ns; it has no goals of its own
[[mode]]
name = "func"
sdc = ["constraints/bpa_lane_func.sdc"]
vars = { CORE_PERIOD = "12.5" }

[[mode]]
name = "shift"
sdc = ["constraints/bpa_lane_shift.sdc"]

[power]
workload = "test=workload +period_ns=12.5"
