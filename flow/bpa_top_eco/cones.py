#!/usr/bin/env python3

import argparse
import hashlib
import json
import re
import subprocess
import sys
import tempfile
from collections import defaultdict
from pathlib import Path

# a net of the patched netlist is taken as equal to a routed one where both agree on every random pattern,
# from the same values at ports, register outputs and macro outputs; sign-off's equivalence proves the result
PATTERN_BITS = 1 << 18
# nets that toggle in fewer patterns than this are copied rather than matched, since a rare value can agree
# by chance
MIN_ACTIVE = 64
MASK = (1 << PATTERN_BITS) - 1
# test_mode is left free, since a net that equals another only in functional use (a reset before its
# scan bypass) must not stand in for it
HELD_LOW = ("scan_en",)


def liberty_cells(paths):
    """Output functions and sequential flags of every cell in the Liberty files."""
    cells = {}
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r'\n\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{', text):
            name = match.group(1)
            start = match.end()
            depth = 1
            position = start
            while depth:
                next_open = text.find("{", position)
                next_close = text.find("}", position)
                if next_open != -1 and next_open < next_close:
                    depth += 1
                    position = next_open + 1
                else:
                    depth -= 1
                    position = next_close + 1
            body = text[start:position]
            sequential = bool(re.search(r"\b(ff|latch|statetable|ff_bank|latch_bank)\s*\(", body)) \
                or "clock_gating_integrated_cell" in body
            outputs = {}
            inputs = []
            for pin in re.finditer(r'\n\s*pin\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{', body):
                segment = body[pin.end():]
                end = segment.find("\n        }")
                segment = segment[:end if end != -1 else len(segment)]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", segment)
                function = re.search(r'\bfunction\s*:\s*"([^"]*)"', segment)
                if direction and direction.group(1) == "output":
                    outputs[pin.group(1)] = function.group(1) if function else None
                elif direction and direction.group(1) == "input":
                    inputs.append(pin.group(1))
            cells[name] = {"sequential": sequential, "outputs": outputs, "inputs": inputs}
    return cells


