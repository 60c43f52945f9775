#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys
from collections import Counter, defaultdict

SPARE_NAME = re.compile(r"^spare_(.+)_([a-z]+)(\d+)$")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)(.*?);", re.MULTILINE | re.DOTALL)
PLACEMENT = re.compile(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
# flop pins that the layout leaves to the scan chains and the clock tree
FREE_PINS = {"CLK", "SCD", "SCE"}


def fail(message):
    print(f"spare report: {message}", file=sys.stderr)
    sys.exit(1)


def read_lefs(paths):
    masters = {}
    for path in paths:
        with open(path) as lef:
            text = lef.read()
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\b", text, re.MULTILINE | re.DOTALL):
            body = match[2]
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"CLASS\s+([^;]+);", body)
            if not size or not kind:
                fail(f"{path}: {match[1]} has no size or class")
            inputs, outputs = set(), set()
            for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\b", body, re.MULTILINE | re.DOTALL):
                if re.search(r"DIRECTION\s+INPUT", pin[2]) and not re.search(r"USE\s+(POWER|GROUND)", pin[2]):
                    inputs.add(pin[1])
                if re.search(r"DIRECTION\s+OUTPUT", pin[2]):
                    outputs.add(pin[1])
            masters[match[1]] = {
                "width": float(size[1]),
                "height": float(size[2]),
                "class": kind[1].split(),
                "inputs": inputs,
                "outputs": outputs,
            }
    return masters


def section(text, name, path):
    start = re.search(rf"^{name}\s+\d+\s*;", text, re.MULTILINE)
    end = re.search(rf"^END\s+{name}\b", text, re.MULTILINE)
    if not start or not end:
        fail(f"{path}: no {name} section")
    return text[start.end():end.start()]


