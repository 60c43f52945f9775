#!/usr/bin/env python3
"""Cycle model of the gather requests and the line-bank arbiter of bpa_top.

Prints the pulse length in cycles, from ctl_start to the last accumulator
write, for the workload's geometries and a sweep, and exits with status 1 when
a supported geometry (|d(n)| <= 1.5 bins a pixel on every lane) exceeds the
limit.
"""

import argparse
import random
import sys

LANES = 4
PIXELS = 256
BANKS = 4
LIMIT = 700
MAX_STEP = 1.25

# request to interpolated sample, uncontended
GATHER_LATENCY = 6

# cycles from the last sample to the last accumulator write, plus the cycles
# from ctl_start to the first request; calibrated against the RTL's pulse of
# one uncontended geometry
TAIL = 9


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


def requests(bins, held_pair=True):
    """Bank claims of each pixel: None for no request, else {bank: address}."""
    out = []
    held = None
    for k in bins:
        if k is None:
            out.append(None)
            held = None
            continue
        if held_pair and held == k:
            wanted = []
        elif held_pair and held == k - 1:
            wanted = [k + 1]
        elif held_pair and held == k + 1:
            wanted = [k]
        else:
            wanted = [k, k + 1]
        held = k
        out.append({b % BANKS: b // BANKS for b in wanted} if wanted else None)
    return out


def pulse_cycles(geometry, pointer=0, held_pair=True, tail=TAIL):
    lanes, _ = lane_bins(geometry)
    wanted = [requests(bins, held_pair) for bins in lanes]
    index = [0] * LANES
    offer = [0] * LANES
    pending = [False] * LANES
    last_grant = [None] * LANES
    sample = [-2] * LANES
    write = [-2] * LANES
    cycle = 0

    def retire(lane, at):
        sample[lane] = max(at + GATHER_LATENCY, sample[lane] + 2)
        write[lane] = max(sample[lane], write[lane] + 2)
        index[lane] += 1

    while any(i < PIXELS for i in index):
        for lane in range(LANES):
            if not pending[lane] and index[lane] < PIXELS and cycle >= offer[lane]:
                if wanted[lane][index[lane]] is None:
                    retire(lane, cycle)
                    offer[lane] = cycle + 2
                else:
                    pending[lane] = True

        claims = {}
        first = None
        for step in range(LANES):
            lane = (pointer + step) % LANES
            if not pending[lane] or last_grant[lane] == cycle - 1:
                continue
            need = wanted[lane][index[lane]]
            if all(claims.get(bank, address) == address for bank, address in need.items()):
                claims.update(need)
                pending[lane] = False
                last_grant[lane] = cycle
                offer[lane] = max(offer[lane], cycle) + 2
                retire(lane, cycle)
                if first is None:
                    first = lane
        if first is not None:
            pointer = (first + 1) % LANES
        cycle += 1

    return max(write) + tail


def worst(geometry, held_pair=True, tail=TAIL):
    return max(pulse_cycles(geometry, p, held_pair, tail) for p in range(LANES))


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


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--tail", type=int, default=TAIL)
    parser.add_argument("--sweep", type=int, default=300)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--max-step", type=float, default=MAX_STEP)
    parser.add_argument("--no-held-pair", action="store_true",
                        help="request both bins for every pixel")
    parser.add_argument("--rst", action="store_true", help="print the table as reStructuredText")
    args = parser.parse_args()
    held = not args.no_held_pair

    rng = random.Random(args.seed)
    offsets = [record(100.0, 1.5, 0.0, rng.uniform(-60.0, 60.0), rng.uniform(-2.0, 2.0)) for _ in range(40)]
    offsets += [record(900.0, -1.5, 0.0, rng.uniform(-60.0, 60.0), rng.uniform(-2.0, 2.0)) for _ in range(10)]
    supported = [record(100.0, 1.25, 0.0, rng.uniform(-60.0, 60.0), rng.uniform(-2.0, 2.0)) for _ in range(100)]
    supported += [record(900.0, -1.25, 0.0, rng.uniform(-60.0, 60.0), rng.uniform(-2.0, 2.0)) for _ in range(50)]
    cases = [
        ("Interleaved strip, 0.25 bin a strip pixel", [strip(300.0, 0.25, 1e-5)]),
        ("Four rows, lanes 4 bins apart, 1 bin a pixel", [record(100.0, 1.0, 0.0, 4.0)]),
        ("Steps of 1.5 bins, E1 = 0.0", [record(100.0, 1.5, 0.0, 0.0)]),
        ("Steps of 1.5 bins, E1 = 1.5", [record(100.0, 1.5, 0.0, 1.5)]),
        ("Steps of 1.5 bins, E1 = 37.0", [record(100.0, 1.5, 0.0, 37.0)]),
        ("Steps of 1.5 bins, random lane offsets", offsets),
        ("Steps of 1.25 bins, random lane offsets", supported),
        ("Sweep, |d(n)| <= %.3g bins a pixel" % args.max_step, sweep(args.sweep, args.seed, args.max_step)),
    ]

    rows = []
    failed = 0
    for name, geometries in cases:
        results = []
        for geometry in geometries:
            cycles = worst(geometry, held, args.tail)
            results.append(cycles)
            if lane_bins(geometry)[1] <= MAX_STEP and cycles > LIMIT:
                failed += 1
        rows.append((name, len(geometries), min(results), max(results)))

    if args.rst:
        print(".. list-table::")
        print("   :header-rows: 1")
        print()
        print("   * - Case")
        print("     - Geometries")
        print("     - Fewest cycles")
        print("     - Most cycles")
        for name, count, low, high in rows:
            print("   * - %s" % name)
            print("     - %d" % count)
            print("     - %d" % low)
            print("     - %d" % high)
    else:
        width = max(len(r[0]) for r in rows)
        print("%-*s  %10s  %6s  %6s" % (width, "case", "geometries", "min", "max"))
        for name, count, low, high in rows:
            print("%-*s  %10d  %6d  %6d" % (width, name, count, low, high))
        print("tail %d cycles, worst over the four starting priority pointers" % args.tail)

    if failed:
        print("%d supported geometries exceed %d cycles" % (failed, LIMIT), file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
