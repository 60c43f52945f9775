import re
import sys

# turns the named output ports of a structural netlist into plain wires
source, target = sys.argv[1], sys.argv[2]
ports = sys.argv[3:]
text = open(source).read()
header_end = text.index(");") + 2
header, body = text[:header_end], text[header_end:]
for port in ports:
    header = re.sub(r"(\(|,)\s*%s\s*(?=,|\))" % re.escape(port), r"\1", header)
    body, count = re.subn(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)%s\s*;" % re.escape(port),
                          r"\1wire\2%s;" % port, body, flags=re.M)
    if count != 1:
        sys.exit("no output %s in %s" % (port, source))
header = re.sub(r"\(\s*,", "(", header)
header = re.sub(r",\s*\)", ")", header)
header = re.sub(r",\s*,", ",", header)
open(target, "w").write(header + body)
