#!/usr/bin/env python3
# Frozen exceptions of the functional ECO
"""Write or check the except list of the ECO's [frozen] table.

Reads the list of changes that the functional ECO stage wrote (added, removed and covered fill
cells) and puts the cells that the change adds to the clock tree and the cells that it removes
into the generated block of the sign-off configuration. With --check the configuration is left
as it is, and the script fails if its block differs from what the changes give.

Usage: eco_frozen_except.py CHANGES CONFIG [--check]
"""

import re
import sys

BEGIN = "# Begin of the cells that the change adds to the clock tree or removes, written by scripts/eco_frozen_except.py"
END = "# End of the written cells"

if len(sys.argv) not in (3, 4) or (len(sys.argv) == 4 and sys.argv[3] != "--check"):
    sys.exit(__doc__)
changes_path, config_path = sys.argv[1:3]
check = len(sys.argv) == 4

# Read the changes
added_flops = set()
removed = []
with open(changes_path) as changes:
    for line in changes:
        words = line.split()
        if not words:
            continue
        name = words[1].replace("\\", "")
        if words[0] == "added" and words[2].startswith(("SDF", "DFF")):
            added_flops.add(re.sub(r"\[.*", "", name))
        elif words[0] == "removed":
            removed.append(name)
        elif words[0] not in ("added", "fill", "resized"):
            sys.exit(f"eco_frozen_except: unknown change {words[0]} in {changes_path}")

# Name the new registers by their RTL names, and the removed cells one by one
names = [f"{base}*" for base in sorted(added_flops)] + sorted(removed)
block = [BEGIN, "except = ["]
block += [f'  "{name}",' for name in names]
block += ["]", END]

config = open(config_path).read()
pattern = re.compile(re.escape(BEGIN) + r".*?" + re.escape(END), flags=re.S)
if not pattern.search(config):
    sys.exit(f"eco_frozen_except: no written block in {config_path}")
updated = pattern.sub(lambda match: "\n".join(block), config)
if check:
    if updated != config:
        print(f"eco_frozen_except: FAIL: the except list of {config_path} differs from {changes_path}")
        sys.exit(1)
    print(f"eco_frozen_except: PASS: new registers of {len(added_flops)} names and {len(removed)} removed cells listed")
else:
    open(config_path, "w").write(updated)
    print(f"eco_frozen_except: wrote new registers of {len(added_flops)} names and {len(removed)} removed cells into {config_path}")
