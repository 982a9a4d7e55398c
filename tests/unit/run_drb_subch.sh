#!/bin/bash
# Subchannel partition unit runs
#
# Runs the partition's unit testbench in Verilator and in the simulator, for DEPTH 4 and 5,
# with the plain synchronizer and with the model that adds wire delay and late resolution.
# Usage: tests/unit/run_drb_subch.sh [SEEDS]   (default 1 2 3 4)

set -u
cd "$(dirname "$0")/../.."

seeds=${1:-"1 2 3 4"}
out=build/unit/drb_subch
failures=0
mkdir -p "$out"

run() {
  local name=$1
  shift
  echo "run $name"
  if "$@" > "$out/$name.log" 2>&1 && grep -q "^RESULT PASS" "$out/$name.log"; then
    grep "^FIGURE" "$out/$name.log" | sed "s/^/  /"
    echo "  pass"
  else
    grep -m 3 "Error\|RESULT\|rror" "$out/$name.log" | sed "s/^/  /"
    echo "  FAIL ($out/$name.log)"
    failures=$((failures + 1))
  fi
}

# Build each DEPTH and synchronizer model in Verilator
for depth in 4 5; do
  for model in plain metastable; do
    list=tests/unit/drb_subch.f
    if [ "$model" = metastable ]; then
      list=tests/unit/drb_subch_metastable.f
    fi
    echo "build DEPTH $depth, $model synchronizer"
    verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
      -GDEPTH=$depth --top-module drb_subch_tb -f $list \
      -Mdir "$out/verilator_${depth}_$model" -o sim > "$out/build_${depth}_$model.log" 2>&1 \
      || { echo "  build FAIL ($out/build_${depth}_$model.log)"; failures=$((failures + 1)); continue; }
    for seed in $seeds; do
      run "verilator_${depth}_${model}_seed$seed" "$out/verilator_${depth}_$model/sim" +seed=$seed +verilator+error+limit+20
    done
  done
done

# Slow the core clock below the DFI word rate so that the buffer must overrun
run verilator_4_overrun "$out/verilator_4_plain/sim" +seed=1 +overrun +core_period=3000 +verilator+error+limit+20

# Repeat in the simulator, four-state
for depth in 4 5; do
  for model in plain metastable; do
    list=tests/unit/drb_subch.f
    if [ "$model" = metastable ]; then
      list=tests/unit/drb_subch_metastable.f
    fi
    for seed in $seeds; do
      run "simulator_${depth}_${model}_seed$seed" tools/simulate.sh $list drb_subch_tb "$out/simulator_cache" \
        -GDEPTH=$depth +seed=$seed
    done
  done
done
run simulator_5_overrun tools/simulate.sh tests/unit/drb_subch.f drb_subch_tb "$out/simulator_cache" \
  -GDEPTH=5 +seed=2 +overrun +core_period=3000

if [ $failures -ne 0 ]; then
  echo "drb_subch unit runs: $failures failed"
  exit 1
fi
echo "drb_subch unit runs: all passed"
