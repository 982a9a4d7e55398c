#!/usr/bin/env python3
# Netlist copy whose scan output is gated by scan_en

import os
import re
import sys

if len(sys.argv) != 4:
    sys.exit(f"usage: {sys.argv[0]} NETLIST COPY PORT")
source, copy, port = sys.argv[1:]
text = open(source).read()

# Find the buffer that drives the port
match = re.search(r"^ (\w+) (\\?\S+) \(\.A\(([^()]+)\),\s*\.Y\(" + re.escape(port) + r"\)\);", text, re.M)
if not match:
    sys.exit(f"no buffer drives {port} in {source}")

# Let the port show its chain only in shift
gate = f" AND2x2_ASAP7_75t_R {match.group(2)} (.A({match.group(3)}),\n    .B(scan_en),\n    .Y({port}));"
text = text[:match.start()] + gate + text[match.end():]
os.makedirs(os.path.dirname(os.path.abspath(copy)), exist_ok=True)
open(copy, "w").write(text)
print(f"{match.group(1)} {match.group(2)} on {port} becomes an AND with scan_en, in {copy}")
