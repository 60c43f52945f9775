#!/usr/bin/env python3
import argparse
import re
import sys

CLOCKS = {"core_clk": 0, "apb_clk": 1}
LANE_CHAINS = {0: "core_clk", 1: "core_clk"}
TOP_CHAINS = {8: "core_clk", 9: "core_clk", 10: "apb_clk"}
LANES = 4

SCAN_FLOP = re.compile(r"^\s*sky130_fd_sc_hd__sdf\w+\s", re.MULTILINE)
PLAIN_FLOP = re.compile(r"^\s*sky130_fd_sc_hd__(e?df|dl[xr])\w*\s", re.MULTILINE)
REPORT_LINE = re.compile(r"^chain (\d+) (\S+) (\d+) flops$")


def fail(message):
    print(f"chain_lengths: {message}", file=sys.stderr)
    sys.exit(1)


def read_report(path, expected):
    chains = {}
    with open(path) as report:
        for line in report:
            match = REPORT_LINE.match(line.strip())
            if not match:
                fail(f"{path}: cannot read '{line.strip()}'")
            index, clock, length = int(match[1]), match[2], int(match[3])
            chains[index] = (clock, length)
    if sorted(chains) != sorted(expected):
        fail(f"{path}: chains {sorted(chains)}, expected {sorted(expected)}")
    for index, clock in expected.items():
        if chains[index][0] != clock:
            fail(f"{path}: chain {index} is on {chains[index][0]}, expected {clock}")
        if chains[index][1] < 1:
            fail(f"{path}: chain {index} is empty")
    return chains


def check_netlist(path, chains):
    with open(path) as netlist:
        text = netlist.read()
    scan_flops = len(SCAN_FLOP.findall(text))
    plain_flops = len(PLAIN_FLOP.findall(text))
    stitched = sum(length for _, length in chains.values())
    if plain_flops:
        fail(f"{path}: {plain_flops} flops or latches without scan")
    if scan_flops != stitched:
        fail(f"{path}: {scan_flops} scan flops, but the chains hold {stitched}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lane-report", required=True)
    parser.add_argument("--lane-netlist", required=True)
    parser.add_argument("--top-report")
    parser.add_argument("--top-netlist")
    args = parser.parse_args()

    lane = read_report(args.lane_report, LANE_CHAINS)
    check_netlist(args.lane_netlist, lane)
    chains = dict(lane)

    if args.top_report:
        top = read_report(args.top_report, TOP_CHAINS)
        check_netlist(args.top_netlist, top)
        # the top passes each lane's two chains through its own ports 2j and 2j + 1
        chains = {2 * j + k: lane[k] for j in range(LANES) for k in LANE_CHAINS}
        chains.update(top)

    print(f"+chains={len(chains)}")
    for index in sorted(chains):
        clock, length = chains[index]
        print(f"+length{index}={length}")
        print(f"+clock{index}={CLOCKS[clock]}")


if __name__ == "__main__":
    main()
