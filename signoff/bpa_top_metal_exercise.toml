# the metal-only ECO mode's exercise on a copy of the routed top, run for its frozen check alone with the
# exercise's layout as the top's
include = ["signoff/bpa_top.toml"]
name = "bpa_top_metal_exercise"

# every cell keeps its master and place, and the spare units are wired in on met1 to met3 with every other
# wire held
[frozen]
start = "build/bpa_top/12_eco.def"
keep = ["base_layers", "placement", "clock_tree", "ports", "pins", "pin_order", "outline"]
layers = ["via3", "met4", "via4", "met5"]
reason = "the metal-only mode repairs hold by wiring spare buffers or inverter pairs in on met1 to met3, and holds every other wire"
