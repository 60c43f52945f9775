#!/usr/bin/env python3
"""Cycle model of the gather requests and the line-bank arbiter of bpa_top.

Prints the pulse length in cycles, from ctl_start to the last accumulator
write, for the workload's geometries, a sweep and the testbench's directed
geometries, and exits with status 1 when a supported geometry (|d(n)| <= 1.25
bins a pixel on every lane) exceeds the limit or a directed geometry's
measured length differs from the model's.
"""

import argparse
import random
import sys

LANES = 4
PIXELS = 256
BANKS = 4
LIMIT = 700
MAX_STEP = 1.25

# return buffer entries of a lane, and cycles from a grant to the cycle in which its pixel can leave
DEPTH = 4
RETURN_CYCLES = 4

# cycles from ctl_start to the first pixel's entry, plus those from the last pixel's leaving to the last
# accumulator write; calibrated against the RTL's directed geometry runs
TAIL = 10


def fixed(value, fraction_bits):
    return int(round(value * (1 << fraction_bits))) & 0xFFFFFFFF


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def record(r0, d1, d2=0.0, e1=0.0, e2=0.0, f1=0.0):
    return {
        "r0": fixed(r0, 20), "d1": fixed(d1, 20), "d2": fixed(d2, 28),
        "e1": fixed(e1, 20), "e2": fixed(e2, 20), "f1": fixed(f1, 20),
    }


def strip(r0, pitch, curve):
    # range along the strip is r0 + pitch q + curve q^2, with lane j on q = 4n + j
    return record(r0, 4 * pitch + 16 * curve, 32 * curve, pitch + curve, 2 * curve, 8 * curve)


def lane_bins(geometry):
    """Bin k of every pixel of every lane (None when out of range) and the largest step."""
    lanes = []
    largest = 0.0
    r0 = geometry["r0"]
    step = geometry["e1"]
    d1 = geometry["d1"]
    d2 = signed(geometry["d2"], 32)
    for _ in range(LANES):
        r = signed(r0, 32) << 8
        d = signed(d1, 32) << 8
        bins = []
        for _ in range(PIXELS):
            k = signed(r >> 28, 12)
            bins.append(k if 0 <= k <= 1022 else None)
            largest = max(largest, abs(d) / float(1 << 28))
            r = signed(r + d, 40)
            d = signed(d + d2, 40)
        lanes.append(bins)
        r0 = (r0 + step) & 0xFFFFFFFF
        step = (step + geometry["e2"]) & 0xFFFFFFFF
        d1 = (d1 + geometry["f1"]) & 0xFFFFFFFF
    return lanes, largest


def wanted_bins(held, k):
    """Bins that a pixel at bin k requests, with the pair held from the last in-range pixel."""
    if k is None or held == k:
        return []
    if held is not None and held == k - 1:
        return [k + 1]
    if held is not None and held == k + 1:
        return [k]
    return [k, k + 1]


