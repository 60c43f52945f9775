import re
import sys

# puts every control gate that a stage after the spare stage sized for a tap back to its weak drive, which the
# spare stage's own sizes do not name: those taken from drive 1 or 0; the later stages aim under the limit,
# so one such gate alone may still meet it
source, target, spare_stage, later = sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[5:]
if not later:
    sys.exit("no sizes of a stage after the spare stage")
named = {line.split()[0] for line in open(spare_stage) if line.strip()}
weak = {}
for path in later:
    for line in open(path):
        fields = line.split()
        if len(fields) == 3 and re.search(r"_[01]$", fields[1]) and fields[0] not in named:
            weak.setdefault(fields[0], fields[1])
text = open(source).read()
for name in sorted(weak):
    match = re.search(rf"^(\s*- {re.escape(name)} )(\S+)", text, re.MULTILINE)
    if match and match[2] != weak[name]:
        text = text[:match.start(2)] + weak[name] + text[match.end(2):]
        print(f"{name} {match[2]} back to {weak[name]}")
open(target, "w").write(text)
