"""Writes a copy of the top's final netlist in which clk0 of the first accumulator bank takes the clock ahead
of its gate, as an ungated macro of release 1.3 does."""

import re
import sys

source, target = sys.argv[1:]
text = open(source).read()

macro = re.search(r"\\u_acc_bank0\.u_macro\s+\(.*?\);", text, re.S)
if not macro:
    sys.exit(f"no u_acc_bank0.u_macro in {source}")
pin = re.search(r"\.clk0\(([^)]+)\)", macro[0])
gate = re.search(r"sky130_fd_sc_hd__sdlclkp_\d+ (\S+)\s+\(([^;]*?\.GCLK\(" + re.escape(pin[1]) + r"\)[^;]*?)\);",
                 text)
if not gate:
    sys.exit(f"no clock gate drives {pin[1]} in {source}")
clock = re.search(r"\.CLK\(([^)]+)\)", gate[2])[1]

bypassed = macro[0].replace(pin[0], f".clk0({clock})")
with open(target, "w") as stream:
    stream.write(text[:macro.start()] + bypassed + text[macro.end():])
