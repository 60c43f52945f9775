import re
import sys

# puts one control cell that the spare stage sized for a tap back to its weakest drive: the first of those
# taken from drive 1 or 0 to drive 4 or more, by name
source, target, report = sys.argv[1], sys.argv[2], sys.argv[3]
sized = {}
for line in open(report):
    fields = line.split()
    if len(fields) == 3 and re.search(r"_[01]$", fields[1]) and int(fields[2].rsplit("_", 1)[1]) >= 4:
        sized[fields[0]] = fields[1]
text = open(source).read()
for name in sorted(sized):
    pattern = rf"^(\s*- {re.escape(name)} )(\S+)"
    match = re.search(pattern, text, re.MULTILINE)
    if match and match[2] != sized[name]:
        text = text[:match.start(2)] + sized[name] + text[match.end(2):]
        print(f"{name} {match[2]} back to {sized[name]}")
        break
open(target, "w").write(text)
