"""Table of path classes from the PATH lines of flow/path_classes.tcl.

usage: path_classes.py [--named] LEVEL=LOG [LEVEL=LOG ...]

Each class gives its endpoints listed, the failing ones, the worst slack and the worst path, as a table of
reStructuredText; --named leaves out the other endpoints, which are grouped by their unit. A log without PATH
lines or without its worst slack line fails.
"""
import re
import sys

ORDER = [
    "lane_recurrences", "interpolation_rotation", "geometry_unit", "arbitration_cycle", "crossbar_into_gd",
    "port_paths", "lane_ports", "half_cycle_reads", "sram_gate_enables", "reset",
]


def read(path):
    classes = {}
    worst = None
    for line in open(path):
        match = re.match(r"^PATH (\S+) (-?[0-9.]+) (\S+) (\S+)$", line)
        if match:
            name, slack, start, end = match.group(1), float(match.group(2)), match.group(3), match.group(4)
            entry = classes.setdefault(name, {"count": 0, "failing": 0, "worst": None})
            entry["count"] += 1
            if slack < 0:
                entry["failing"] += 1
            if entry["worst"] is None or slack < entry["worst"][0]:
                entry["worst"] = (slack, start, end)
            continue
        if line.startswith("PATH"):
            sys.exit(f"path_classes: unread line in {path}: {line.strip()}")
        match = re.match(r"^worst slack max (-?[0-9.]+)", line)
        if match:
            worst = float(match.group(1))
    if not classes or worst is None:
        sys.exit(f"path_classes: {path} has no paths or no worst slack")
    return classes, worst


def main():
    named = "--named" in sys.argv[1:]
    arguments = [argument for argument in sys.argv[1:] if argument != "--named"]
    if not arguments:
        sys.exit(__doc__)
    print(".. list-table::")
    print("   :header-rows: 1")
    print("   :widths: 14 18 9 8 9 42")
    print()
    rows = [("Level and stage", "Class", "Endpoints", "Failing", "Worst (ns)", "Worst path")]
    for argument in arguments:
        level, path = argument.split("=", 1)
        classes, worst = read(path)
        names = [name for name in ORDER if name in classes] + ([] if named else sorted(set(classes) - set(ORDER)))
        for name in names:
            entry = classes[name]
            slack, start, end = entry["worst"]
            rows.append((level, name.replace("_", " "), str(entry["count"]), str(entry["failing"]), f"{slack:+.3f}",
                         f"``{start}`` to ``{end}``"))
        absent = [name.replace("_", " ") for name in ORDER if name not in classes]
        if absent:
            rows.append((level, "none listed", "", "", "", ", ".join(absent)))
        rows.append((level, "worst of the level", "", "", f"{worst:+.3f}", ""))
    for row in rows:
        print(f"   * - {row[0]}")
        for cell in row[1:]:
            print(f"     - {cell}" if cell else "     -")

if __name__ == "__main__":
    main()
