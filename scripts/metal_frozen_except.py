#!/usr/bin/env python3
# Frozen exceptions of a metal-only change
"""Write or check the except list of release 1.3's [frozen] table.

Reads the spares that the change uses and the scan report of the change, and puts into the
generated block of the sign-off configuration the spare flops that the change uses and the chain
registers whose scan input now comes from one of them. The frozen check names a register whose
clock or inputs changed, so these are the names under which it reports the new registers and the
stitched chains; the used spare gates are no registers, and an exception that matches no change
fails. Nothing else may stand there. With --check the configuration is left as it is, and
the script fails if its block differs from what the lists give.

The registers whose data pins the change moves to a new cone (PATCH.tcl, metal_changed_registers)
differ in logic too, and stand there under their names without synthesis's suffix, as the check
prints them.

Usage: metal_frozen_except.py USED.txt SCAN.rpt PATCH.tcl CONFIG [--check]
"""

import re
import sys

BEGIN = "# Begin of the cells and nets that the change uses, written by scripts/metal_frozen_except.py"
END = "# End of the written cells and nets"

if len(sys.argv) not in (5, 6) or (len(sys.argv) == 6 and sys.argv[5] != "--check"):
    sys.exit(__doc__)
used_path, nets_path, patch_path, config_path = sys.argv[1:5]
check = len(sys.argv) == 6

used_flops = []
for line in open(used_path):
    words = line.rstrip("\n").split("\t")
    if len(words) != 3:
        sys.exit(f"metal_frozen_except: unread line of {used_path}: {line.strip()}")
    if words[1].startswith("SDFH"):
        used_flops.append(words[0])
stitched = []
for line in list(open(nets_path))[1:]:
    words = line.split()
    if len(words) != 6:
        sys.exit(f"metal_frozen_except: unread line of {nets_path}: {line.strip()}")
    stitched.append(words[2].split("$")[0])
changed = [name.split("$")[0] for name in re.findall(r"^\s*\{\{(.+?)\} \S+\}$", open(patch_path).read().split(
    "set metal_changed_registers {")[1].split("}\n\n")[0] + "}", flags=re.M)]
if not changed:
    sys.exit(f"metal_frozen_except: no changed register in {patch_path}")
spares = sorted(set(used_flops)) + sorted(set(stitched)) + sorted(changed)

lines = [BEGIN, f"# {len(used_flops)} spare flops that the change uses, {len(stitched)} chain registers that they feed and "
         f"{len(changed)} changed registers ({len(spares)} names)", "except = ["]
lines += [f'  "{name}",' for name in spares]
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
    print(f"metal_frozen_except: {config_path} lists the {len(spares)} names of the change")
else:
    with open(config_path, "w") as out:
        out.write(pattern.sub(lambda match: block, text))
    print(f"metal_frozen_except: wrote {len(spares)} names into {config_path}")
