#!/bin/bash
# Scheduler interface and register file unit runs
#
# Runs the unit testbenches of drb_sched_if and drb_ahb_regs in Verilator and, four-state, in the
# simulator named by tools/tools.mk, over several seeds.
# Usage: [UNIT_ROOT=FOLDER] tests/unit/run_drb_top_units.sh [SEEDS]   (default build/unit, seeds 1 2 3)

set -u
cd "$(dirname "$0")/../.."

seeds=${1:-"1 2 3"}
out=${UNIT_ROOT:-build/unit}/drb_top_units
failures=0
mkdir -p "$out"

run() {
  local bench=$1
  local name=$2
  shift 2
  echo "run $bench $name"
  if "$@" > "$out/${bench}_$name.log" 2>&1 && grep -q "^PASS ${bench}_tb" "$out/${bench}_$name.log"; then
    grep "^checked" "$out/${bench}_$name.log" | sed "s/^/  /"
    echo "  pass"
  else
    grep -m 3 "ERROR\|FAIL\|rror" "$out/${bench}_$name.log" | sed "s/^/  /"
    echo "  FAIL ($out/${bench}_$name.log)"
    failures=$((failures + 1))
  fi
}

sim_cmd=$(make -s --no-print-directory -f tools/tools.mk --eval='show-sim: ; @echo $(SIM_CMD)' show-sim)

for bench in drb_sched_if drb_ahb_regs; do
  # Build and run in Verilator
  echo "build $bench in Verilator"
  if verilator --binary --timing -j 4 -Wno-fatal --top-module ${bench}_tb -f tests/unit/$bench.f \
      -Mdir "$out/verilator_$bench" -o sim > "$out/build_$bench.log" 2>&1; then
    for seed in $seeds; do
      run $bench "verilator_seed$seed" "$out/verilator_$bench/sim" +verilator+seed+$seed
    done
  else
    echo "  build FAIL ($out/build_$bench.log)"
    failures=$((failures + 1))
  fi

  # Repeat in the simulator, four-state
  if [ -z "$sim_cmd" ]; then
    echo "simulator command not found in tools/tools.mk"
    failures=$((failures + 1))
  else
    for seed in $seeds; do
      run $bench "simulator_seed$seed" $sim_cmd -f tests/unit/$bench.f --top ${bench}_tb --seed $seed \
        --threads 1 --cache "$out/simulator_cache_$bench"
    done
  fi
done

if [ $failures -ne 0 ]; then
  echo "drb_sched_if and drb_ahb_regs unit runs: $failures failed"
  exit 1
fi
echo "drb_sched_if and drb_ahb_regs unit runs: all passed"
