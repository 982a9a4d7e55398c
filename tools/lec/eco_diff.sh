#!/bin/bash
# Registers of a new netlist that differ from a released one

set -o errexit -o nounset -o pipefail

usage="usage: eco_diff.sh TOP RELEASED.v NEW.v WORK_DIR LIST (with LEC_CMD, LEC_THREADS, LEC_BUDGET and FLOW_ABSTRACTS set)"
[[ $# -eq 5 ]] || { echo "$usage"; exit 5; }
top=$1
released=$2
new=$3
list=$5
label="eco difference $top"

fail() {
  echo "$label: FAIL: $*"
  exit 5
}

# Read the level's libraries and clocks
libraries=$(tclsh <<EOF2
source flow/platform.tcl
source flow/$top.tcl
puts [concat \$slow_libraries [lmap macro \$macro_masters {string cat \$nldm_dir/ \$macro .lib}]]
EOF2
)
for abstract in $FLOW_ABSTRACTS; do
  libraries="$libraries ${abstract}_SS.lib"
done
clocks=$(python3 -c 'import json, sys; print(", ".join(c["port"] for c in json.load(open(f"designs/{sys.argv[1]}.json"))["clocks"]))' "$top")

# Copy the inputs one folder below the real working folder
mkdir -p "$4"
work=$(realpath "$4")
rm -rf "$work/in" "$work/report.json" "$work/eqcheck.log" "$work/eqcheck.out"
mkdir -p "$work/in"
cp "$released" "$work/in/released.v"
cp "$new" "$work/in/new.v"
library_list=""
for library in $libraries; do
  case $library in
    /*) library_list="$library_list, $library" ;;
    *) cp "$library" "$work/in/" && library_list="$library_list, in/$(basename "$library")" ;;
  esac
done
sed -e "s#@TOP@#$top#" -e "s#@LIBRARIES@#${library_list#, }#" -e "s#@CLOCKS@#$clocks#" \
  -e "s#@THREADS@#$LEC_THREADS#" -e "s#@BUDGET@#$LEC_BUDGET#" tools/lec/eco_diff.yaml > "$work/job.yaml"

# Compare the two netlists
echo "$label: comparing $released with $new in $work"
set +o errexit
(cd "$work" && $LEC_CMD job.yaml > eqcheck.out 2>&1)
status=$?
set -o errexit
[[ -f $work/report.json ]] || fail "no report (exit $status, see $work/eqcheck.out)"

# List the registers that differ and the new ones
# Exit 0 means no difference at all, and 1 or 2 a list. An undecided point, a point on an
# output port or a register of the released netlist that the new one lacks stops the ECO, since
# copying cones cannot mend it.
python3 - "$work/report.json" "$list" "$status" <<'PY' || fail "the report was not usable"
import json
import sys

report = json.load(open(sys.argv[1]))
status = int(sys.argv[3])
diagnosis = report.get("diagnosis") or {}
if status == 0:
    differs, new = [], []
elif status in (1, 2):
    if report["comparison"].get("differences_truncated"):
        sys.exit("the list of differences was cut off")
    if diagnosis.get("undecided", 0) or diagnosis.get("open"):
        sys.exit(f"{diagnosis.get('undecided')} points were left undecided")
    if status == 2 and report["reasons"][0]["code"] != "unmatched-registers":
        sys.exit(f"no answer: {report['why']}")
    differs = []
    for point in diagnosis.get("failing", []):
        name, _, pin = point["candidate"].rpartition(":")
        if not name:
            sys.exit(f"a point that is not a register pin differs: {point['candidate']}")
        if name not in differs:
            differs.append(name)
    new = []
    for item in diagnosis.get("unmatched", []):
        if item["design"] != "candidate":
            sys.exit(f"register {item['register']} of the released netlist has no partner")
        new.append(item["register"])
else:
    sys.exit(f"exit {status}: {report.get('why')}")
with open(sys.argv[2], "w") as out:
    out.write("# Registers that differ from the released netlist, and new registers\n")
    for name in differs:
        out.write(f"differs {name}\n")
    for name in new:
        out.write(f"new {name}\n")
print(f"{len(differs)} registers differ and {len(new)} are new")
PY
echo "$label: PASS, list in $list"
