#!/usr/bin/env python3
# Frozen exceptions of a metal-only change
"""Write or check the except list of release 1.3's [frozen] table.

Reads the spares that the change uses and the nets that it routes or branches, and puts into the
generated block of the sign-off configuration the used spare cells and the clock leaves whose
sinks change (the leaves that lost spare flops and those that took them). Nothing else may stand
there. With --check the configuration is left as it is, and the script fails if its block differs
from what the lists give.

Usage: metal_frozen_except.py USED.txt NETS.txt CONFIG [--check]
"""

import re
import sys

BEGIN = "# Begin of the cells and nets that the change uses, written by scripts/metal_frozen_except.py"
END = "# End of the written cells and nets"

if len(sys.argv) not in (4, 5) or (len(sys.argv) == 5 and sys.argv[4] != "--check"):
    sys.exit(__doc__)
used_path, nets_path, config_path = sys.argv[1:4]
check = len(sys.argv) == 5

spares = []
for line in open(used_path):
    words = line.rstrip("\n").split("\t")
    if len(words) != 3:
        sys.exit(f"metal_frozen_except: unread line of {used_path}: {line.strip()}")
    spares.append(words[0])
leaves = set()
for line in open(nets_path):
    words = line.split()
    if len(words) >= 2 and words[0] in ("route", "branch") and words[1].startswith("clknet_leaf_"):
        leaves.add(words[1])

lines = [BEGIN, f"# {len(spares)} used spare cells and {len(leaves)} clock leaves", "except = ["]
lines += [f'  "{name}",' for name in sorted(spares)]
lines += [f'  "{name}",' for name in sorted(leaves)]
lines += ["]", END]
block = "\n".join(lines) + "\n"

text = open(config_path).read()
pattern = re.compile(re.escape(BEGIN) + r".*?" + re.escape(END) + r"\n", flags=re.S)
if not pattern.search(text):
    sys.exit(f"metal_frozen_except: no generated block in {config_path}")
current = pattern.search(text).group(0)
if check:
    if current != block:
        print(f"metal_frozen_except: FAIL: the except list of {config_path} differs from the change's lists")
        sys.exit(1)
    print(f"metal_frozen_except: {config_path} lists the {len(spares)} spares and {len(leaves)} leaves of the change")
else:
    with open(config_path, "w") as out:
        out.write(pattern.sub(lambda match: block, text))
    print(f"metal_frozen_except: wrote {len(spares)} spares and {len(leaves)} leaves into {config_path}")