def compile_function(expression):
    """A Liberty function as Python over bit-parallel integers."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[!&|^()'+*01]", expression)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return f"(MASK ^ {primary()})"
        if token == "(":
            inner = expr_or()
            if take() != ")":
                raise ValueError(expression)
            value = inner
        elif token == "1":
            value = "MASK"
        elif token == "0":
            value = "0"
        else:
            value = f"v[{token!r}]"
        while peek() == "'":
            take()
            value = f"(MASK ^ {value})"
        return value

    def expr_and():
        value = primary()
        while peek() in ("&", "*") or (peek() not in (None, "|", "+", "^", ")")):
            if peek() in ("&", "*"):
                take()
            value = f"({value} & {primary()})"
        return value

    def expr_xor():
        value = expr_and()
        while peek() == "^":
            take()
            value = f"({value} ^ {expr_and()})"
        return value

    def expr_or():
        value = expr_xor()
        while peek() in ("|", "+"):
            take()
            value = f"({value} | {expr_xor()})"
        return value

    code = expr_or()
    if position != len(tokens):
        raise ValueError(f"unparsed function {expression}")
    return eval(f"lambda v: {code}", {"MASK": MASK})


def random_value(key, seed):
    return int.from_bytes(hashlib.shake_256(f"{seed}:{key}".encode()).digest(PATTERN_BITS // 8), "little")


def read_netlist(path, liberty, top):
    with tempfile.TemporaryDirectory() as scratch:
        output = Path(scratch) / "netlist.json"
        script = "".join(f"read_liberty -lib {lib}; " for lib in liberty)
        script += f"read_verilog {path}; hierarchy -top {top}; write_json {output}"
        subprocess.run(["yosys", "-q", "-p", script], check=True)
        return json.loads(output.read_text())["modules"][top]


class Netlist:
    def __init__(self, module, cells):
        self.ports = module["ports"]
        self.cells = module["cells"]
        self.library = cells
        self.names = {}
        for name, record in module["netnames"].items():
            for offset, bit in enumerate(record["bits"]):
                if isinstance(bit, str):
                    continue
                width = len(record["bits"])
                label = name if width == 1 else f"{name}[{offset + record.get('offset', 0)}]"
                escaped = width == 1 and "[" in name
                current = self.names.get(bit)
                if current is None or (record.get("hide_name", 0) == 0 and current[2]):
                    self.names[bit] = (label, escaped, record.get("hide_name", 0))
        self.driver = {}
        self.loads = defaultdict(list)
        for name, cell in self.cells.items():
            directions = cell.get("port_directions", {})
            for pin, bits in cell["connections"].items():
                for bit in bits:
                    if isinstance(bit, str):
                        continue
                    if directions.get(pin) == "output":
                        self.driver[bit] = (name, pin)
                    else:
                        self.loads[bit].append((name, pin))
        for name, port in self.ports.items():
            for bit in port["bits"]:
                if isinstance(bit, str):
                    continue
                if port["direction"] == "input":
                    self.driver[bit] = ("port", name)
                else:
                    self.loads[bit].append(("port", name))

    def kind(self, cell):
        library = self.library.get(self.cells[cell]["type"])
        if library is None:
            return "macro"
        if library["sequential"]:
            return "sequential"
        directions = self.cells[cell].get("port_directions", {})
        outputs = [pin for pin, direction in directions.items() if direction == "output"]
        if not outputs:
            return "physical"
        if any(library["outputs"].get(pin) is None for pin in outputs):
            return "macro"
        return "logic"

    def simulate(self, seed):
        values = {}
        functions = {}
        for name, port in self.ports.items():
            if port["direction"] != "input":
                continue
            for offset, bit in enumerate(port["bits"]):
                if isinstance(bit, int):
                    held = name in HELD_LOW
                    values[bit] = 0 if held else random_value(f"port:{name}[{offset}]", seed)
        order = []
        for name, cell in self.cells.items():
            kind = self.kind(name)
            directions = cell.get("port_directions", {})
            outputs = [pin for pin, direction in directions.items() if direction == "output"]
            if kind in ("macro", "sequential"):
                for pin in outputs:
                    for offset, bit in enumerate(cell["connections"][pin]):
                        if isinstance(bit, int):
                            key = f"{kind}:{name}:{pin.removesuffix('_N')}[{offset}]"
                            value = random_value(key, seed)
                            values[bit] = MASK ^ value if pin.endswith("_N") else value
            elif kind == "logic":
                order.append(name)
        pending = {name: 0 for name in order}
        waiting = defaultdict(list)
        ready = []
        for name in order:
            cell = self.cells[name]
            count = 0
            for pin, bits in cell["connections"].items():
                if cell["port_directions"].get(pin) != "input":
                    continue
                for bit in bits:
                    if isinstance(bit, int) and bit not in values:
                        count += 1
                        waiting[bit].append(name)
            pending[name] = count
            if count == 0:
                ready.append(name)
        evaluated = 0
        while ready:
            name = ready.pop()
            cell = self.cells[name]
            library = self.library[cell["type"]]
            inputs = defaultdict(int)
            for pin, bits in cell["connections"].items():
                if cell["port_directions"].get(pin) == "input":
                    bit = bits[0]
                    inputs[pin] = {"0": 0, "1": MASK}.get(bit, MASK) if isinstance(bit, str) else values[bit]
            for pin, function in library["outputs"].items():
                bit = cell["connections"].get(pin, [None])[0]
                if not isinstance(bit, int):
                    continue
                if function is None:
                    raise SystemExit(f"eco: {cell['type']}/{pin} has no function")
                if function not in functions:
                    functions[function] = compile_function(function)
                values[bit] = functions[function](inputs)
                for load in waiting.pop(bit, []):
                    pending[load] -= 1
                    if pending[load] == 0:
                        ready.append(load)
            evaluated += 1
        if evaluated != len(order):
            stuck = [name for name in order if pending[name]]
            raise SystemExit(f"eco: {len(stuck)} cells never evaluated (a loop or an undriven input), "
                             f"such as {stuck[:5]}")
        return values


def digest(value):
    return hashlib.blake2b(value.to_bytes(PATTERN_BITS // 8, "little"), digest_size=16).digest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--released", required=True, help="routed netlist of the released top")
    parser.add_argument("--patched", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of the released top")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--top", default="bpa_top")
    parser.add_argument("--anchor", required=True, help="register whose place and clock the new cells share")
    parser.add_argument("--edits", required=True)
    parser.add_argument("--summary", required=True)
    parser.add_argument("--seed", default="1")
    arguments = parser.parse_args()

    library = liberty_cells(arguments.liberty)
    released = Netlist(read_netlist(arguments.released, arguments.liberty, arguments.top), library)
    patched = Netlist(read_netlist(arguments.patched, arguments.liberty, arguments.top), library)

    old_values = released.simulate(arguments.seed)
    new_values = patched.simulate(arguments.seed)

    # equal nets
    # a released net is a candidate for a patched one when it is active enough and not a clock
    by_digest = defaultdict(list)
    for bit, value in old_values.items():
        name = released.names.get(bit, (f"bit{bit}", False, 1))[0]
        if name.startswith("clknet") or name in ("core_clk", "apb_clk"):
            continue
        active = value.bit_count()
        if MIN_ACTIVE <= active <= PATTERN_BITS - MIN_ACTIVE:
            by_digest[digest(value)].append(bit)
    old_digest = {bit: digest(value) for bit, value in old_values.items()}

    # places, for the choice between equal nets
    places = {}
    for line in Path(arguments.def_file).read_text().splitlines():
        match = re.match(r"\s*- (\S+) (\S+) \+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
        if match:
            places[match.group(1).replace("\\", "")] = (int(match.group(3)), int(match.group(4)))
    if arguments.anchor not in places:
        raise SystemExit(f"eco: anchor {arguments.anchor} is not placed in {arguments.def_file}")
    anchor = places[arguments.anchor]

    def distance(bit):
        driver = released.driver.get(bit)
        if driver is None or driver[0] == "port" or driver[0] not in places:
            return float("inf")
        x, y = places[driver[0]]
        return abs(x - anchor[0]) + abs(y - anchor[1])

    def slow_driver(bit):
        driver = released.driver.get(bit)
        if driver is None or driver[0] == "port":
            return False
        return re.search(r"__(dlygate|dlymetal|clkdlybuf)", released.cells[driver[0]]["type"]) is not None

    # registers and their next state
    def next_state_pin(netlist, cell):
        connections = netlist.cells[cell]["connections"]
        return connections.get("D", [None])[0]

    def register_cells(netlist):
        return {name for name in netlist.cells if netlist.kind(name) == "sequential"
                and "D" in netlist.cells[name]["connections"]}

    old_registers = register_cells(released)
    new_registers = register_cells(patched)
    removed = sorted(old_registers - new_registers)
    if removed:
        raise SystemExit(f"eco: registers of the release missing from the patch: {removed[:10]}")

    changed = []
    added = []
    for name in sorted(new_registers):
        if name not in old_registers:
            added.append(name)
            continue
        new_bit = next_state_pin(patched, name)
        old_bit = next_state_pin(released, name)
        if not isinstance(new_bit, int) or not isinstance(old_bit, int):
            raise SystemExit(f"eco: register {name} has a constant next state")
        if digest(new_values[new_bit]) != old_digest[old_bit]:
            changed.append(name)
        for pin in ("RESET_B", "SET_B"):
            new_pin = patched.cells[name]["connections"].get(pin, [None])[0]
            old_pin = released.cells[name]["connections"].get(pin, [None])[0]
            if (new_pin is None) != (old_pin is None) or (
                    new_pin is not None and digest(new_values[new_pin]) != old_digest[old_pin]):
                raise SystemExit(f"eco: register {name} changed its {pin}")

    # macro inputs and outputs of the top keep their function
    for name, cell in patched.cells.items():
        if patched.kind(name) != "macro":
            continue
        for pin, bits in cell["connections"].items():
            if cell["port_directions"].get(pin) != "input":
                continue
            old_bits = released.cells[name]["connections"][pin]
            for new_bit, old_bit in zip(bits, old_bits):
                if isinstance(new_bit, int) and digest(new_values[new_bit]) != old_digest[old_bit]:
                    raise SystemExit(f"eco: macro pin {name}/{pin} changed its function")
    # the scan outputs are tied low in synthesis and joined to the chains in the layout
    for name, port in patched.ports.items():
        if port["direction"] != "output" or name == "scan_out":
            continue
        for new_bit, old_bit in zip(port["bits"], released.ports[name]["bits"]):
            if isinstance(new_bit, int) and digest(new_values[new_bit]) != old_digest[old_bit]:
                raise SystemExit(f"eco: output {name} changed its function")

    # cone copy
    new_cells = {}
    new_nets = {}
    resolved = {}
    constants = set()

    def released_net(bit):
        label, escaped, _ = released.names[bit]
        return {"name": label, "escaped": escaped}

    # a register, port or macro output is taken from its buffered copy nearest the patch, if it has one
    def nearest_copy(old_bit):
        candidates = [other for other in by_digest.get(old_digest[old_bit], []) if not slow_driver(other)]
        if old_bit not in candidates:
            candidates.append(old_bit)
        return min(candidates, key=distance)

    def resolve(bit):
        if isinstance(bit, str):
            constants.add(bit)
            return {"constant": bit}
        if bit in resolved:
            return resolved[bit]
        driver = patched.driver.get(bit)
        if driver is None:
            raise SystemExit(f"eco: patched net {patched.names.get(bit)} has no driver")
        cell, pin = driver
        if cell == "port":
            old_bit = released.ports[pin]["bits"][patched.ports[pin]["bits"].index(bit)]
            resolved[bit] = released_net(nearest_copy(old_bit))
            return resolved[bit]
        kind = patched.kind(cell)
        if kind in ("sequential", "macro") and cell in released.cells:
            old_bit = released.cells[cell]["connections"][pin][patched.cells[cell]["connections"][pin].index(bit)]
            resolved[bit] = released_net(nearest_copy(old_bit))
            return resolved[bit]
        if kind == "sequential":
            resolved[bit] = {"new": new_net_name(bit)}
            return resolved[bit]
        candidates = by_digest.get(digest(new_values[bit]), [])
        if candidates:
            best = min(candidates, key=lambda old: (slow_driver(old), distance(old)))
            resolved[bit] = released_net(best)
            return resolved[bit]
        resolved[bit] = {"new": new_net_name(bit)}
        copy_cell(cell)
        return resolved[bit]

    def new_net_name(bit):
        if bit not in new_nets:
            driver = patched.driver.get(bit)
            if driver and driver[0] in patched.cells and patched.kind(driver[0]) == "sequential":
                new_nets[bit] = patched.names[bit][0]
            else:
                new_nets[bit] = f"eco_net_{len(new_nets)}"
        return new_nets[bit]

    def copy_cell(cell):
        if cell in new_cells:
            return
        record = patched.cells[cell]
        name = f"eco_{cell.strip('_')}" if cell.startswith("_") else cell
        new_cells[cell] = {"name": name, "master": record["type"], "pins": {}}
        for pin, bits in record["connections"].items():
            direction = record["port_directions"].get(pin)
            bit = bits[0]
            if direction == "output":
                if isinstance(bit, int):
                    new_cells[cell]["pins"][pin] = {"new": new_net_name(bit)}
            else:
                new_cells[cell]["pins"][pin] = resolve(bit)

    rewired = {}
    for name in changed:
        rewired[name] = resolve(next_state_pin(patched, name))
    flops = {}
    for name in added:
        record = patched.cells[name]
        pins = {}
        for pin, bits in record["connections"].items():
            direction = record["port_directions"].get(pin)
            if pin == "CLK":
                continue
            if direction == "output":
                pins[pin] = {"new": new_net_name(bits[0])}
                resolved[bits[0]] = pins[pin]
            else:
                pins[pin] = resolve(bits[0])
        flops[name] = {"master": record["type"], "pins": pins}
    # released cells left without loads, counted on the released netlist
    dead = set()
    unloaded_bits = {next_state_pin(released, name) for name in changed}
    used = set()
    for net in list(rewired.values()) + [pin for cell in new_cells.values() for pin in cell["pins"].values()] \
            + [pin for flop in flops.values() for pin in flop["pins"].values()]:
        if "name" in net:
            used.add(net["name"])
    frontier = list(unloaded_bits)
    load_count = {bit: len(loads) for bit, loads in released.loads.items()}
    for bit in unloaded_bits:
        load_count[bit] -= 1
    while frontier:
        bit = frontier.pop()
        if load_count.get(bit, 0) > 0 or released.names.get(bit, ("",))[0] in used:
            continue
        driver = released.driver.get(bit)
        if driver is None or driver[0] == "port" or released.kind(driver[0]) != "logic" or driver[0] in dead:
            continue
        cell = released.cells[driver[0]]
        outputs = [b for pin, bits in cell["connections"].items()
                   if cell["port_directions"].get(pin) == "output" for b in bits if isinstance(b, int)]
        if any(load_count.get(other, 0) > 0 for other in outputs if other != bit):
            continue
        dead.add(driver[0])
        for pin, bits in cell["connections"].items():
            if cell["port_directions"].get(pin) == "input":
                for input_bit in bits:
                    if isinstance(input_bit, int):
                        load_count[input_bit] -= 1
                        frontier.append(input_bit)

    # released nets whose pins change: those of the dead cells, the registers' old inputs, and those that
    # the copied cells and new registers join
    touched = set(unloaded_bits)
    for cell in dead:
        for bits in released.cells[cell]["connections"].values():
            touched.update(bit for bit in bits if isinstance(bit, int))
    joined = {net["name"] for net in [pin for cell in new_cells.values() for pin in cell["pins"].values()]
              + [pin for flop in flops.values() for pin in flop["pins"].values()] + list(rewired.values())
              if "name" in net}
    touched.update(bit for bit, (label, _, _) in released.names.items() if label in joined)

    # edits for the router
    def tcl_net(net):
        if "constant" in net:
            return f"constant {net['constant']}"
        if "new" in net:
            return f"new {{{net['new']}}}"
        return f"{'escaped' if net['escaped'] else 'plain'} {{{net['name']}}}"

    with open(arguments.edits, "w") as stream:
        stream.write("# generated by flow/bpa_top_eco/cones.py from the patched synthesis; do not edit\n")
        stream.write(f"set eco_anchor {{{arguments.anchor}}}\n")
        stream.write("set eco_nets {\n")
        for name in sorted(set(new_nets.values())):
            stream.write(f"    {{{name}}}\n")
        stream.write("}\n")
        stream.write("set eco_cells {\n")
        for cell in new_cells.values():
            pins = " ".join(f"{{{pin} {tcl_net(net)}}}" for pin, net in sorted(cell["pins"].items()))
            stream.write(f"    {{{cell['name']}}} {cell['master']} {{{pins}}}\n")
        stream.write("}\n")
        stream.write("set eco_flops {\n")
        for name, flop in flops.items():
            pins = " ".join(f"{{{pin} {tcl_net(net)}}}" for pin, net in sorted(flop["pins"].items()))
            stream.write(f"    {{{name}}} {flop['master']} {{{pins}}}\n")
        stream.write("}\n")
        stream.write("set eco_rewired {\n")
        for name, net in rewired.items():
            stream.write(f"    {{{name}}} {{D {tcl_net(net)}}}\n")
        stream.write("}\n")

    masters = defaultdict(int)
    for cell in new_cells.values():
        masters[cell["master"]] += 1
    with open(arguments.summary, "w") as stream:
        stream.write(f"patterns {PATTERN_BITS}\n")
        stream.write(f"registers_added {len(added)}\n")
        stream.write(f"registers_changed {len(changed)}\n")
        stream.write(f"logic_cells_copied {len(new_cells)}\n")
        stream.write(f"nets_added {len(set(new_nets.values()))}\n")
        stream.write(f"released_cells_dead {len(dead)}\n")
        stream.write(f"released_nets_changed {len(touched)}\n")
        for name in added:
            stream.write(f"added {name} {flops[name]['master']}\n")
        for name in changed:
            stream.write(f"changed {name}\n")
        for master, count in sorted(masters.items()):
            stream.write(f"copied {master} {count}\n")
        for cell in sorted(dead):
            stream.write(f"dead {cell} {released.cells[cell]['type']}\n")
    print(f"eco: {len(added)} registers added, {len(changed)} changed, {len(new_cells)} cells copied, "
          f"{len(dead)} released cells dead")


if __name__ == "__main__":
    main()
