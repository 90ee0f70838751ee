#!/usr/bin/env python3
"""Copy a flat Verilog netlist with one output port turned into a wire."""
import re
import sys

port, source, target = sys.argv[1:4]
text = open(source).read()

# Take the port out of the module header
header = re.search(r"module\s+\S+\s*\((.*?)\);", text, re.S)
names = [name.strip() for name in header.group(1).split(",")]
kept = ", ".join(name for name in names if name != port)
text = text[:header.start(1)] + kept + text[header.end(1):]

# Declare it as a wire
text, count = re.subn(r"\boutput(\s*\[[^\]]*\])?\s+" + re.escape(port) + r"\s*;", r"wire\1 " + port + ";", text)
if count != 1:
    sys.exit(f"drop_port: {port} is not an output of {source}")
open(target, "w").write(text)
print(f"drop_port: {port} removed from {source}")
