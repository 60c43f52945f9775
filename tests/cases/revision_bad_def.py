"""Writes a copy of a final DEF whose bit 0 jumper lands on the other output's pad, and in which another net
has a met3 wire in the slot of bit 1."""

import re
import sys

source, target = sys.argv[1:]
text = open(source).read()
start = text.index("\nNETS ")
end = text.index("\nEND NETS", start)
entries = re.split(r"(?m)(?<= ;)\n", text[start:end])

jumper = re.compile(r"NEW met2 \( (\d+) (\d+) \) M2M3_PR \( (\d+) \* \)")


def jumper_of(bit):
    for index, entry in enumerate(entries):
        if f"g_bit\\[{bit}\\].u_tie" in entry and (found := jumper.search(entry)):
            return index, found
    sys.exit(f"no jumper of bit {bit} in {source}")


# bit 0: the jumper turns about the landing via onto the other pad
index, found = jumper_of(0)
x, y, pad = map(int, found.groups())
entries[index] = entries[index].replace(found[0], f"NEW met2 ( {x} {y} ) M2M3_PR ( {2 * x - pad} * )")

# bit 1: a wire of the first routed net that is not the revision field's
_, found = jumper_of(1)
x, y = int(found[1]), int(found[2])
for index, entry in enumerate(entries):
    if "+ ROUTED" in entry and "u_revision" not in entry:
        entries[index] = entry[:-2] + f"\n      NEW met3 ( {x - 400} {y + 900} ) ( {x + 400} * ) ;"
        break

with open(target, "w") as stream:
    stream.write(text[:start] + "\n".join(entries) + text[end:])
