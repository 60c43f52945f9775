import re
import sys

# removes the spare group that the good layout's report names as the one most needed by the control logic,
# whatever the build named it
source, target, report = sys.argv[1], sys.argv[2], sys.argv[4]
match = re.search(r"^control group most needed: (\S+),", open(report).read(), re.MULTILINE)
if not match:
    sys.exit(f"{report}: no control group most needed")
group = match[1].rstrip(",")
text = open(source).read()
start, end = text.index("\nCOMPONENTS"), text.index("\nEND COMPONENTS")
body = re.sub(rf"^\s*- spare_{re.escape(group)}_[a-z]+\d+ .*?;\n", "", text[start:end], flags=re.MULTILINE | re.DOTALL)
open(target, "w").write(text[:start] + body + text[end:])
print(f"group {group} removed")
