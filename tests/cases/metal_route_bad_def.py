"""Writes copies of a metal route stage's DEF in which a net that it did not route has one wire moved by 10
database units, in which the first wire of a routed net is drawn on met4, and in which an extended net has lost
the first statement of its old wiring. It also writes a net list that asks for a pin that an extended net's
wiring already reaches."""

import re
import sys

source, nets, target_moved, target_lifted, target_dropped, target_reached = sys.argv[1:]
routed = set()
extended = {}
for line in open(nets):
    words = line.split()
    if len(words) > 1 and words[1] == "extend":
        extended[words[0]] = words[2:]
        routed.add(words[0])
    else:
        routed.update(words)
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

# an extended net: the old wiring comes first in its entry, so its first statement goes
first = re.compile(r"\+ ROUTED [^\n]*\n\s*NEW ")
for index, entry in enumerate(entries):
    if name_of(entry) in extended and (found := first.search(entry)):
        dropped = list(entries)
        dropped[index] = entry.replace(found[0], "+ ROUTED ", 1)
        write(target_dropped, dropped)
        break
else:
    sys.exit(f"no extended net with two wiring statements in {source}")

# an extended net: one of the pins that it had before is listed as new
for entry in entries:
    name = name_of(entry)
    if name in extended:
        pins = re.findall(r"\( (\S+) (\S+) \)", entry.split("+")[0])
        old = next(f"{inst}/{pin}" for inst, pin in pins if f"{inst}/{pin}" not in extended[name])
        with open(target_reached, "w") as stream:
            for line in open(nets):
                words = line.split()
                stream.write(f"{line.rstrip()} {old}\n" if words and words[0] == name else line)
        break
