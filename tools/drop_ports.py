"""Copy a flat Verilog netlist with some output ports of its top turned into plain wires."""
import re
import sys

source, target, *ports = sys.argv[1:]
text = open(source).read()
for port in ports:
    name = re.escape(port)
    header = re.search(r"\bmodule\s+\S+\s*\((.*?)\);", text, re.S)
    names = [word.strip() for word in header.group(1).split(",")]
    if port not in names:
        sys.exit(f"drop_ports.py: {port} is not a port of the top")
    names.remove(port)
    text = text[:header.start(1)] + ", ".join(names) + text[header.end(1):]
    text, count = re.subn(rf"\boutput\b(\s*(?:\[[^\]]*\])?\s*){name}\s*;", rf"wire\g<1>{port};", text, count=1)
    if not count:
        sys.exit(f"drop_ports.py: no output declaration of {port}")
open(target, "w").write(text)
