#!/bin/bash
# Equivalence of a placed netlist to the RTL

set -o errexit -o nounset -o pipefail

usage="usage: run_lec.sh [--bad-gate] WORK_DIR (with FLOW_LEVEL, FLOW_BUILD, FLOW_RTL, FLOW_ABSTRACTS, SYNTH, PNR_CMD, LEC_CMD, LEC_STAGE, LEC_THREADS and LEC_BUDGET set)"
bad_gate=0
if [[ ${1:-} == --bad-gate ]]; then
  bad_gate=1
  shift
fi
[[ $# -eq 1 ]] || { echo "$usage"; exit 5; }
level=$FLOW_LEVEL
template=tools/lec/$level.yaml
database=$FLOW_BUILD/$LEC_STAGE.odb
stages=$FLOW_BUILD/stages
label="lec $level $LEC_STAGE"
if [[ $bad_gate -eq 1 ]]; then
  label="$label with a swapped gate"
fi

fail() {
  echo "$label: FAIL: $*"
  exit 5
}

# Check the inputs
[[ -f $template ]] || fail "no job template $template"
[[ -f $database ]] || fail "no placed database $database"
[[ -f $stages/hints.lec ]] || fail "no synthesis stages in $stages"

# Resolve the working folder
# The checker refuses paths through a symbolic link and inputs in its own folder, so it runs in
# the real folder with every input one folder below.
mkdir -p "$1"
work=$(realpath "$1")
rm -rf "$work/in"
mkdir -p "$work/in"
rm -f "$work/report.json" "$work/eqcheck.log" "$work/eqcheck.out"

# Read the level's libraries and scan ports
settings=$(tclsh <<EOF
source flow/platform.tcl
source flow/$level.tcl
puts [join \$slow_libraries ", "]
foreach macro \$macro_masters {
  puts -nonewline ", \$nldm_dir/\$macro.lib"
}
puts ""
puts \$scan_out_port
EOF
)
libraries=$(sed -n 1p <<< "$settings")$(sed -n 2p <<< "$settings")
scan_out=$(sed -n 3p <<< "$settings")

# Copy the partitions' views below the working folder
reference_libraries=$libraries
for abstract in $FLOW_ABSTRACTS; do
  cp "${abstract}_SS.lib" "$work/in/"
  reference_libraries="$reference_libraries, ${abstract}_SS.lib"
  libraries="$libraries, in/$(basename "$abstract")_SS.lib"
done

# Write the reference without the scan outputs
echo "$label: writing the reference from $(wc -w <<< "$FLOW_RTL") RTL files"
library_flags=$(sed 's/, / --lib /g; s/^/--lib /' <<< "$reference_libraries")
$SYNTH ref --top "$level" $library_flags --remove-port "$scan_out" \
  --findings "$work/in/reference.findings" -o "$work/in/reference.v" $FLOW_RTL > "$work/reference.log" 2>&1 \
  || fail "the reference was not written (see $work/reference.log)"
grep -E '^(x|z|undriven|full_case|parallel_case|latch|stop) ' "$work/in/reference.findings" \
  | sed "s/^/$label: reference finding: /" || true

# Write the placed netlist
echo "$label: writing the netlist of $database"
FLOW_STAGE=$LEC_STAGE FLOW_NETLIST="$work/in/placed.v" $PNR_CMD -log "$work/netlist.log" flow/netlist.tcl > /dev/null 2>&1 \
  || fail "the netlist was not written (see $work/netlist.log)"

# Take the scan outputs off a copy
copy_flags=(--drop-output "$scan_out")
if [[ $bad_gate -eq 1 ]]; then
  copy_flags+=(--swap-gate AND2x2_ASAP7_75t_R OR2x2_ASAP7_75t_R)
fi
python3 tools/lec/netlist_copy.py "$work/in/placed.v" "$work/in/netlist.v" "${copy_flags[@]}" | sed "s/^/$label: /"

# Copy the hints and fill in the job
cp -r "$stages" "$work/in/stages"
sed -e "s#@LIBRARIES@#$libraries#" -e "s#@THREADS@#$LEC_THREADS#" -e "s#@BUDGET@#$LEC_BUDGET#" "$template" > "$work/job.yaml"

# Run the check
echo "$label: running the check in $work (budget ${LEC_BUDGET} s, $LEC_THREADS threads)"
start=$(date +%s)
set +o errexit
(cd "$work" && $LEC_CMD job.yaml > eqcheck.out 2>&1)
status=$?
set -o errexit
seconds=$(( $(date +%s) - start ))
verdict=$(grep -h -o 'Verdict: .*' "$work/eqcheck.out" | tail -1)
[[ -n $verdict ]] || verdict="no verdict (see $work/eqcheck.out)"

# Report the result
# Only exit 0 is a proof. Exit 1 is a difference, and 2 to 5 mean no answer, a refused input
# or a crash, which fail as well. The bad gate must give exit 1 and nothing else.
if [[ $bad_gate -eq 1 ]]; then
  if [[ $status -eq 1 ]]; then
    echo "$label: PASS: the check found the difference, as it must, in $seconds s ($verdict)"
    grep -h -o 'diagnosis: suspect: .*' "$work/eqcheck.out" | head -3 | sed "s/^/$label: /"
    exit 0
  fi
  echo "$label: FAIL: the check gave exit $status, not 1, in $seconds s ($verdict)"
  exit 1
fi
if [[ $status -eq 0 ]]; then
  echo "$label: PASS in $seconds s ($verdict)"
  exit 0
fi
echo "$label: FAIL with exit $status in $seconds s ($verdict)"
grep -h -o 'diagnosis: .*' "$work/eqcheck.out" | head -5 | sed "s/^/$label: /"
exit "$status"