def pulse(geometry, pointer=0, tail=TAIL):
    """Cycles of one pulse from a starting priority pointer, and the pointer that it leaves."""
    lanes, _ = lane_bins(geometry)
    index = [0] * LANES
    held = [None] * LANES
    entries = [[] for _ in range(LANES)]
    request = [None] * LANES
    visible = [0] * LANES
    granted_at = [None] * LANES
    popped = [False] * LANES
    left = [0] * LANES
    last = [0] * LANES
    cycle = 0

    while any(count < PIXELS for count in left):
        # arbiter, on the requests shown in this cycle
        claims = {}
        grants = []
        for step in range(LANES):
            lane = (pointer + step) % LANES
            if request[lane] is None or visible[lane] > cycle or granted_at[lane] == cycle - 1:
                continue
            need = request[lane][1]
            if all(claims.get(bank, address) == address for bank, address in need.items()):
                claims.update(need)
                grants.append(lane)
        if grants:
            pointer = (grants[0] + 1) % LANES

        for lane in range(LANES):
            grant_seen = granted_at[lane] == cycle - 1
            shown = request[lane] is not None and visible[lane] <= cycle
            buffer = entries[lane]

            # one pixel leaves every second cycle at most, in order, once its data are in
            leaving = bool(buffer) and buffer[0][0] is not None and buffer[0][0] <= cycle and not popped[lane]

            # the stepper offers a pixel every cycle; one that needs a request waits for the last to be granted
            entering = False
            if index[lane] < PIXELS and len(buffer) < DEPTH:
                k = lanes[lane][index[lane]]
                wanted = wanted_bins(held[lane], k)
                entering = not wanted or not shown or grant_seen

            if lane in grants:
                granted_at[lane] = cycle
                request[lane][0][0] = cycle + RETURN_CYCLES
            if grant_seen:
                request[lane] = None
            if leaving:
                buffer.pop(0)
                left[lane] += 1
                last[lane] = cycle
            popped[lane] = leaving
            if entering:
                entry = [None] if wanted else [cycle + 1]
                buffer.append(entry)
                held[lane] = k
                index[lane] += 1
                if wanted:
                    request[lane] = (entry, {bin_ % BANKS: bin_ // BANKS for bin_ in wanted})
                    visible[lane] = cycle + 1
        cycle += 1

    return max(last) + tail, pointer


def worst(geometry, tail=TAIL):
    return max(pulse(geometry, pointer, tail)[0] for pointer in range(LANES))


def sweep(count, seed, max_step):
    rng = random.Random(seed)
    cases = []
    while len(cases) < count:
        d1 = rng.uniform(-max_step, max_step)
        f1 = rng.uniform(-0.1, 0.1)
        d2 = rng.uniform(-2e-3, 2e-3)
        e1 = rng.choice([rng.uniform(-3.0, 3.0), rng.uniform(-60.0, 60.0)])
        e2 = rng.uniform(-1.0, 1.0)
        geometry = record(rng.uniform(350.0, 650.0), d1, d2, e1, e2, f1)
        if lane_bins(geometry)[1] <= max_step:
            cases.append(geometry)
    return cases


# directed geometries, named as in the testbench's geometries run: R0, D1, D2, E1, E2 and F1 in bins
DIRECTED = [
    ("conflict_d150_e150", (100.0, 1.5, 0.0, 1.5, 0.0, 0.0)),
    ("conflict_d150_e125", (100.0, 1.5, 0.0, 1.25, 0.0, 0.0)),
    ("conflict_d125_e150", (100.0, 1.25, 0.0, 1.5, 0.0, 0.0)),
    ("conflict_d125_e125", (100.0, 1.25, 0.0, 1.25, 0.0, 0.0)),
    ("offsets_d150_a", (100.0, 1.5, 0.0, 39.60428319291924, 0.6812222656562841, 0.0)),
    ("offsets_d150_b", (100.0, 1.5, 0.0, -7.453488761931354, -0.016751034472597404, 0.0)),
    ("offsets_d125_a", (100.0, 1.25, 0.0, 43.32106330239898, 1.1937557623097041, 0.0)),
    ("offsets_d125_b", (100.0, 1.25, 0.0, -40.77268888443544, 0.8184225114080101, 0.0)),
    ("offsets_d125_c", (100.0, 1.25, 0.0, 24.482777079608567, 0.03549498431156195, 0.0)),
    ("offsets_d125_d", (100.0, 1.25, 0.0, 40.93586348470261, -0.5275680023774036, 0.0)),
]


def workload():
    """The testbench's workload: three tiles of four pulses."""
    return [
        [strip(300.0 + 0.37 * p, 0.25, 1e-5) for p in range(4)],
        [record(100.0 + 0.61 * p, 1.0, 0.0, 4.0) for p in range(4)],
        [record(*DIRECTED[n][1]) for n in (7, 8, 3, 6)],
    ]


def rtl_cycles(path):
    """GEOMETRY lines of a testbench log, by name and starting pointer."""
    cycles = {}
    with open(path) as log:
        for line in log:
            if not line.startswith("GEOMETRY "):
                continue
            fields = dict(item.split("=", 1) for item in line.split()[1:])
            cycles[(fields["name"], int(fields["pointer"]))] = int(fields["cycles"])
    return cycles


def table(header, rows):
    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    for number, row in enumerate([header] + rows):
        for column, value in enumerate(row):
            print("   %s %s" % ("* -" if column == 0 else "  -", value))
    print()


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--sweep", type=int, default=300)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--max-step", type=float, default=MAX_STEP)
    parser.add_argument("--rtl", help="testbench log of the geometries run, compared pulse by pulse")
    parser.add_argument("--rst", action="store_true", help="print the tables as reStructuredText")
    args = parser.parse_args()
    failed = 0

    rng = random.Random(args.seed)
    offsets = [record(100.0, 1.5, 0.0, rng.uniform(-60.0, 60.0), rng.uniform(-2.0, 2.0)) for _ in range(40)]
    offsets += [record(900.0, -1.5, 0.0, rng.uniform(-60.0, 60.0), rng.uniform(-2.0, 2.0)) for _ in range(10)]
    supported = [record(100.0, 1.25, 0.0, rng.uniform(-60.0, 60.0), rng.uniform(-2.0, 2.0)) for _ in range(100)]
    supported += [record(900.0, -1.25, 0.0, rng.uniform(-60.0, 60.0), rng.uniform(-2.0, 2.0)) for _ in range(50)]
    cases = [
        ("Interleaved strip, 0.25 bin a strip pixel", [strip(300.0, 0.25, 1e-5)]),
        ("Four rows, lanes 4 bins apart, 1 bin a pixel", [record(100.0, 1.0, 0.0, 4.0)]),
        ("Steps of 1.5 bins, E1 = 1.5", [record(100.0, 1.5, 0.0, 1.5)]),
        ("Steps of 1.25 bins, E1 = 1.25", [record(100.0, 1.25, 0.0, 1.25)]),
        ("Steps of 1.5 bins, random lane offsets", offsets),
        ("Steps of 1.25 bins, random lane offsets", supported),
        ("Sweep, steps of at most %.3g bins a pixel" % args.max_step, sweep(args.sweep, args.seed, args.max_step)),
    ]
    rows = []
    for name, geometries in cases:
        results = []
        for geometry in geometries:
            cycles = worst(geometry)
            results.append(cycles)
            if lane_bins(geometry)[1] <= MAX_STEP and cycles > LIMIT:
                failed += 1
        rows.append([name, len(geometries), min(results), max(results)])

    # the workload's pulses in order, each from the pointer that the last one left
    pointer = 0
    tiles = []
    for number, pulses in enumerate(workload()):
        lengths = []
        for geometry in pulses:
            cycles, pointer = pulse(geometry, pointer)
            lengths.append(cycles)
        tiles.append(["Tile %d" % number, ", ".join("%d" % c for c in lengths), max(lengths)])

    # directed geometries against the RTL
    measured = rtl_cycles(args.rtl) if args.rtl else {}
    directed = []
    mismatches = 0
    for name, values in DIRECTED:
        model = [pulse(record(*values), p)[0] for p in range(LANES)]
        rtl = [measured.get((name, p)) for p in range(LANES)]
        if args.rtl and model != rtl:
            mismatches += 1
        directed.append([name, "%.4g" % values[1], "%.4g" % values[3], "%.4g" % values[4],
                         ", ".join("%d" % c for c in model),
                         ", ".join("none" if c is None else "%d" % c for c in rtl)])

    if args.rst:
        print("Model")
        print("-----")
        print()
        table(["Case", "Geometries", "Fewest cycles", "Most cycles"], rows)
        print("Workload")
        print("--------")
        print()
        table(["Tile", "Pulses (cycles)", "Most cycles"], tiles)
        print("Model and RTL")
        print("-------------")
        print()
        print("Cycles from starting pointers 0, 1, 2 and 3; D1, E1 and E2 in bins, R0 = 100.")
        print()
        table(["Geometry", "D1", "E1", "E2", "Model", "RTL"], directed)
    else:
        for row in rows + tiles + directed:
            print("  ".join(str(value) for value in row))

    if mismatches:
        print("%d directed geometries differ between the model and the RTL" % mismatches, file=sys.stderr)
    if failed:
        print("%d supported geometries exceed %d cycles" % (failed, LIMIT), file=sys.stderr)
    return 1 if mismatches or failed else 0


if __name__ == "__main__":
    sys.exit(main())
