"""Turn an output port of a flat netlist into an internal wire."""

import re
import sys

port, source, target = sys.argv[1:4]
text = open(source).read()

# Take the port out of the module header
header_end = text.index(";")
header = text[:header_end]
header = re.sub(r",\s*\b%s\b(?=\s*[,)])" % re.escape(port), "", header, count=1)
header = re.sub(r"(?<=\()\s*\b%s\b\s*,?" % re.escape(port), "", header, count=1)
body = text[header_end:]

# Declare it as a wire instead
body, count = re.subn(r"\boutput(\s+(?:wire\s+)?(?:\[[^\]]+\]\s*)?)\b%s\b" % re.escape(port), r"wire\1%s" % port, body, count=1)
if count != 1:
    sys.exit(f"drop_port: no output {port} in {source}")
open(target, "w").write(header + body)
print(f"drop_port: {port} is a wire in {target}")
