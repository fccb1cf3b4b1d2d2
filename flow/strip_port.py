#!/usr/bin/env python3
"""Copy of a flat netlist in which an output port becomes an inner wire."""

import re
import sys

source, port, target = sys.argv[1:4]
text = open(source).read()

header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
ports = [name.strip() for name in header.group(1).split(",")]
if port not in ports:
    sys.exit(f"{source}: no port {port}")
kept = ",\n    ".join(name for name in ports if name != port)
text = text[:header.start(1)] + kept + text[header.end(1):]

text, count = re.subn(rf"^(\s*)output(\s+\[[^\]]+\])?\s+{re.escape(port)}\s*;", rf"\1wire\2 {port};", text, count=1, flags=re.M)
if count != 1:
    sys.exit(f"{source}: no output declaration of {port}")
open(target, "w").write(text)
