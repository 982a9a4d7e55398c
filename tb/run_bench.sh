#!/bin/bash
# Top-level testbench runs
# Usage: tb/run_bench.sh [--four-state] [RUN...]

set -u
cd "$(dirname "$0")/.."

simulator=verilator
if [ "${1:-}" = "--four-state" ]; then
  simulator=four_state
  shift
fi

out=build/drb_tb/$simulator
mkdir -p "$out"

# Read the file lists and runs of the design description
# counter_saturation runs here but not among the design's runs. It takes 250,000 cycles, and the
# design's runs, which sign-off repeats on netlists and mutants, are at their limit of twelve.
python3 - > "$out/files.f" <<'EOF'
import json
design = json.load(open("designs/drb_top.json"))
files = design["files"] + ["tb/models/ICGx1_ASAP7_75t_R.sv"] + design["bench"]["files"]
print("\n".join(files))
EOF
period=$(python3 -c 'import json; print(json.load(open("designs/drb_top.json"))["clocks"][0]["period_ns"])')
if [ $# -gt 0 ]; then
  runs=("$@")
else
  mapfile -t runs < <(python3 -c 'import json; [print(p[len("+test="):].split()[0]) for p in json.load(open("designs/drb_top.json"))["bench"]["plusargs"]]')
  runs+=(counter_saturation)
fi

# Build once for Verilator
if [ "$simulator" = verilator ]; then
  echo "build with Verilator"
  if ! verilator --binary --timing --build-jobs 4 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
      --top-module drb_tb -f "$out/files.f" -Mdir "$out/obj" -o drb_tb > "$out/build.log" 2>&1; then
    grep -m 5 "%Error" "$out/build.log"
    echo "build FAIL ($out/build.log)"
    echo "0 passed, ${#runs[@]} failed"
    exit 1
  fi
fi

# Run each test and judge it by its last line
passed=0
failed=0
total=0
for run in "${runs[@]}"; do
  log="$out/$run.log"
  echo "run $run"
  start=$(date +%s.%N)
  if [ "$simulator" = verilator ]; then
    timeout 300 "$out/obj/drb_tb" +test=$run +rtl +period_ns=$period > "$log" 2>&1
  else
    timeout 1800 tools/simulate.sh "$out/files.f" drb_tb "$out/cache" \
      +test=$run +rtl +period_ns=$period > "$log" 2>&1
  fi
  status=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  total=$(echo "$total + $seconds" | bc)
  grep "^FIGURE" "$log" | sed "s/^/  /"
  # Verilator's own report follows the bench's last line, each of its lines starting with a dash
  last=$(grep -v "^\s*$" "$log" | grep -v "^- " | tail -n 1)
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL\|%Error\|Assertion failed" "$log"; then
    printf "  pass in %.1f s\n" "$seconds"
    passed=$((passed + 1))
  else
    grep -m 5 "BENCH FAIL\|%Error\|Assertion" "$log" | sed "s/^/  /"
    printf "  FAIL in %.1f s (%s)\n" "$seconds" "$log"
    failed=$((failed + 1))
  fi
done
printf "%d passed, %d failed, %.1f s of runs\n" "$passed" "$failed" "$total"
[ $failed -eq 0 ]
