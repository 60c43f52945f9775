import argparse
import re
import sys

WIRING_KEYWORDS = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
ARGUMENT_KEYWORDS = {"TAPERRULE", "STYLE", "MASK"}


def read_def(path):
    """Sections outside NETS by their first line, and each net's entry by name."""
    sections = {}
    nets = {}
    section = None
    entry = None
    in_nets = False
    with open(path) as stream:
        for line in stream:
            if in_nets:
                if line.startswith("END NETS"):
                    in_nets = False
                    section = None
                    continue
                match = re.match(r"\s*- (\S+)", line)
                if match:
                    entry = match.group(1)
                    nets[entry] = []
                nets[entry].append(line)
                continue
            if line.startswith("NETS "):
                in_nets = True
                sections["NETS"] = [line]
                continue
            if line.strip() and not line[:1].isspace():
                section = line.split()[0]
            sections.setdefault(section, []).append(line)
    return sections, {name: "".join(lines) for name, lines in nets.items()}


def read_lef_layers(path):
    """Routing layers in order, and the metal layers of each via."""
    routing = []
    vias = {}
    layer = None
    via = None
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "LAYER" and via is None and len(words) == 2:
                layer = words[1]
            elif words[0] == "TYPE" and layer is not None and words[1] == "ROUTING":
                routing.append(layer)
            elif words[0] == "VIA" and len(words) >= 2:
                via = words[1]
                vias[via] = []
            elif words[0] == "LAYER" and via is not None:
                vias[via].append(words[1])
            elif words[0] == "END" and len(words) == 2:
                if words[1] == via:
                    via = None
                if words[1] == layer:
                    layer = None
    return routing, vias


def read_def_vias(sections):
    vias = {}
    for line in sections.get("VIAS", []):
        match = re.match(r"\s*- (\S+).*\+ LAYERS (\S+) (\S+) (\S+)", line)
        if match:
            vias[match.group(1)] = [match.group(2), match.group(3), match.group(4)]
    return vias


def connections(entry):
    """The entry up to its wiring: name, pins and attributes."""
    head = re.split(r"\+ (?:ROUTED|FIXED|COVER|NOSHIELD)\b", entry)[0]
    return head.strip().rstrip(";").strip()


def statements(entry):
    """The wiring statements of a net's entry, each as its layer, points and vias, without its keyword."""
    tokens = entry.replace(";", " ").split()
    found = []
    current = None
    for token in tokens:
        if token in WIRING_KEYWORDS or token == "NEW":
            current = []
            found.append(current)
        elif token == "+":
            current = None
        elif current is not None:
            current.append(token)
    return [" ".join(statement) for statement in found]


def read_nets(path):
    """Names of the listed nets, and the extended ones with their new pins.

    A line "NAME extend INST/PIN ..." extends a net, and any other line names nets that are routed whole.
    """
    routed = set()
    extended = {}
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if len(words) > 1 and words[1] == "extend":
                extended[words[0]] = words[2:]
                routed.add(words[0])
            else:
                routed.update(words)
    return sorted(routed), extended


def wiring(entry):
    """Layers of the wire segments and names of the vias in a net's entry.

    A statement with one point and a via draws the via alone, and one with two points or more, or a
    rectangle, draws wire on its layer.
    """
    tokens = entry.replace(";", " ").split()
    layers = []
    vias = []
    statement = None
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token in WIRING_KEYWORDS or token == "NEW":
            index += 1
            statement = {"layer": tokens[index], "points": 0, "rect": False}
            layers.append(statement)
        elif token == "+":
            statement = None
        elif statement is None:
            pass
        elif token == "(":
            statement["points"] += 1
            index = tokens.index(")", index)
        elif token in ARGUMENT_KEYWORDS:
            index += 1
        elif token == "RECT":
            statement["rect"] = True
            statement["points"] -= 1
        elif token in ("VIRTUAL", "TAPER"):
            pass
        else:
            vias.append(token)
        index += 1
    wired = [item["layer"] for item in layers if item["points"] >= 2 or item["rect"]]
    return wired, vias


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--input", required=True)
    parser.add_argument("--router", required=True)
    parser.add_argument("--result", required=True)
    parser.add_argument("--nets", required=True)
    parser.add_argument("--layers", nargs=2, required=True)
    parser.add_argument("--lef", required=True)
    arguments = parser.parse_args()

    routed, extended = read_nets(arguments.nets)
    input_sections, input_nets = read_def(arguments.input)
    _, router_nets = read_def(arguments.router)
    result_sections, result_nets = read_def(arguments.result)
    routing, vias = read_lef_layers(arguments.lef)
    vias.update(read_def_vias(input_sections))

    # sections and nets other than the routed ones, byte for byte
    sections_changed = sorted(
        name for name in set(input_sections) | set(result_sections)
        if input_sections.get(name) != result_sections.get(name))
    for name in sections_changed:
        print(f"section changed: {name}")
    others_changed = sorted(
        name for name in set(input_nets) | set(result_nets)
        if name not in routed and input_nets.get(name) != result_nets.get(name))
    for name in others_changed:
        print(f"net changed: {name}")

    # routed nets: the router's entry, the input's pins, and wiring on the allowed layers alone
    # an extended net keeps every statement of its old wiring, and adds exactly the router's branch
    bottom = routing.index(arguments.layers[0])
    top = routing.index(arguments.layers[1])
    allowed = set(routing[bottom:top + 1])
    below = set(routing[max(bottom - 1, 0):top + 1])
    differing = []
    unrouted = []
    off_layers = 0
    lost = 0
    for name in routed:
        entry = result_nets.get(name)
        original = input_nets.get(name, "")
        added = entry
        if name in extended and entry is not None:
            remaining = statements(entry)
            kept = list(statements(original))
            for statement in statements(original):
                if statement in remaining:
                    remaining.remove(statement)
                    kept.remove(statement)
            for statement in kept:
                lost += 1
                print(f"extended net lost its old wiring {statement}: {name}")
            if not statements(original):
                lost += 1
                print(f"extended net had no wiring: {name}")
            branch = statements(router_nets.get(name, ""))
            if sorted(remaining) != sorted(branch) or connections(entry) != connections(original):
                differing.append(name)
                print(f"extended net's added wiring differs from the router's branch: {name}")
            added = " ".join(f"NEW {statement}" for statement in remaining)
        elif entry is None or entry != router_nets.get(name) or connections(entry) != connections(original):
            differing.append(name)
            print(f"routed net differs from the router's or the input's: {name}")
        if entry is None:
            unrouted.append(name)
            continue
        layers, names = wiring(added)
        if not layers and not names:
            unrouted.append(name)
            print(f"routed net has no wiring: {name}")
        for layer in layers:
            if layer not in allowed:
                off_layers += 1
                print(f"routed net has wire on {layer}: {name}")
        for via in names:
            metals = [layer for layer in vias.get(via, []) if layer in routing]
            if not metals or not set(metals) <= below or not set(metals) & allowed:
                off_layers += 1
                print(f"routed net has via {via} outside the layers: {name}")

    print(f"other_sections_changed {len(sections_changed)}")
    print(f"other_nets_changed {len(others_changed)}")
    print(f"routed_nets_differing {len(differing)}")
    print(f"routed_nets_unrouted {len(unrouted)}")
    print(f"routed_wires_off_layers {off_layers}")
    print(f"extended_wiring_lost {lost}")
    if sections_changed or others_changed or differing or unrouted or off_layers or lost:
        sys.exit(1)


if __name__ == "__main__":
    main()
