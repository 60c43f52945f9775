import argparse
import json
import re
import sys

TIE_CELL = "sky130_fd_sc_hd__conb_1"
TIE_NAME = "u_registers.u_revision.g_bit[{}].u_tie"
BITS = 8

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")


def verilog_number(text):
    match = re.fullmatch(r"\s*(?:\d*'[sS]?([bBoOdDhH]))?([0-9a-fA-F_]+)\s*", text)
    if not match:
        raise ValueError(f"{text!r} is not a number")
    base = {"b": 2, "o": 8, "d": 10, "h": 16}[(match.group(1) or "d").lower()]
    return int(match.group(2).replace("_", ""), base)


def pin_directions(paths):
    directions = {}
    for path in paths:
        cell = None
        pin = None
        with open(path) as liberty:
            for line in liberty:
                match = re.match(r"\s*(cell|pin|pg_pin|bus)\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
                if match:
                    if match.group(1) == "cell":
                        cell = match.group(2)
                        pin = None
                    else:
                        pin = match.group(2) if match.group(1) == "pin" else None
                    continue
                match = re.match(r"\s*direction\s*:\s*\"?(\w+)", line)
                if match and cell and pin:
                    directions.setdefault(cell, {})[pin] = match.group(1)
                    pin = None
    return directions


class Netlist:
    def __init__(self, text, top):
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
        self.tokens = TOKEN.findall(text)
        self.position = 0
        self.ranges = {}
        self.ports = set()
        self.instances = {}
        self.parent = {}
        self.top = None
        while self.position < len(self.tokens):
            if self.take() == "module":
                name = self.take()
                if top is None or name == top:
                    self.module(name)
                    return
        raise ValueError(f"no module {top}" if top else "no module")

    def take(self):
        token = self.tokens[self.position]
        self.position += 1
        return token

    def peek(self):
        return self.tokens[self.position]

    def expect(self, token):
        found = self.take()
        if found != token:
            raise ValueError(f"expected {token!r}, found {found!r}")

    def skip_statement(self):
        while self.take() != ";":
            pass

    def range(self):
        self.expect("[")
        msb = int(self.take())
        self.expect(":")
        lsb = int(self.take())
        self.expect("]")
        return msb, lsb

    def module(self, name):
        self.top = name
        self.skip_statement()
        while True:
            token = self.take()
            if token == "endmodule":
                return
            if token in ("input", "output", "inout", "wire", "supply0", "supply1", "tri"):
                self.declaration(token)
            elif token == "assign":
                left = self.expression()
                self.expect("=")
                right = self.expression()
                self.expect(";")
                for a, b in zip(reversed(left), reversed(right)):
                    if a is not None and b is not None:
                        self.join(a, b)
            elif re.match(r"[A-Za-z_\\]", token) and token not in ("reg", "parameter", "localparam", "defparam"):
                self.instance(token)
            else:
                if token != ";":
                    self.skip_statement()

    def declaration(self, kind):
        bounds = None
        names = []
        while True:
            token = self.peek()
            if token == "[":
                bounds = self.range()
            elif token == ";":
                self.take()
                break
            elif token == ",":
                self.take()
            elif token in ("wire", "signed"):
                self.take()
            else:
                names.append(self.take())
        for name in names:
            if bounds:
                self.ranges[name] = bounds
            if kind in ("input", "output", "inout"):
                self.ports.update(self.bits(name))

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]

    def expression(self):
        token = self.take()
        if token == "{":
            bits = []
            while True:
                if re.fullmatch(r"\d+", self.peek()) and self.tokens[self.position + 1] == "{":
                    count = int(self.take())
                    self.take()
                    inner = self.expression()
                    self.expect("}")
                    bits += inner * count
                else:
                    bits += self.expression()
                token = self.take()
                if token == "}":
                    return bits
                if token != ",":
                    raise ValueError(f"expected ',' or '}}' in a concatenation, found {token!r}")
        if re.match(r"\d", token):
            width = int(token.split("'")[0]) if "'" in token and token.split("'")[0] else 1
            return [None] * width
        if token in (")", ","):
            self.position -= 1
            return []
        if self.peek() == "[" and not token.startswith("\\"):
            self.take()
            msb = int(self.take())
            if self.peek() == ":":
                self.take()
                lsb = int(self.take())
                self.expect("]")
                step = -1 if msb >= lsb else 1
                return [f"{token}[{index}]" for index in range(msb, lsb + step, step)]
            self.expect("]")
            return [f"{token}[{msb}]"]
        if token.startswith("\\") and self.peek() == "[":
            self.take()
            index = self.take()
            self.expect("]")
            return [f"{token}[{index}]"]
        return self.bits(token)

    def instance(self, cell):
        if self.peek() == "#":
            self.take()
            self.expect("(")
            depth = 1
            while depth:
                token = self.take()
                depth += {"(": 1, ")": -1}.get(token, 0)
        name = self.take()
        self.expect("(")
        pins = {}
        while self.peek() != ")":
            if self.take() != ".":
                raise ValueError(f"instance {name}: connections by position are not read")
            pin = self.take()
            self.expect("(")
            bits = self.expression()
            self.expect(")")
            for offset, bit in enumerate(reversed(bits)):
                pins[pin if len(bits) == 1 else f"{pin}[{offset}]"] = bit
            if self.peek() == ",":
                self.take()
        self.take()
        self.expect(";")
        self.instances[name] = (cell, pins)

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        return root

    def join(self, a, b):
        self.parent[self.find(a)] = self.find(b)