def read_def(path, masters):
    with open(path) as stream:
        text = stream.read()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    if not units:
        fail(f"{path}: no units")
    scale = float(units[1])
    cells = {}
    for match in COMPONENT.finditer(section(text, "COMPONENTS", path)):
        name, master, rest = match[1], match[2], match[3]
        if master not in masters:
            fail(f"{path}: {name} is of {master}, which no LEF given holds")
        place = PLACEMENT.search(rest)
        if not place:
            fail(f"{path}: {name} is not placed")
        size = masters[master]
        x, y = int(place[2]) / scale, int(place[3]) / scale
        cells[name] = {
            "master": master,
            "status": place[1],
            "origin": (x, y, place[4]),
            "centre": (x + size["width"] / 2, y + size["height"] / 2),
        }
    nets = {}
    for entry in re.split(r"\n\s*-\s+", section(text, "NETS", path)):
        if "spare_" not in entry:
            continue
        name, _, rest = entry.strip().partition(" ")
        connections = rest.split("+", 1)[0]
        nets[name] = [(inst, pin) for inst, pin in CONNECTION.findall(connections)]
    return cells, nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--group", required=True, help="kind:master:count for each cell of a group")
    parser.add_argument("--limit", type=float, required=True, help="reach in um")
    parser.add_argument("--physical", default="", help="masters of taps, end caps and fill, which are left out")
    parser.add_argument("--placed", help="the DEF in which the groups were placed, to compare with")
    parser.add_argument("--used", help="the spare cells that a change uses, one name a line")
    args = parser.parse_args()

    masters = read_lefs(args.lef)
    expected = {}
    for entry in args.group.split():
        kind, master, count = entry.split(":")
        expected[kind] = (master, int(count))
    physical = args.physical.split()
    cells, nets = read_def(args.def_file, masters)

    def is_standard(master):
        info = masters[master]
        return info["class"][0] == "CORE" and not any(fnmatch.fnmatch(master, p) for p in physical)

    # groups
    groups = defaultdict(dict)
    for name, cell in cells.items():
        match = SPARE_NAME.match(name)
        if match:
            groups[match[1]][name] = (match[2], cell)
    if not groups:
        fail(f"{args.def_file}: no spare cells")

    problems = []
    drivers = {}
    for net, pins in nets.items():
        for inst, pin in pins:
            if inst in cells and cells[inst]["master"] == expected["tie"][0] and pin in ("HI", "LO"):
                drivers[net] = inst
    pin_net = {}
    for net, pins in nets.items():
        for inst, pin in pins:
            pin_net[(inst, pin)] = net

    # spares in use
    # a gate is used when an input is off its group's tie nets or its output drives a load, and a flop when its D or
    # reset is, since its Q drives the scan chain, through repair buffers too
    used = set()
    if args.used:
        with open(args.used) as stream:
            listed = {line.strip() for line in stream if line.strip() and not line.startswith("#")}
        members = {name: (group, kind) for group, cells_of in groups.items() for name, (kind, _) in cells_of.items()}
        for name, (group, kind) in members.items():
            if kind == "tie":
                continue
            master = masters[cells[name]["master"]]
            inputs = [pin for pin in master["inputs"] if not (kind == "flop" and pin in FREE_PINS)]
            outputs = [] if kind == "flop" else master["outputs"]
            loads = [load for pin in outputs for load in nets.get(pin_net.get((name, pin)), []) if load[0] != name]
            if loads or any(drivers.get(pin_net.get((name, pin))) not in groups[group] for pin in inputs):
                used.add(name)
        for name in sorted(listed - set(members)):
            problems.append(f"used {name} is not a spare cell")
        for name in sorted((listed & set(members)) - used):
            problems.append(f"used {name} is tied and drives nothing")
        for name in sorted(used - listed):
            problems.append(f"{name} is used but not listed")
        used |= listed

    for group, members in sorted(groups.items()):
        kinds = Counter(kind for kind, _ in members.values())
        for kind, (master, count) in expected.items():
            if kinds[kind] != count:
                problems.append(f"group {group} has {kinds[kind]} {kind}, not {count}")
        ties = {name for name, (kind, _) in members.items() if kind == "tie"}
        for name, (kind, cell) in members.items():
            if kind not in expected:
                problems.append(f"{name} is of no spare kind")
                continue
            if cell["master"] != expected[kind][0]:
                problems.append(f"{name} is {cell['master']}, not {expected[kind][0]}")
            if cell["status"] != "FIXED":
                problems.append(f"{name} is {cell['status']}, not FIXED")
            for pin in masters[cell["master"]]["inputs"]:
                if kind == "flop" and pin in FREE_PINS or name in used:
                    continue
                net = pin_net.get((name, pin))
                if drivers.get(net) not in ties:
                    problems.append(f"{name}/{pin} is not tied by its group")

    # placement against the stage that placed them
    if args.placed:
        placed, _ = read_def(args.placed, masters)
        for name, cell in placed.items():
            if not SPARE_NAME.match(name):
                continue
            now = cells.get(name)
            if now is None:
                problems.append(f"{name} is gone since {args.placed}")
            elif (now["master"], now["origin"]) != (cell["master"], cell["origin"]):
                problems.append(f"{name} changed since {args.placed}")

    # cells by kind
    spare_cells = [cell for members in groups.values() for _, cell in members.values()]
    by_master = Counter(cell["master"] for cell in spare_cells)
    area = {m: n * masters[m]["width"] * masters[m]["height"] for m, n in by_master.items()}
    standard_area = sum(masters[c["master"]]["width"] * masters[c["master"]]["height"]
                        for c in cells.values() if is_standard(c["master"]))
    print(f"{'cell':32} {'count':>6} {'area_um2':>10}")
    for master in sorted(by_master):
        print(f"{master:32} {by_master[master]:6d} {area[master]:10.1f}")
    total = sum(area.values())
    print(f"{'total':32} {sum(by_master.values()):6d} {total:10.1f}")
    print(f"standard cells {standard_area:.1f} um2, of which spares {100 * total / standard_area:.2f}%")
    print(f"groups {len(groups)}")
    if args.used:
        spare_kinds = {name: kind for members in groups.values() for name, (kind, _) in members.items()}
        used_spares = sorted(name for name in used if name in spare_kinds)
        print(f"used {len(used_spares)} spare cells")
        for group, members in sorted(groups.items()):
            names = sorted(name for name in members if name in used)
            if names:
                print(f"used in {group}: {' '.join(f'{name} ({members[name][0]})' for name in names)}")
        print(f"{'kind':8} {'count':>6} {'used':>6} {'left':>6}")
        for kind in sorted(set(expected) - {"tie"}):
            count = sum(1 for k in spare_kinds.values() if k == kind)
            taken = sum(1 for name in used_spares if spare_kinds[name] == kind)
            print(f"{kind:8} {count:6d} {taken:6d} {count - taken:6d}")

    # farthest standard cell from the nearest cell of a group, between cell centres
    boxes = []
    for group, members in groups.items():
        points = [cell["centre"] for _, cell in members.values()]
        xs, ys = [p[0] for p in points], [p[1] for p in points]
        boxes.append((min(xs), min(ys), max(xs), max(ys), group, points))
    worst = (-1.0, None, None)
    for name, cell in cells.items():
        if name.startswith("spare_") or not is_standard(cell["master"]):
            continue
        x, y = cell["centre"]
        bounds = sorted((max(0, b[0] - x, x - b[2]) + max(0, b[1] - y, y - b[3]), b) for b in boxes)
        best = (float("inf"), None)
        for bound, box in bounds:
            if bound >= best[0]:
                break
            for px, py in box[5]:
                distance = abs(px - x) + abs(py - y)
                if distance < best[0]:
                    best = (distance, box[4])
        if best[0] > worst[0]:
            worst = (best[0], name, best[1])
    distance, name, group = worst
    if name is None:
        fail(f"{args.def_file}: no standard cells")
    x, y = cells[name]["centre"]
    verdict = "PASS" if distance <= args.limit else "FAIL"
    print(f"{verdict} reach: {name} ({cells[name]['master']}) at {x:.2f} {y:.2f} um is {distance:.1f} um from "
          f"group {group}, limit {args.limit:g} um")
    if distance > args.limit:
        problems.append(f"reach {distance:.1f} um over {args.limit:g} um")

    for problem in problems[:20]:
        print(f"FAIL {problem}")
    if len(problems) > 20:
        print(f"FAIL and {len(problems) - 20} more")
    print(f"{'FAIL' if problems else 'PASS'} spares: {len(groups)} groups, {len(problems)} problems")
    sys.exit(1 if problems else 0)


if __name__ == "__main__":
    main()
