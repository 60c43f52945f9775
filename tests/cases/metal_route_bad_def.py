"""Writes a copy of a metal route stage's DEF in which a net that it did not route has one wire moved by 10
database units, and one in which the first wire of a routed net is drawn on met4."""

import re
import sys

source, nets, target_moved, target_lifted = sys.argv[1:]
routed = set(open(nets).read().split())
text = open(source).read()
start = text.index("\nNETS ")
end = text.index("\nEND NETS", start)
entries = re.split(r"(?m)(?<= ;)\n", text[start:end])


def name_of(entry):
    found = re.search(r"(?m)^\s*- (\S+)", entry)
    return found[1] if found else None


def write(path, changed):
    with open(path, "w") as stream:
        stream.write(text[:start] + "\n".join(changed) + text[end:])


# another net: the first point of its wiring moves along x
wire = re.compile(r"\+ ROUTED (\S+) \( (\d+) ")
for index, entry in enumerate(entries):
    if name_of(entry) not in routed and (found := wire.search(entry)):
        moved = list(entries)
        moved[index] = entry.replace(found[0], f"+ ROUTED {found[1]} ( {int(found[2]) + 10} ", 1)
        write(target_moved, moved)
        break
else:
    sys.exit(f"no routed net outside the list in {source}")

# a routed net: its first segment of two points goes to met4
segment = re.compile(r"(\+ ROUTED|NEW) met[123] (\( \S+ \S+ \) \( \S+ \S+ \))")
for index, entry in enumerate(entries):
    if name_of(entry) in routed and (found := segment.search(entry)):
        lifted = list(entries)
        lifted[index] = entry.replace(found[0], f"{found[1]} met4 {found[2]}", 1)
        write(target_lifted, lifted)
        break
else:
    sys.exit(f"no segment of a listed net in {source}")
