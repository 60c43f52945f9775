#!/usr/bin/env python3
import argparse
import math
import re
import sys
from pathlib import Path

LANES = [f"u_lane{index}" for index in range(4)]
SIDES = (("max", "slow"), ("min", "fast"))
OTHER_CORNER = {"slow": "fast", "fast": "slow"}
STATUSES = ("unconnected", "untimed", "unconstrained")
TIME_FIELDS = {"budget", "delivered", "margin", "period", "setup_uncertainty", "hold_uncertainty", "mean_clock"}
COUNT_FIELDS = {"timed", "mean_clock_pins"} | set(STATUSES)
NAME_FIELDS = {"lane", "pin"}
GROUP = re.compile(r"(input|output)\.(max|min)\.(\S+)")


def read(path, errors):
    values = {}
    pins = {}
    groups = []
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        errors.append(f"{path}: {error.strerror}")
        return values, pins, groups
    for number, line in enumerate(lines, 1):
        if not line.strip():
            continue
        words = line.split()
        if len(words) != 4 or words[0] not in ("slow", "fast", "any"):
            errors.append(f"{path}:{number}: unparsed line: {line}")
            continue
        corner, group, field, text = words
        match = GROUP.fullmatch(group)
        if match and field.endswith("_pin") and field[:-4] in STATUSES:
            pins.setdefault((corner, group, field[:-4]), []).append(text)
            continue
        try:
            if field in TIME_FIELDS:
                value = float(text)
                if not math.isfinite(value):
                    raise ValueError
            elif field in COUNT_FIELDS:
                value = int(text)
            elif field in NAME_FIELDS:
                value = text
            else:
                raise ValueError
        except ValueError:
            errors.append(f"{path}:{number}: unparsed line: {line}")
            continue
        if (corner, group, field) in values:
            errors.append(f"{path}:{number}: repeated figure: {corner} {group} {field}")
        values[corner, group, field] = value
        if match and (match.group(1), match.group(3)) not in groups:
            groups.append((match.group(1), match.group(3)))
    if not groups:
        errors.append(f"{path}: no port groups")
    return values, pins, groups


def figure(values, errors, corner, group, field):
    value = values.get((corner, group, field))
    if value is None:
        errors.append(f"missing figure: {corner} {group} {field}")
    return value


def side_figures(values, pins, errors, corner, direction, side, ports):
    group = f"{direction}.{side}.{ports}"
    get = lambda field: figure(values, errors, corner, group, field)
    result = {"budget": get("budget"), "timed": get("timed"), "left_out": {}}
    for status in STATUSES:
        count = get(status)
        names = pins.get((corner, group, status), [])
        if count is not None and count != len(names):
            errors.append(f"missing figure: {corner} {group} lists {len(names)} {status} pins, not {count}")
        if names:
            result["left_out"][status] = names
    if result["timed"]:
        for field in ("delivered", "margin", "lane", "pin"):
            result[field] = get(field)
        if None not in (result["budget"], result["delivered"], result["margin"]) and \
                abs(result["budget"] - result["delivered"] - result["margin"]) > 0.0015:
            errors.append(f"{corner} {group}: margin is not budget less delivered")
    elif result["timed"] == 0:
        for field in ("delivered", "margin"):
            if (corner, group, field) in values:
                errors.append(f"{corner} {group}: {field} given for a group with no timed pin")
    return result


def left_out_text(left_out):
    parts = []
    for status, names in left_out.items():
        ports = {}
        for name in names:
            lane, _, port = name.partition("/")
            ports.setdefault(port, []).append(lane)
        for port, lanes in ports.items():
            where = "every lane" if sorted(lanes) == LANES else ", ".join(sorted(lanes))
            parts.append(f"``{port}`` {status} in {where}")
    return ", ".join(parts) if parts else "none"


def main():
    parser = argparse.ArgumentParser(description="lane port budgets from the flat timing's figures")
    parser.add_argument("budgets")
    parser.add_argument("--output")
    parser.add_argument("--spare", type=float, default=0.0,
                        help="the least margin in ns on the late side, which the budgets keep above what is delivered")
    arguments = parser.parse_args()

    errors = []
    values, pins, groups = read(arguments.budgets, errors)
    for field in ("period", "setup_uncertainty", "hold_uncertainty"):
        figure(values, errors, "any", "lane", field)
    for corner in ("slow", "fast"):
        for lane in LANES:
            figure(values, errors, corner, lane, "mean_clock")
    results = {}
    for direction, ports in groups:
        for side, _ in SIDES:
            for corner in ("slow", "fast"):
                results[corner, direction, side, ports] = side_figures(
                    values, pins, errors, corner, direction, side, ports)
    if errors:
        sys.exit("lane_budgets: " + "\nlane_budgets: ".join(errors))

    lines = [".. list-table:: Lane port budgets in the assembled design (ns)", "   :header-rows: 1",
             "   :widths: 24 8 10 8 9 8 9 12 12", ""]
    header = ["Ports", "Dir", "Side", "Budget", "Delivered", "Margin", "Worst lane", "Worst pin", "Left out"]
    rows = [header]
    smaller = []
    for direction, ports in groups:
        for side, corner in SIDES:
            result = results[corner, direction, side, ports]
            if result["timed"]:
                figures = [f"{result['budget']:.3f}", f"{result['delivered']:.3f}", f"{result['margin']:.3f}",
                           f"``{result['lane']}``", f"``{result['pin'].partition('/')[2]}``"]
                other = results[OTHER_CORNER[corner], direction, side, ports]
                if other["timed"] and other["margin"] < result["margin"]:
                    smaller.append((ports, side, OTHER_CORNER[corner], other))
            else:
                status = max(result["left_out"], key=lambda name: len(result["left_out"][name]), default="untimed")
                figures = [f"{result['budget']:.3f}", status, status, "none", "none"]
            rows.append([", ".join(f"``{port}``" for port in ports.split(",")),
                         "in" if direction == "input" else "out", f"{side}, {corner}"] + figures
                        + [left_out_text(result["left_out"])])
    for row in rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    text = "\n".join(lines) + "\n"
    if smaller:
        text += "\nAt the other corner the margin is smaller for these groups:\n\n"
        for ports, side, corner, other in smaller:
            names = ", ".join(f"``{port}``" for port in ports.split(","))
            text += (f"- {names}, {side} side, {corner} corner: delivered {other['delivered']:.3f} ns, "
                     f"margin {other['margin']:.3f} ns (``{other['pin']}``)\n")

    if arguments.output:
        output = Path(arguments.output)
        temporary = output.with_name(output.name + ".new")
        temporary.write_text(text)
        temporary.replace(output)
    else:
        sys.stdout.write(text)

    # the table is written with a lost margin too, so that the miss can be read, and the check fails
    def least(side):
        return arguments.spare if side == "max" else 0.0

    missed = [(corner, direction, side, ports, result["margin"])
              for (corner, direction, side, ports), result in results.items()
              if (side, corner) in SIDES and result["timed"] and result["margin"] < least(side)]
    for corner, direction, side, ports, margin in missed:
        print(f"FAIL lane budget {direction} {side} {ports}: margin {margin:.3f} ns at the {corner} corner, "
              f"at least {least(side):.3f} ns")
    if missed:
        sys.exit(1)


if __name__ == "__main__":
    main()
