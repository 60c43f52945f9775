#!/usr/bin/env python3
import argparse
import re
import sys

# the macro's typical Liberty charges each clock pin 13.8 pJ an edge, two edges a cycle
PIN_ENERGY_PJ = 13.8
BANKS = [f"line_bank{b}" for b in range(4)] + [f"acc_bank{b}" for b in range(4)]
PROBE_LINE = re.compile(
    r"^sram probe: \S*\.u_(\w+)\.clock_probe port (\d) cycles (\d+) gate edges (\d+) pin edges (\d+) "
    r"accesses (\d+) extra (\d+) reset (\d+)$"
)


def fail(message):
    print(f"sram toggle rates: {message}", file=sys.stderr)
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("log")
parser.add_argument("table")
parser.add_argument("--period-ns", type=float, required=True, help="the workload's core clock period")
arguments = parser.parse_args()
PIN_POWER_MW = 2 * PIN_ENERGY_PJ / arguments.period_ns

counts = {}
with open(arguments.log) as log:
    for line in log:
        match = PROBE_LINE.match(line.strip())
        if match:
            key = (match[1], int(match[2]))
            if key in counts:
                fail(f"{match[1]} port {match[2]} is reported twice")
            counts[key] = [int(field) for field in match.groups()[2:]]
if "BENCH PASS" not in open(arguments.log).read():
    fail(f"{arguments.log} does not end in BENCH PASS")

rows = []
total_saving = 0.0
for bank in BANKS:
    for port in (0, 1):
        if (bank, port) not in counts:
            fail(f"no count of {bank} port {port} in {arguments.log}")
        cycles, gate_edges, pin_edges, accesses, extra, reset = counts[(bank, port)]
        if cycles == 0:
            fail(f"{bank} port {port} saw no cycle")
        if pin_edges != gate_edges:
            fail(f"{bank} clk{port} takes {pin_edges} edges, its gate passes {gate_edges}, so the pin is not clocked by its gate")
        if gate_edges != accesses + extra + reset:
            fail(f"{bank} port {port} gate passes {gate_edges} edges, only {accesses + extra + reset} of them for an access, "
                 "the extra edge or a reset")
        if extra and not (bank.startswith("line") and port == 0):
            fail(f"{bank} port {port} has {extra} extra edges, which only a line bank's port 0 may have")
        saving = PIN_POWER_MW * (1 - gate_edges / cycles)
        total_saving += saving
        rows.append([f"``u_{bank}`` clk{port}", str(cycles), str(gate_edges), str(accesses), str(extra), str(reset),
                     f"{gate_edges / cycles:.3f}", f"{accesses / cycles:.3f}", f"{saving:.2f}"])

header = ["Pin", "Cycles", "Edges", "Accesses", "Extra", "Reset", "Toggle rate", "Access rate", "Saving (mW)"]
rows.append(["Total", "", "", "", "", "", "", "", f"{total_saving:.2f}"])
widths = [max(len(row[i]) for row in rows + [header]) for i in range(len(header))]
rule = "  ".join("=" * width for width in widths)
lines = [
    "SRAM clock pins on the workload",
    "===============================",
    "",
    "Each macro clock pin's rising edges on the workload run are set against its port's accesses, the line",
    "banks' extra edges that fall outside an access, and the edges in reset, with the core clock at "
    f"{arguments.period_ns:g} ns. The",
    f"saving takes {PIN_POWER_MW:.2f} mW for a pin that never toggles, from the macro's typical Liberty, so it is an "
    "estimate. The table",
    "is written by ``make sram-toggle-rates`` (tests/sram_gates/toggle_table.py) and is not edited by hand.",
    "",
    rule,
    "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(),
    rule,
]
for row in rows:
    lines.append("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
lines.append(rule)
with open(arguments.table, "w") as table:
    table.write("\n".join(lines) + "\n")
print(f"sram toggle rates: 16 pins, {total_saving:.2f} mW saved of {16 * PIN_POWER_MW:.2f} mW, {arguments.table}")