def place(connection):
    instance, cell, pin = connection
    if instance is None:
        return f"port {pin}"
    return instance.removeprefix("\\") + "/" + pin


def main():
    parser = argparse.ArgumentParser(description="tie cells of ID's revision field in a netlist of the top")
    parser.add_argument("netlist")
    parser.add_argument("--design", required=True, help="the design's settings, whose defines give the revision")
    parser.add_argument("--liberty", action="append", required=True, help="Liberty of the cells, for pin directions")
    parser.add_argument("--define", default="BPA_REVISION")
    arguments = parser.parse_args()

    with open(arguments.design) as design_file:
        design = json.load(design_file)
    revision = verilog_number(str((design.get("defines") or {})[arguments.define]))
    directions = pin_directions(arguments.liberty)
    with open(arguments.netlist) as netlist_file:
        netlist = Netlist(netlist_file.read(), design["top"])

    # every pin and port on each net
    connections = {}
    for name, (cell, pins) in netlist.instances.items():
        for pin, bit in pins.items():
            if bit is not None:
                connections.setdefault(netlist.find(bit), []).append((name, cell, pin))
    for port in netlist.ports:
        connections.setdefault(netlist.find(port), []).append((None, None, port))

    print(f"revision cells: {arguments.netlist}, revision 0x{revision:02x} from {arguments.define}")
    failures = 0
    for bit in range(BITS):
        tie = TIE_NAME.format(bit)
        instance = netlist.instances.get("\\" + tie)
        if instance is None:
            print(f"FAIL bit {bit}: no tie cell {tie}")
            failures += 1
            continue
        cell, pins = instance
        if cell != TIE_CELL:
            print(f"FAIL bit {bit}: {tie} is a {cell}, not a {TIE_CELL}")
            failures += 1
            continue
        selected, other = ("HI", "LO") if revision >> bit & 1 else ("LO", "HI")
        problems = []

        net = pins.get(selected)
        others = [c for c in connections.get(netlist.find(net), []) if c[0] != "\\" + tie] if net else []
        loads = [c for c in others if directions.get(c[1], {}).get(c[2]) == "input"]
        drivers = [c for c in others if c[0] is None or directions.get(c[1], {}).get(c[2]) != "input"]
        if not loads:
            problems.append(f"{selected} drives no cell input")
        if drivers:
            problems.append(f"{selected} shares its net with " + ", ".join(place(c) for c in drivers))

        net = pins.get(other)
        others = [c for c in connections.get(netlist.find(net), []) if c[0] != "\\" + tie] if net else []
        if others:
            problems.append(f"{other} drives " + ", ".join(place(c) for c in others))

        if problems:
            print(f"FAIL bit {bit}: {tie} " + "; ".join(problems))
            failures += 1
        else:
            print(f"PASS bit {bit}: {tie} {selected} drives " + ", ".join(place(c) for c in loads)
                  + f", {other} drives nothing")

    if failures:
        print(f"{failures} failed")
        return 1
    print(f"PASS revision cells: eight loaded {TIE_CELL} give revision 0x{revision:02x}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
