#!/bin/bash
# Subchannel column unit runs
#
# Runs the column's unit testbench in Verilator and, four-state, in the simulator named by
# tools/tools.mk, over several seeds.
# Usage: tests/unit/run_drb_column.sh [SEEDS]   (default 1 2 3 4)

set -u
cd "$(dirname "$0")/../.."

seeds=${1:-"1 2 3 4"}
out=build/unit/drb_column
failures=0
mkdir -p "$out"

run() {
  local name=$1
  shift
  echo "run $name"
  if "$@" > "$out/$name.log" 2>&1 && grep -q "^PASS drb_column_tb" "$out/$name.log"; then
    grep "cycles per accept" "$out/$name.log" | sed "s/^/  /"
    echo "  pass"
  else
    grep -m 3 "ERROR\|FAIL\|rror" "$out/$name.log" | sed "s/^/  /"
    echo "  FAIL ($out/$name.log)"
    failures=$((failures + 1))
  fi
}

# Build and run in Verilator
echo "build Verilator"
if verilator --binary --timing -j 4 -Wno-fatal --top-module drb_column_tb -f tests/unit/drb_column.f \
    -Mdir "$out/verilator" -o sim > "$out/build.log" 2>&1; then
  for seed in $seeds; do
    run "verilator_seed$seed" "$out/verilator/sim" +verilator+seed+$seed
  done
else
  echo "  build FAIL ($out/build.log)"
  failures=$((failures + 1))
fi

# Repeat in the simulator, four-state
sim_cmd=$(make -s --no-print-directory -f tools/tools.mk --eval='show-sim: ; @echo $(SIM_CMD)' show-sim)
if [ -z "$sim_cmd" ]; then
  echo "simulator command not found in tools/tools.mk"
  failures=$((failures + 1))
else
  for seed in $seeds; do
    run "simulator_seed$seed" $sim_cmd -f tests/unit/drb_column.f --top drb_column_tb --seed $seed \
      --threads 1 --cache "$out/simulator_cache"
  done
fi

if [ $failures -ne 0 ]; then
  echo "drb_column unit runs: $failures failed"
  exit 1
fi
echo "drb_column unit runs: all passed"
