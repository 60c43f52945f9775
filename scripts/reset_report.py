#!/usr/bin/env python3
import argparse
import math
import sys
from pathlib import Path

LANES = [f"u_lane{index}" for index in range(4)]
CORNERS = ("slow", "fast")
CLASSES = {"tree": "top flops on the reset tree", "lanes": "lane flops", "other": "other top flops"}
CHECKS = ("recovery", "removal")


def read(path, errors):
    values = {}
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        errors.append(f"{path}: {error.strerror}")
        return values
    for number, line in enumerate(lines, 1):
        words = line.split()
        if not words:
            continue
        if len(words) != 4 or words[0] not in CORNERS:
            errors.append(f"{path}:{number}: unparsed line: {line}")
            continue
        corner, owner, field, text = words
        if field.endswith("_endpoint"):
            value = text
        else:
            try:
                value = int(text) if field.endswith("_checks") else float(text)
                if not math.isfinite(value):
                    raise ValueError
            except ValueError:
                errors.append(f"{path}:{number}: unparsed line: {line}")
                continue
        if (corner, owner, field) in values:
            errors.append(f"{path}:{number}: repeated figure: {corner} {owner} {field}")
        values[corner, owner, field] = value
    return values


def main():
    parser = argparse.ArgumentParser(description="released core reset at the lanes from the flat timing's figures")
    parser.add_argument("figures")
    parser.add_argument("--limit", type=float, required=True, help="latest arrival at a lane pin, slow corner (ns)")
    parser.add_argument("--run", required=True)
    parser.add_argument("--output")
    arguments = parser.parse_args()

    errors = []
    values = read(arguments.figures, errors)

    def get(corner, owner, field):
        value = values.get((corner, owner, field))
        if value is None:
            errors.append(f"missing figure: {corner} {owner} {field}")
        return value

    arrivals = {(corner, lane, side): get(corner, lane, side)
                for corner in CORNERS for lane in LANES for side in ("late", "early")}
    slacks = {}
    for corner in CORNERS:
        for check in CHECKS:
            for owner in ("tree", "lanes"):
                slacks[corner, check, owner] = (get(corner, owner, f"{check}_slack"),
                                                get(corner, owner, f"{check}_checks"),
                                                get(corner, owner, f"{check}_endpoint"))
            if (corner, "other", f"{check}_slack") in values:
                slacks[corner, check, "other"] = tuple(get(corner, "other", f"{check}_{field}")
                                                       for field in ("slack", "checks", "endpoint"))
    if errors:
        sys.exit("reset_report: " + "\nreset_report: ".join(errors))

    lines = ["Core reset report", "=================", "",
             f"Run ``{arguments.run}``. The released core reset leaves the synchronizer's test multiplexer through",
             "the top's reset tree. Its arrival at each lane's ``core_rst_n`` is counted from that lane's mean clock",
             "arrival at its flops, as the lane's budget is, and the latest at the slow corner may be at most",
             f"{arguments.limit:.2f} ns.", "",
             ".. list-table:: Arrival at the lane pins (ns)", "   :header-rows: 1", "",
             "   * - Lane", "     - Slow, late", "     - Slow, early", "     - Fast, late", "     - Fast, early"]
    for lane in LANES:
        lines.append(f"   * - ``{lane}``")
        for corner in CORNERS:
            for side in ("late", "early"):
                lines.append(f"     - {arrivals[corner, lane, side]:.3f}")
    lines += ["", ".. list-table:: Worst recovery and removal slack (ns)", "   :header-rows: 1", "",
              "   * - Endpoints", "     - Check", "     - Corner", "     - Checks", "     - Slack", "     - Worst endpoint"]
    for (corner, check, owner), (slack, count, endpoint) in sorted(
            slacks.items(), key=lambda item: (list(CLASSES).index(item[0][2]), CHECKS.index(item[0][1]),
                                              CORNERS.index(item[0][0]))):
        lines += [f"   * - {CLASSES[owner]}", f"     - {check}", f"     - {corner}", f"     - {count}",
                  f"     - {slack:.3f}", f"     - ``{endpoint}``"]
    text = "\n".join(lines) + "\n"

    if arguments.output:
        output = Path(arguments.output)
        temporary = output.with_name(output.name + ".new")
        temporary.write_text(text)
        temporary.replace(output)
    else:
        sys.stdout.write(text)

    # the report is written with a miss too, so that it can be read, and the check fails
    missed = []
    for lane in LANES:
        late = arrivals["slow", lane, "late"]
        if late > arguments.limit:
            missed.append(f"FAIL reset arrival {lane}: {late:.3f} ns at the slow corner, limit {arguments.limit:.2f} ns")
    for (corner, check, owner), (slack, count, endpoint) in slacks.items():
        if slack < 0:
            missed.append(f"FAIL reset {check} {owner}: slack {slack:.3f} ns at the {corner} corner ({endpoint})")
    for line in missed:
        print(line)
    if missed:
        sys.exit(1)
    worst = max(arrivals["slow", lane, "late"] for lane in LANES)
    print(f"PASS reset arrival: latest {worst:.3f} ns at the slow corner, limit {arguments.limit:.2f} ns")


if __name__ == "__main__":
    main()
