#!/usr/bin/env python3
import argparse
import sys
from collections import Counter
from decimal import Decimal, InvalidOperation
from pathlib import Path

from pin_table import SUPPLIES, TableError, number_edges, read_table


def database_units(text, units):
    try:
        value = Decimal(text) * units
    except InvalidOperation:
        raise TableError(f"{text} is not a number") from None
    if value != value.to_integral_value():
        raise TableError(f"{text} is off the grid of {units} units a micron")
    return int(value)


def read_lef(path, macro_name, units):
    """Outline and pin shapes of one macro of an abstract, in the table's units."""
    lines = Path(path).read_text().splitlines()
    macro = None
    pins = {}
    pin = None
    layer = None
    block = None
    for number, line in enumerate(lines, 1):
        words = line.replace(";", " ; ").split()
        if not words or words[0].startswith("#"):
            continue
        keyword = words[0]
        if macro is None:
            if keyword == "MACRO" and words[1] == macro_name:
                macro = {"size": None, "origin": (0, 0), "foreign": None}
            continue
        if block == "OBS":
            if keyword == "END" and len(words) == 1:
                block = None
            continue
        if pin is not None:
            if keyword == "END" and len(words) == 2 and words[1] == pin["name"]:
                pin = None
            elif keyword == "END":
                layer = None
            elif keyword == "DIRECTION":
                pin["direction"] = words[1]
            elif keyword == "USE":
                pin["use"] = words[1]
            elif keyword == "PORT":
                pin["ports"] += 1
            elif keyword == "LAYER":
                layer = words[1]
            elif keyword == "RECT":
                values = [word for word in words[1:] if word != ";"]
                if values[0] == "MASK":
                    values = values[2:]
                if layer is None or len(values) != 4:
                    raise TableError(f"{path}:{number}: unparsed rectangle of pin {pin['name']}")
                x0, y0, x1, y1 = (database_units(value, units) for value in values)
                pin["shapes"].append((layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
            elif keyword in ("POLYGON", "VIA"):
                raise TableError(f"{path}:{number}: pin {pin['name']} has a {keyword}, which is not compared")
            continue
        if keyword == "SIZE":
            macro["size"] = (database_units(words[1], units), database_units(words[3], units))
        elif keyword == "ORIGIN":
            macro["origin"] = (database_units(words[1], units), database_units(words[2], units))
        elif keyword == "FOREIGN":
            macro["foreign"] = words[1:]
        elif keyword == "PIN":
            pin = {"name": words[1], "direction": "INPUT", "use": "SIGNAL", "ports": 0, "shapes": []}
            if pin["name"] in pins:
                raise TableError(f"{path}:{number}: pin {pin['name']} twice")
            pins[pin["name"]] = pin
        elif keyword == "OBS":
            block = "OBS"
        elif keyword == "END" and len(words) == 2 and words[1] == macro_name:
            break
    if macro is None:
        raise TableError(f"{path}: no MACRO {macro_name}")
    if macro["size"] is None:
        raise TableError(f"{path}: MACRO {macro_name} has no SIZE")
    if not pins:
        raise TableError(f"{path}: MACRO {macro_name} has no pins")
    return macro, pins


def microns(value, units):
    return str(Decimal(value) / units)


def rectangles(shapes, units):
    return ", ".join(f"{layer} ({' '.join(microns(value, units) for value in box)})" for layer, *box in sorted(shapes))


def main():
    parser = argparse.ArgumentParser(description="Compares a level's abstract with its pin table.")
    parser.add_argument("lef")
    parser.add_argument("table")
    arguments = parser.parse_args()

    try:
        outline, table = read_table(arguments.table)
        units = outline["units"]
        macro, pins = read_lef(arguments.lef, outline["design"], units)
    except (OSError, TableError) as error:
        print(f"FAIL read: {error}")
        print("1 failed")
        sys.exit(1)

    failures = 0

    def verdict(name, ok, detail):
        nonlocal failures
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
        failures += not ok

    # outline
    x0, y0, x1, y1 = outline["die"]
    size = (x1 - x0, y1 - y0)
    origin = (-x0, -y0)
    verdict("outline", macro["size"] == size and macro["origin"] == origin,
            "SIZE {} BY {}, ORIGIN {} {}; table SIZE {} BY {}, ORIGIN {} {}".format(
                *(microns(value, units) for value in macro["size"] + macro["origin"] + size + origin)))

    # pin names
    expected = {}
    for shape in table:
        entry = expected.setdefault(shape["name"], {"direction": shape["direction"], "use": shape["use"],
                                                   "shapes": []})
        entry["shapes"].append((shape["layer"], shape["x0"], shape["y0"], shape["x1"], shape["y1"]))
    missing = sorted(set(expected) - set(pins))
    extra = sorted(set(pins) - set(expected))
    verdict("pin names", not missing and not extra,
            f"{len(pins)} in the abstract, {len(expected)} in the table"
            + (f"; missing {' '.join(missing[:10])}" if missing else "")
            + (f"; not in the table {' '.join(extra[:10])}" if extra else ""))

    # each pin
    # the abstract's shapes are taken to the die's coordinates through its origin, so that an abstract that
    # draws the lower left corner elsewhere is still compared shape by shape
    shift_x = macro["origin"][0] + x0
    shift_y = macro["origin"][1] + y0
    for pin in pins.values():
        pin["shapes"] = [(layer, bx0 + shift_x, by0 + shift_y, bx1 + shift_x, by1 + shift_y)
                         for layer, bx0, by0, bx1, by1 in pin["shapes"]]
    differing = 0
    for name in sorted(set(expected) & set(pins)):
        want = expected[name]
        have = pins[name]
        problems = []
        for field in ("direction", "use"):
            if have[field] != want[field]:
                problems.append(f"{field} {have[field]}, table {want[field]}")
        shapes = have["shapes"]
        if Counter(shapes) != Counter(want["shapes"]):
            layers = sorted({shape[0] for shape in shapes})
            wanted_layers = sorted({shape[0] for shape in want["shapes"]})
            if layers != wanted_layers:
                problems.append(f"layers {' '.join(layers)}, table {' '.join(wanted_layers)}")
            lost = list((Counter(want["shapes"]) - Counter(shapes)).elements())
            gained = list((Counter(shapes) - Counter(want["shapes"])).elements())
            problems.append(f"shapes {rectangles(gained[:4], units) or 'none'}, table {rectangles(lost[:4], units) or 'none'}"
                            + (f" ({len(gained)} and {len(lost)} differ)" if max(len(gained), len(lost)) > 4 else ""))
        if problems:
            differing += 1
            verdict(f"pin {name}", False, "; ".join(problems))
    supplies = sum(1 for name in expected if expected[name]["use"] in SUPPLIES)
    verdict("pins", differing == 0, f"{len(set(expected) & set(pins)) - differing} of {len(expected)} with the "
            f"table's direction, use, layers and shapes ({supplies} supply pins among them)")

    # order along each edge
    abstract_shapes = [{"name": name, "use": pin["use"], "x0": bx0, "y0": by0, "x1": bx1, "y1": by1}
                       for name, pin in pins.items() for _, bx0, by0, bx1, by1 in pin["shapes"]]
    abstract_order = number_edges(abstract_shapes, outline["die"])
    table_order = {}
    for shape in sorted((shape for shape in table if shape["order"] != "-"), key=lambda shape: shape["order"]):
        table_order.setdefault(shape["edge"], []).append(shape["name"])
    for edge in sorted(set(table_order) | set(abstract_order)):
        have = abstract_order.get(edge, [])
        want = table_order.get(edge, [])
        if have == want:
            verdict(f"order {edge}", True, f"{len(have)} signal pins in the table's order")
            continue
        first = next((index for index, pair in enumerate(zip(have, want)) if pair[0] != pair[1]),
                     min(len(have), len(want)))
        verdict(f"order {edge}", False,
                f"{len(have)} signal pins, table {len(want)}; from place {first + 1} the abstract has "
                f"{' '.join(have[first:first + 3]) or 'none'}, the table {' '.join(want[first:first + 3]) or 'none'}")

    print(f"{failures} failed")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
