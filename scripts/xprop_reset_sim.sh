#!/bin/bash
# Reset from unknown state simulation

set -u
cd "$(dirname "$0")/.."

if [ $# -lt 1 ]; then
  echo "usage: $0 OUT [RTL_FOLDER]"
  exit 2
fi
out=$1
rtl=${2:-rtl}
mkdir -p "$out"

fail() {
  echo "$1"
  echo "XPROP FAIL"
  exit 1
}

# List the design's files from its description
# A folder other than rtl/ stands in for it, file by file.
python3 - "$rtl" > "$out/files.f" <<'EOF' || fail "cannot read designs/drb_top.json"
import json, os, sys
design = json.load(open("designs/drb_top.json"))
for name in design["files"]:
    print(os.path.join(sys.argv[1], os.path.relpath(name, "rtl")) if name.startswith("rtl/") else name)
for name in ["tb/models/ICGx1_ASAP7_75t_R.sv", "tb/models/fakeram_256x128.sv", "tb/models/fakeram7_256x32.sv",
             "tests/xprop/drb_xprop_tb.sv"]:
    print(name)
EOF
while read -r file; do
  [ -f "$file" ] || fail "no file $file"
done < "$out/files.f"
echo "RTL from $rtl, $(wc -l < "$out/files.f") files in $out/files.f"

# Simulate in four states and judge by the last line
# Every register starts unknown, as the simulator leaves it without an initial value.
echo "Simulating in four states"
start=$(date +%s)
tools/simulate.sh "$out/files.f" drb_xprop_tb "$out/cache" > "$out/sim.log" 2>&1
status=$?
grep -v "^\s*$" "$out/sim.log" | tail -n 30
echo "Simulated in $(( $(date +%s) - start )) s, exit status $status, log $out/sim.log"
last=$(grep "^XPROP " "$out/sim.log" | tail -n 1)
if [ "$last" = "XPROP PASS" ] && [ $status -eq 0 ]; then
  exit 0
fi
[ -n "$last" ] || fail "the simulation ended without a verdict"
exit 1
