"""Copy a flat netlist from stdin to stdout with the named output ports turned into plain wires."""

import re
import sys

names = sys.argv[1:]
text = sys.stdin.read()

# Port list of the first module
head = re.search(r"module\s+\S+\s*\((.*?)\);", text, re.S)
ports = [port.strip() for port in head.group(1).split(",")]
kept = ", ".join(port for port in ports if port not in names)
text = text[:head.start(1)] + kept + text[head.end(1):]

# Declarations
for name in names:
    text, count = re.subn(rf"^(\s*)output(\s+(?:\[[^\]]+\]\s*)?){re.escape(name)}\s*;", rf"\1wire\2{name};", text, count=1, flags=re.M)
    if count != 1:
        sys.exit(f"no output declaration for {name}")

sys.stdout.write(text)
