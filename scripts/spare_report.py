#!/usr/bin/env python3
import argparse
import bisect
import fnmatch
import math
import re
import sys
from collections import Counter, defaultdict

SPARE_NAME = re.compile(r"^spare_(.+)_([a-z]+)(\d+)$")
# groups among the control logic, which hold no flops
CONTROL_GROUP = re.compile(r"_control_\d+$")
NUMBER = re.compile(r"[-+]?[0-9]*\.?[0-9]+(?:[eE][-+]?[0-9]+)?")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)(.*?);", re.MULTILINE | re.DOTALL)
PLACEMENT = re.compile(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
# flop pins that the layout leaves to the scan chains and the clock tree
FREE_PINS = {"CLK", "SCD", "SCE"}
# pins that the search for control logic does not follow
UNFOLLOWED_PINS = {"CLK", "GATE", "SCD", "SCE", "RESET_B", "SET_B"}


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
        name, _, rest = entry.strip().partition(" ")
        connections = rest.split("+", 1)[0]
        nets[name] = [(inst, pin) for inst, pin in CONNECTION.findall(connections)]
    return cells, nets


def read_liberty(path, cells):
    """input capacitance of every pin and bus, and the rise and fall transition tables of every output by
    related pin, in ns and pF"""
    with open(path) as stream:
        text = stream.read()
    if not re.search(r'time_unit\s*:\s*"1ns"', text) or not re.search(r'capacitive_load_unit\s*\(\s*1(\.0*)?\s*,\s*"?pf"?\s*\)',
                                                                      text, re.IGNORECASE):
        fail(f"{path}: not in ns and pF")
    cell = pin = None
    depth = 0
    timing = None
    table = values = None
    for line in text.splitlines():
        match = re.match(r'\s*cell\s*\("?([^")]+)"?\)', line)
        if match:
            cell = cells.setdefault(match[1], {"caps": {}, "arcs": defaultdict(list)})
        elif cell is not None and re.match(r"\s*(pin|bus)\s*\(", line):
            pin = re.match(r'\s*(?:pin|bus)\s*\("?([^")]+)"?\)', line)[1]
        elif pin and timing is None and re.match(r"\s*(rise_|fall_)?capacitance\s*:", line):
            # the larger of the pin's capacitance and its rise and fall capacitance, as the timer loads a net
            value = float(NUMBER.search(line.split(":", 1)[1])[0])
            cell["caps"][pin] = max(value, cell["caps"].get(pin, 0.0))
        elif cell is not None and re.match(r"\s*timing\s*\(\s*\)", line):
            timing = (depth, [], [None])
        elif timing and re.match(r'\s*related_pin\s*:', line):
            timing[2][0] = re.search(r':\s*"?([^";\s]+)', line)[1]
        elif timing and re.match(r"\s*(rise|fall)_transition\s*\(", line):
            table, values = [], None
        elif table is not None and re.match(r"\s*index_[12]\s*\(", line):
            table.append([float(v) for v in NUMBER.findall(line.split("(", 1)[1])])
        elif table is not None and (values is not None or re.match(r"\s*values\s*\(", line)):
            values = (values or "") + line.split("(", 1)[-1] if values is None else values + line
            if ";" in line:
                # a table of one index does not depend on the load and is left out
                if len(table) == 2:
                    timing[1].append((table[0], table[1], [float(v) for v in NUMBER.findall(values)]))
                table = values = None
        depth += line.count("{") - line.count("}")
        if timing and depth <= timing[0]:
            if timing[1]:
                cell["arcs"][pin].append((timing[2][0], timing[1]))
            timing = None
    return cells


def table_value(table, slew, load):
    slews, loads, values = table

    def segment(axis, x):
        return max(1, min(len(axis) - 1, bisect.bisect_left(axis, x))) - 1

    i, j = segment(slews, slew), segment(loads, load)
    s = (slew - slews[i]) / (slews[i + 1] - slews[i])
    c = (load - loads[j]) / (loads[j + 1] - loads[j])
    row = [values[k * len(loads) + j] + (values[k * len(loads) + j + 1] - values[k * len(loads) + j]) * c
           for k in (i, i + 1)]
    return row[0] + (row[1] - row[0]) * s


def read_spef(path):
    """wire capacitance of every net in pF"""
    names, wires = {}, {}
    with open(path) as stream:
        for line in stream:
            if line.startswith("*D_NET"):
                _, key, cap = line.split()[:3]
                wires[names.get(key, key).replace("\\", "")] = float(cap)
            elif line.startswith("*") and line[1:2].isdigit():
                key, _, name = line.strip().partition(" ")
                names[key] = name
    if not re.search(r"\*C_UNIT 1 PF", open(path).read(4096)):
        fail(f"{path}: capacitance not in pF")
    return wires


def wire_rc(path):
    """signal wire capacitance in pF/um and resistance in ohm/um, from the flow's RC settings"""
    with open(path) as stream:
        text = stream.read()
    layer = re.search(r"set_wire_rc\s+-signal\s+-layer\s+(\S+)", text)
    values = layer and re.search(rf"set_layer_rc\s+-layer\s+{layer[1]}\s+-capacitance\s+(\S+)\s+-resistance\s+(\S+)", text)
    if not values:
        fail(f"{path}: no signal wire layer with its RC")
    return float(values[1]), float(values[2]) * 1e3


def tap_check(cells, nets, masters, control, liberty, wires, limit, length, wire, spare_load, clock_cells, dont_use):
    """slew of every output of the control logic with its own load, a spare input and the reach's wire, every
    input at its driver's slew with that driver's inputs at the limit, never over the limit; and whether the
    output misses the limit at every drive of its kind with no wire to the tap, which exempts it"""
    capacitance, resistance = wire
    tap_wire = capacitance * length
    tap_delay = 2.2 * resistance * length * (tap_wire / 2 + spare_load) * 1e-3
    pins_of = defaultdict(list)
    for net, pins in nets.items():
        for inst, pin in pins:
            pins_of[inst].append((pin, net))

    def pin_cap(inst, pin):
        caps = liberty.get(cells[inst]["master"], {}).get("caps", {})
        for name in (pin, pin.split("[")[0]):
            if name in caps:
                return caps[name]
        fail(f"{inst}/{pin}: no capacitance in the Liberty files given")

    loads = {}

    def net_load(net):
        if net not in loads:
            if net.replace("\\", "") not in wires:
                fail(f"net {net} is not in the parasitics")
            loads[net] = wires[net.replace("\\", "")] + sum(
                pin_cap(inst, pin) for inst, pin in nets[net]
                if inst in cells and pin in masters[cells[inst]["master"]]["inputs"])
        return loads[net]

    def output_slew(master, pin, load, slews):
        arcs = liberty.get(master, {}).get("arcs", {}).get(pin, [])
        if not arcs and masters[master]["inputs"]:
            fail(f"{master}/{pin}: no transition tables in the Liberty files given")
        return max([table_value(table, slews.get(related, limit), load) for related, tables in arcs for table in tables],
                   default=0.0)

    def input_slews(name):
        slews = {}
        inputs = masters[cells[name]["master"]]["inputs"]
        for pin, net in pins_of[name]:
            if pin not in inputs:
                continue
            slews[pin] = limit
            for driver, driver_pin in nets[net]:
                if driver in cells and driver_pin in masters[cells[driver]["master"]]["outputs"] \
                        and masters[cells[driver]["master"]]["class"][0] != "BLOCK":
                    slews[pin] = min(limit, output_slew(cells[driver]["master"], driver_pin, net_load(net), {}))
        return slews

    def drives_of(master):
        match = re.match(r"(.*)_\d+$", master)
        if not match:
            return [master]
        kind = re.compile(rf"{re.escape(match[1])}_(\d+)$")
        return [other for other in liberty if kind.match(other) and other in masters
                and not any(fnmatch.fnmatch(other, p) for p in dont_use)]

    results = []
    for name in sorted(control):
        master = cells[name]["master"]
        if any(fnmatch.fnmatch(master, p) for p in clock_cells) or master not in liberty:
            continue
        outputs = masters[master]["outputs"]
        slews = input_slews(name)
        for pin, net in pins_of[name]:
            if pin not in outputs:
                continue
            # an output that drives a tap buffer of the flow alone is tapped at the buffer's output
            sinks = [(inst, sink) for inst, sink in nets[net]
                     if inst in cells and sink in masters[cells[inst]["master"]]["inputs"]]
            if len(sinks) == 1 and sinks[0][0].startswith("tap_buffer"):
                buffered = sinks[0][0]
                buffered_outputs = [(other, other_net) for other, other_net in pins_of[buffered]
                                    if other in masters[cells[buffered]["master"]]["outputs"]]
                if len(buffered_outputs) != 1:
                    fail(f"tap buffer {buffered} has {len(buffered_outputs)} outputs")
                name_judged, master_judged = buffered, cells[buffered]["master"]
                pin, net = buffered_outputs[0]
                judged_slews = input_slews(buffered)
            else:
                name_judged, master_judged, judged_slews = name, master, slews
            own = net_load(net)

            def slew_at(reach):
                wire_load = capacitance * reach
                delay = 2.2 * resistance * reach * (wire_load / 2 + spare_load) * 1e-3
                return math.hypot(output_slew(master_judged, pin, own + spare_load + wire_load, judged_slews), delay)

            slew = slew_at(length)
            low, high = 0.0, 1000.0
            if slew_at(0.0) > limit:
                high = 0.0
            for _ in range(30):
                middle = (low + high) / 2
                low, high = (middle, high) if slew_at(middle) <= limit else (low, middle)
            exempt = slew > limit and all(
                output_slew(other, pin, own + spare_load, judged_slews) > limit for other in drives_of(master_judged))
            results.append((slew, low, name_judged, master_judged, pin, own, exempt))
    return results


def control_logic(cells, nets, masters, units, data, clock_cells, repeaters):
    """the control units' registers, the logic that forms their next state back to registers, ports and
    macros, and the cells that their outputs drive, without clock cells or clock, scan and reset pins;
    buffers and inverters are passed but left out"""
    def matches(name, patterns):
        return any(fnmatch.fnmatch(cells[name]["master"], p) for p in patterns)

    def is_stop(name):
        master = masters[cells[name]["master"]]
        return master["class"][0] == "BLOCK" or {"CLK", "GATE"} & master["inputs"] or matches(name, clock_cells)

    drivers, pins_of = {}, defaultdict(list)
    for net, pins in nets.items():
        for inst, pin in pins:
            if inst not in cells:
                continue
            pins_of[inst].append((pin, net))
            if pin in masters[cells[inst]["master"]]["outputs"]:
                drivers.setdefault(net, []).append(inst)
    prefixes = tuple(f"{unit}." for unit in units)
    # clock gates are left out, since the tree builder clones and moves them
    registers = {name for name, cell in cells.items() if name.startswith(prefixes) and not name.startswith(tuple(data))
                 and "CLK" in masters[cell["master"]]["inputs"] and not matches(name, clock_cells)}
    control = set(registers)
    seen = set(registers)
    pending = list(registers)
    while pending:
        name = pending.pop()
        inputs = masters[cells[name]["master"]]["inputs"]
        for pin, net in pins_of[name]:
            if pin not in inputs or pin in UNFOLLOWED_PINS:
                continue
            for driver in drivers.get(net, []):
                if driver not in seen and not is_stop(driver):
                    seen.add(driver)
                    if not matches(driver, repeaters):
                        control.add(driver)
                    pending.append(driver)
    passed = set()
    pending = list(registers)
    while pending:
        name = pending.pop()
        outputs = masters[cells[name]["master"]]["outputs"]
        for pin, net in pins_of[name]:
            if pin not in outputs:
                continue
            for load, load_pin in nets.get(net, []):
                if load not in cells or load_pin not in masters[cells[load]["master"]]["inputs"] or is_stop(load):
                    continue
                # an antenna diode has no output and is no logic
                if not masters[cells[load]["master"]]["outputs"]:
                    continue
                if not matches(load, repeaters):
                    control.add(load)
                elif load not in passed:
                    passed.add(load)
                    pending.append(load)
    return registers, control


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--group", required=True, help="kind:master:count for each cell of a group")
    parser.add_argument("--limit", type=float, required=True, help="reach in um")
    parser.add_argument("--physical", default="", help="masters of taps, end caps and fill, which are left out")
    parser.add_argument("--placed", help="the DEF in which the groups were placed, to compare with")
    parser.add_argument("--used", help="the spare cells that a change uses, one name a line")
    parser.add_argument("--control-units", default="", help="units whose control logic has the closer reach")
    parser.add_argument("--control-data", default="", help="registers of those units that are not control")
    parser.add_argument("--control-limit", type=float, help="reach in um among the control logic")
    parser.add_argument("--clock-cells", default="", help="masters of clock cells, which end the control logic")
    parser.add_argument("--repeater-cells", default="", help="masters of buffers and inverters, passed but left out")
    parser.add_argument("--liberty", action="append", default=[], help="slow corner Liberty, for the tap rule")
    parser.add_argument("--spef", help="slow corner parasitics of the layout, for the tap rule")
    parser.add_argument("--rc-file", help="the flow's wire RC settings, for the tap rule")
    parser.add_argument("--tap-slew", type=float, help="slew limit in ns of a control output with a tap")
    parser.add_argument("--taps", action="append", default=[],
                        help="the flow's sizes for a tap, one cell, old and new master a line, the spare stage's first")
    parser.add_argument("--dont-use", default="", help="masters that the flow does not use, left out of the drives")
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
            if kind == "flop" and CONTROL_GROUP.search(group):
                count = 0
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
    units = args.control_units.split()
    control = set()
    if units:
        if args.control_limit is None:
            fail("control units given without a control limit")
        registers, control = control_logic(cells, nets, masters, units, args.control_data.split(),
                                           args.clock_cells.split(), args.repeater_cells.split())
        if not registers:
            fail(f"{args.def_file}: no registers of {' '.join(units)}")
        print(f"control logic {len(control)} cells, {len(registers)} of them registers")
    boxes = []
    for group, members in groups.items():
        points = [cell["centre"] for _, cell in members.values()]
        xs, ys = [p[0] for p in points], [p[1] for p in points]
        boxes.append((min(xs), min(ys), max(xs), max(ys), group, points))
    worst = (-1.0, None, None)
    worst_control = (-1.0, None, None)
    worst_other = (-1.0, None, None)
    # the farthest that a control cell would lie from a group with each group removed in turn
    without = {}
    for name, cell in cells.items():
        if name.startswith("spare_") or not is_standard(cell["master"]):
            continue
        x, y = cell["centre"]
        bounds = sorted((max(0, b[0] - x, x - b[2]) + max(0, b[1] - y, y - b[3]), b) for b in boxes)
        best = (float("inf"), None)
        second = float("inf")
        for bound, box in bounds:
            if bound >= (second if name in control else best[0]):
                break
            near = min(abs(px - x) + abs(py - y) for px, py in box[5])
            if near < best[0]:
                second = best[0]
                best = (near, box[4])
            elif near < second:
                second = near
        if name in control:
            without[best[1]] = max(without.get(best[1], 0.0), second)
        if best[0] > worst[0]:
            worst = (best[0], name, best[1])
        if name in control and best[0] > worst_control[0]:
            worst_control = (best[0], name, best[1])
        if name not in control and best[0] > worst_other[0]:
            worst_other = (best[0], name, best[1])

    def farthest(label, found, limit):
        distance, name, group = found
        x, y = cells[name]["centre"]
        verdict = "" if limit is None else "PASS " if distance <= limit else "FAIL "
        bound = "" if limit is None else f", limit {limit:g} um"
        print(f"{verdict}{label}: {name} ({cells[name]['master']}) at {x:.2f} {y:.2f} um is {distance:.1f} um from "
              f"group {group}{bound}")
        if limit is not None and distance > limit:
            problems.append(f"{label} {distance:.1f} um over {limit:g} um")

    if worst[1] is None:
        fail(f"{args.def_file}: no standard cells")
    farthest("reach", worst, args.limit)
    if units:
        if worst_control[1] is None:
            fail(f"{args.def_file}: no standard cells in the control logic")
        farthest("control reach", worst_control, args.control_limit)
        farthest("reach outside the control logic", worst_other, None)
        needed = max(without, key=lambda group: max(without[group], worst_control[0]))
        print(f"control group most needed: {needed}, without which the farthest control cell would lie "
              f"{max(without[needed], worst_control[0]):.1f} um from a group")

        # tap rule
        # every output of the control logic must still drive a spare input at the control reach within the
        # slew limit, since repair after the spare stage can resize its cells
        if args.tap_slew is None or not args.liberty or not args.spef or not args.rc_file:
            fail("control units given without the tap rule's limit, Liberty, parasitics and RC settings")
        liberty = {}
        for path in args.liberty:
            read_liberty(path, liberty)
        # a fix takes a weak control output to a group through the group's buffer, so the spare input is the
        # buffer's A pin in the slow Liberty, as in the spare stage
        if "buf" not in expected:
            fail("the spare group has no buf for the tap rule")
        buffer = expected["buf"][0]
        if "A" not in liberty.get(buffer, {}).get("caps", {}):
            fail(f"{buffer}/A: no capacitance in the Liberty files given")
        spare_load = liberty[buffer]["caps"]["A"]
        results = tap_check(cells, nets, masters, control - set(n for n in control if n.startswith("spare_")),
                            liberty, read_spef(args.spef), args.tap_slew, args.control_limit,
                            wire_rc(args.rc_file), spare_load, args.clock_cells.split(), args.dont_use.split())
        if not results:
            fail(f"{args.def_file}: no outputs of the control logic to check")
        over = sorted((r for r in results if r[0] > args.tap_slew and not r[6]), reverse=True)
        exempt = sorted((r for r in results if r[6]), key=lambda r: r[2])
        kinds = {}
        for slew, reach, name, master, pin, own, _ in results:
            kind = re.sub(r"_\d+$", "", master.split("__")[-1])
            if kind not in kinds or reach < kinds[kind][0]:
                kinds[kind] = (reach, master, name, own)
        print(f"tap rule: {len(results)} control outputs with {1e3 * spare_load:.2f} fF of spare input ({buffer} A) "
              f"and {args.control_limit:g} um of wire, limit {args.tap_slew:g} ns")
        for reach, master, name, own in sorted(kinds.values())[:8]:
            print(f"tap reach {reach:6.1f} um {master} {name} own {1e3 * own:.2f} fF")
        exempt_kinds = Counter(re.sub(r"_\d+$", "", r[3].split("__")[-1]) for r in exempt)
        print(f"taps at the gate they drive: {len(exempt)} outputs over the limit at every drive with no wire, "
              + " ".join(f"{kind} {count}" for kind, count in sorted(exempt_kinds.items())))
        for slew, reach, name, master, pin, own, _ in exempt:
            print(f"exempt {name}/{pin} ({master}) {slew:.3f} ns, own {1e3 * own:.2f} fF")
        # the flow sizes again after the repairs of global route and the post-route ECO, so the rule is judged on
        # the layout given
        # the flow lists the gates that meet the rule at no drive of their kind, which sizing cannot mend
        unmet = set()
        for path in args.taps:
            for line in open(path):
                fields = line.split()
                if len(fields) == 3 and fields[1].startswith("sky130"):
                    unmet.discard(fields[0])
                elif fields and fields[0] == "unmet":
                    unmet.add(fields[1])
        # flops are not sized, since the scan chains and the tree need them free
        flops = [r for r in over if "CLK" in masters[r[3]]["inputs"]]
        unmet_gates = [r for r in over if r[2] in unmet and r not in flops]
        unsized = [r for r in over if r not in flops and r not in unmet_gates]
        for slew, reach, name, master, pin, own, _ in over:
            note = ", a flop" if "CLK" in masters[master]["inputs"] else ", no drive of its kind meets it" \
                if name in unmet else ""
            print(f"over {name}/{pin} ({master}) {slew:.3f} ns, own {1e3 * own:.2f} fF, reach {reach:.1f} um{note}")
        print(f"{'FAIL' if over else 'PASS'} tap rule on the final layout: {len(results) - len(over) - len(exempt)} "
              f"of {len(results)} control outputs within {args.tap_slew:g} ns, {len(exempt)} exempt, {len(over)} over")
        for label, entries in (("gates that the flow left unsized", unsized),
                               ("gates that no drive of their kind meets", unmet_gates), ("flops", flops)):
            if entries:
                print(f"FAIL tap rule, {label}: {len(entries)}")
        if over:
            problems.append(f"tap rule {len(over)} control outputs over {args.tap_slew:g} ns")
        if args.taps:
            sizes = {}
            for line in open(args.taps[0]):
                fields = line.split()
                if len(fields) == 3 and fields[1].startswith("sky130"):
                    sizes[fields[0]] = fields[2]
            if not sizes:
                fail(f"{args.taps[0]}: no sizes of the spare stage")
            # a later stage may size a cell further for the same rule, so a cell keeps at least its drive
            def kind_and_drive(master):
                match = re.match(r"(.*)_(\d+)$", master)
                return (match[1], int(match[2])) if match else (master, 0)

            def kept(layout, sized):
                (kind, drive), (sized_kind, sized_drive) = kind_and_drive(layout), kind_and_drive(sized)
                return kind == sized_kind and drive >= sized_drive

            lost = [(name, master) for name, master in sorted(sizes.items())
                    if name in cells and not kept(cells[name]["master"], master)]
            missing = [name for name in sizes if name not in cells]
            for name, master in lost:
                print(f"FAIL tap size {name}: {cells[name]['master']} in the layout, {master} from the spare stage")
            for name in missing:
                print(f"FAIL tap size {name}: not in the layout")
            print(f"{'FAIL' if lost or missing else 'PASS'} tap sizes: {len(sizes) - len(lost) - len(missing)} "
                  f"of {len(sizes)} cells keep at least the drive that the spare stage gave them")
            if lost or missing:
                problems.append(f"tap sizes {len(lost) + len(missing)} cells changed")

    for problem in problems[:20]:
        print(f"FAIL {problem}")
    if len(problems) > 20:
        print(f"FAIL and {len(problems) - 20} more")
    print(f"{'FAIL' if problems else 'PASS'} spares: {len(groups)} groups, {len(problems)} problems")
    sys.exit(1 if problems else 0)


if __name__ == "__main__":
    main()
