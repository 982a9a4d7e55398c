#!/usr/bin/env python3
# Frozen exceptions of the spare stage
"""Write or check the except list of a release 1.2 [frozen] table.

Reads the list of changes that the spare stage wrote (added spare and tie cells, fill that gave
way, rerouted nets and clock nets that took spare flops) and puts the spare and tie cells, by
their name pattern, into the generated block of the sign-off configuration, with the count of the
fill cells that gave way. Those are not listed: the frozen check leaves fill out of its placement
comparison and fails an except name that matches no change. Rerouted nets keep their cells, so
they add none. With --check the
configuration is left as it is, and the script fails if its block differs from what the changes
give.

Usage: spare_frozen_except.py CHANGES CONFIG PREFIX [--check]
"""

import re
import sys

BEGIN = "# Begin of the cells that the spare stage adds or takes out, written by scripts/spare_frozen_except.py"
END = "# End of the written cells"

if len(sys.argv) not in (4, 5) or (len(sys.argv) == 5 and sys.argv[4] != "--check"):
    sys.exit(__doc__)
changes_path, config_path, prefix = sys.argv[1:4]
check = len(sys.argv) == 5

added = 0
fill = []
with open(changes_path) as changes:
    for line in changes:
        words = line.split()
        if not words:
            continue
        if words[0] == "added":
            if not words[1].startswith(prefix):
                sys.exit(f"spare_frozen_except: added cell {words[1]} lacks the prefix {prefix}")
            added += 1
        elif words[0] == "fill":
            fill.append(words[1].replace("\\", ""))
        elif words[0] not in ("rerouted", "clock"):
            sys.exit(f"spare_frozen_except: unknown change {words[0]} in {changes_path}")
if added == 0:
    sys.exit(f"spare_frozen_except: no added cells in {changes_path}")

block = [BEGIN, f"# {added} spare and tie cells; {len(fill)} fill cells gave way, which placement leaves out",
         "except = [", f'  "{prefix}*",', "]", END]

config = open(config_path).read()
pattern = re.compile(re.escape(BEGIN) + r".*?" + re.escape(END), flags=re.S)
if not pattern.search(config):
    sys.exit(f"spare_frozen_except: no written block in {config_path}")
updated = pattern.sub(lambda match: "\n".join(block), config)
if check:
    if updated != config:
        print(f"spare_frozen_except: FAIL: the except list of {config_path} differs from {changes_path}")
        sys.exit(1)
    print(f"spare_frozen_except: PASS: {added} spare and tie cells by pattern and {len(fill)} fill cells listed")
else:
    open(config_path, "w").write(updated)
    print(f"spare_frozen_except: wrote {added} spare and tie cells by pattern and {len(fill)} fill cells into {config_path}")
