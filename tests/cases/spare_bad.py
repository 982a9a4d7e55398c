#!/usr/bin/env python3
"""Write two bad layouts for the spare check from a final DEF.

GROUP.def lacks the spare group nearest the core's lower-left corner (its cells are taken out of
COMPONENTS), and FLOATING.def leaves the first input of one spare NAND unconnected (its pin is
taken out of its tie net).

Usage: spare_bad.py FINAL.def PREFIX GROUP.def FLOATING.def
"""

import re
import sys

if len(sys.argv) != 5:
    sys.exit(__doc__)
source, prefix, group_out, floating_out = sys.argv[1:]
text = open(source).read()

section = re.search(r"^COMPONENTS\s+(\d+)\s*;\n(.*?)^END COMPONENTS", text, re.M | re.S)
entries = re.findall(r"^\s*- .*?;\s*$", section.group(2), re.M | re.S)
groups = {}
for entry in entries:
    match = re.match(r"\s*- " + re.escape(prefix) + r"(\d+)_\S+\s+\S+.*?\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry, re.S)
    if match:
        groups.setdefault(int(match.group(1)), []).append((int(match.group(2)), int(match.group(3))))
if not groups:
    sys.exit(f"spare_bad: no spare groups in {source}")
corner = min(groups, key=lambda index: min(x + y for x, y in groups[index]))
kept = [entry for entry in entries if not re.match(r"\s*- " + re.escape(prefix) + f"{corner:03d}_", entry)]
body = "".join(entry if entry.endswith("\n") else entry + "\n" for entry in kept)
bad = text[:section.start()] + f"COMPONENTS {len(kept)} ;\n" + body + text[section.end(2):]
open(group_out, "w").write(bad)
print(f"spare_bad: {group_out} lacks group {corner} ({len(entries) - len(kept)} cells)")

match = re.search(r"\(\s*(" + re.escape(prefix) + r"\d+_nand2x1_1)\s+A\s*\)", text)
if not match:
    sys.exit(f"spare_bad: no spare NAND input in {source}")
bad = text[:match.start()] + text[match.end():]
open(floating_out, "w").write(bad)
print(f"spare_bad: {floating_out} leaves {match.group(1)}/A unconnected")
