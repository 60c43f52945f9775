#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

COLUMNS = ("name", "direction", "use", "port", "layer", "x0", "y0", "x1", "y1", "x", "y", "orientation",
           "status", "edge", "order")
SUPPLIES = ("POWER", "GROUND")
STATUSES = ("PLACED", "FIXED", "COVER")
# a pin shape turns about its placement point; the flipped east and west turns are left out, since no
# pin placer of the flow writes them
TURNS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
}
OUTLINE = re.compile(r"# design (\S+) units (\d+) die (-?\d+) (-?\d+) (-?\d+) (-?\d+)")


class TableError(Exception):
    pass


def statements(text, section):
    match = re.search(rf"^{section}\s+\d+\s*;(.*?)^END\s+{section}\b", text, re.S | re.M)
    if not match:
        raise TableError(f"no {section} section")
    return [statement.split() for statement in match.group(1).split(";") if statement.strip()]


def point(words, index):
    if words[index] != "(" or words[index + 3] != ")":
        raise TableError(f"a point expected at {' '.join(words[index:index + 4])}")
    return int(words[index + 1]), int(words[index + 2])


def read_def(path):
    text = Path(path).read_text()
    design = re.search(r"^DESIGN\s+(\S+)\s*;", text, re.M)
    units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", text, re.M)
    if not (design and units and die):
        raise TableError(f"{path}: no DESIGN, UNITS or rectangular DIEAREA")
    outline = {"design": design.group(1), "units": int(units.group(1)), "die": tuple(map(int, die.groups()))}

    pins = []
    for words in statements(text, "PINS"):
        if words[0] != "-":
            raise TableError(f"{path}: unparsed pin statement: {' '.join(words[:8])}")
        name = words[1]
        direction = "INPUT"
        use = "SIGNAL"
        ports = []
        index = 2
        while index < len(words):
            if words[index] != "+":
                raise TableError(f"{path}: pin {name}: unexpected {words[index]}")
            keyword = words[index + 1]
            index += 2
            if keyword == "PORT":
                ports.append({"shapes": [], "place": None})
            elif keyword in ("NET", "DIRECTION", "USE"):
                if keyword == "DIRECTION":
                    direction = words[index]
                elif keyword == "USE":
                    use = words[index]
                index += 1
            elif keyword == "SPECIAL":
                pass
            elif keyword == "LAYER":
                if not ports:
                    ports.append({"shapes": [], "place": None})
                layer = words[index]
                index += 1
                while words[index] != "(":
                    if words[index] not in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                        raise TableError(f"{path}: pin {name}: unexpected {words[index]} on layer {layer}")
                    index += 2
                ports[-1]["shapes"].append((layer, point(words, index), point(words, index + 4)))
                index += 8
            elif keyword in STATUSES:
                if not ports:
                    ports.append({"shapes": [], "place": None})
                ports[-1]["place"] = (point(words, index), words[index + 4], keyword)
                index += 5
            else:
                raise TableError(f"{path}: pin {name}: {keyword} is not read")
        for number, port in enumerate(ports, 1):
            if port["place"] is None or not port["shapes"]:
                raise TableError(f"{path}: pin {name} port {number} is not placed or has no shape")
            (x, y), orientation, status = port["place"]
            if orientation not in TURNS:
                raise TableError(f"{path}: pin {name}: orientation {orientation} is not read")
            for layer, low, high in port["shapes"]:
                corners = [TURNS[orientation](*low), TURNS[orientation](*high)]
                xs = sorted(x + corner[0] for corner in corners)
                ys = sorted(y + corner[1] for corner in corners)
                pins.append({"name": name, "direction": direction, "use": use, "port": number, "layer": layer,
                             "x0": xs[0], "y0": ys[0], "x1": xs[1], "y1": ys[1], "x": x, "y": y,
                             "orientation": orientation, "status": status})
    if not pins:
        raise TableError(f"{path}: no pins")
    return outline, pins


def edges_of(shape, die):
    edges = []
    if shape["y1"] == die[3]:
        edges.append("top")
    if shape["y0"] == die[1]:
        edges.append("bottom")
    if shape["x0"] == die[0]:
        edges.append("left")
    if shape["x1"] == die[2]:
        edges.append("right")
    return edges


def number_edges(pins, die):
    """Gives every shape its edge, and each signal pin on one edge its place along it, counted from the
    west or the south end."""
    along = {}
    for shape in pins:
        edges = edges_of(shape, die)
        shape["edge"] = "+".join(edges) if edges else "none"
        shape["order"] = "-"
        if len(edges) == 1 and shape["use"] not in SUPPLIES:
            along.setdefault(edges[0], []).append(shape)
    for edge, shapes in along.items():
        if edge in ("top", "bottom"):
            shapes.sort(key=lambda shape: (shape["x0"], shape["y0"], shape["name"]))
        else:
            shapes.sort(key=lambda shape: (shape["y0"], shape["x0"], shape["name"]))
        for order, shape in enumerate(shapes, 1):
            shape["order"] = order
    return {edge: [shape["name"] for shape in shapes] for edge, shapes in along.items()}


def read_table(path):
    lines = Path(path).read_text().splitlines()
    outline = None
    pins = []
    for number, line in enumerate(lines, 1):
        match = OUTLINE.fullmatch(line)
        if match:
            outline = {"design": match.group(1), "units": int(match.group(2)),
                       "die": tuple(int(value) for value in match.groups()[2:])}
            continue
        if not line or line.startswith("#"):
            continue
        fields = line.split("\t")
        if tuple(fields) == COLUMNS:
            continue
        if len(fields) != len(COLUMNS):
            raise TableError(f"{path}:{number}: {len(fields)} fields, expected {len(COLUMNS)}")
        shape = dict(zip(COLUMNS, fields))
        try:
            for column in ("port", "x0", "y0", "x1", "y1", "x", "y"):
                shape[column] = int(shape[column])
            if shape["order"] != "-":
                shape["order"] = int(shape["order"])
        except ValueError:
            raise TableError(f"{path}:{number}: unparsed line: {line}") from None
        pins.append(shape)
    if outline is None:
        raise TableError(f"{path}: no outline line")
    if not pins:
        raise TableError(f"{path}: no pins")
    return outline, pins


def main():
    parser = argparse.ArgumentParser(description="Table of a level's pins from its routed DEF.")
    parser.add_argument("def_file")
    parser.add_argument("--command", required=True, help="the command that wrote the table, for its first line")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    try:
        outline, pins = read_def(arguments.def_file)
    except (OSError, TableError) as error:
        sys.exit(f"pin table: {error}")
    edges = number_edges(pins, outline["die"])

    lines = [f"# generated by scripts/pin_table.py from release 1.0's routed layout, with {arguments.command}",
             "# design {} units {} die {} {} {} {}".format(outline["design"], outline["units"], *outline["die"]),
             "\t".join(COLUMNS)]
    lines += ["\t".join(str(shape[column]) for column in COLUMNS) for shape in pins]
    Path(arguments.output).write_text("\n".join(lines) + "\n")
    names = {shape["name"] for shape in pins}
    counts = ", ".join(f"{len(edges[edge])} {edge}" for edge in sorted(edges))
    print(f"pin table: {len(names)} pins of {outline['design']} in {len(pins)} shapes, signals on edges: {counts}")


if __name__ == "__main__":
    main()
