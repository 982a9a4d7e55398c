#!/bin/bash
# Netlist simulation of the whole design

set -u
cd "$(dirname "$0")/.."

if [ $# -lt 3 ]; then
  echo "usage: $0 OUT SUBCH_STAGE TOP_STAGE [RUN...]"
  exit 2
fi
out=$1
subch_stage=$2
top_stage=$3
shift 3
threads=${NETLIST_THREADS:-4}
flow_root=${FLOW_ROOT:-build/flow}
design=${DESIGN_FILE:-designs/drb_top.json}
mkdir -p "$out/netlists"

fail() {
  echo "$1"
  echo "NETLIST SIM FAIL"
  exit 1
}

# Find a level's netlist at a stage
# The final netlist is the one the finish stage wrote. An earlier stage's is written here from its
# database, again whenever the database is newer.
stage_netlist() {
  local level=$1
  local stage=$2
  local database=$flow_root/$level/$stage.odb
  local netlist
  case $stage in
    place | cts | route | eco | final) ;;
    *) fail "unknown stage $stage for $level" ;;
  esac
  [ -f "$database" ] || fail "no database $database, build $level through $stage first"
  if [ "$stage" = final ]; then
    netlist=$flow_root/$level/final.v
    [ -f "$netlist" ] || fail "no netlist $netlist"
    [ "$netlist" -ot "$database" ] && fail "$netlist is older than $database"
  else
    netlist=$out/netlists/${level}_$stage.v
    if [ ! -f "$netlist" ] || [ "$netlist" -ot "$database" ]; then
      [ -n "${PNR_CMD:-}" ] || fail "PNR_CMD names no layout tool to write $netlist"
      FLOW_LEVEL=$level FLOW_BUILD=$flow_root/$level FLOW_STAGE=$stage FLOW_NETLIST=$netlist \
        FLOW_ABSTRACTS="$([ "$level" = drb_top ] && echo $flow_root/drb_subch/abstract/drb_subch)" \
        $PNR_CMD -log "$out/netlists/${level}_$stage.log" flow/netlist.tcl > /dev/null 2>&1 \
        || fail "the netlist of $database was not written, see $out/netlists/${level}_$stage.log"
    fi
  fi
  echo "$netlist"
}

# Compare the level's synthesized RTL with the checkout
# The synthesis key holds the hash of every RTL file that the netlist was built from, the copies
# of the RTL that a change patches (the release 1.1 ECO's in eco/, release 1.3's in metal/) under
# the build folder by their path within it.
check_rtl() {
  local level=$1
  local key=$flow_root/$level/synth.key
  local changed
  [ -f "$key" ] || fail "no synthesis key $key"
  grep -qE "  ((eco|metal)/source/)?rtl/" "$key" || fail "no RTL file in the synthesis key $key"
  changed=$(grep -E "  ((eco|metal)/source/)?rtl/" "$key" | sed -E 's#  (eco|metal)/#  build/\1/#' | sha256sum -c 2>/dev/null | grep -v ": OK$")
  [ -z "$changed" ] || fail "the $level netlist was synthesized from other RTL: $(echo $changed)"
}

# Name the netlists
subch_netlist=$(stage_netlist drb_subch "$subch_stage") || { echo "$subch_netlist"; exit 1; }
top_netlist=$(stage_netlist drb_top "$top_stage") || { echo "$top_netlist"; exit 1; }
check_rtl drb_subch
check_rtl drb_top
commit=$(git log -1 --format=%h)
for level in drb_subch drb_top; do
  stage=$([ $level = drb_top ] && echo "$top_stage" || echo "$subch_stage")
  netlist=$([ $level = drb_top ] && echo "$top_netlist" || echo "$subch_netlist")
  cells=$(grep -cE "^ [A-Za-z0-9_]+_ASAP7_75t_[RLS]+ " "$netlist")
  echo "$level: $stage stage, $netlist, $cells cells, database of $(date -r $flow_root/$level/$stage.odb '+%F %T'), checkout $commit"
done
if [ -n "${SUBCH_NETLIST:-}" ]; then
  [ -f "$SUBCH_NETLIST" ] || fail "no netlist $SUBCH_NETLIST"
  subch_netlist=$SUBCH_NETLIST
  echo "drb_subch: replaced by $subch_netlist"
fi
partitions=$(grep -c "^ drb_subch " "$top_netlist")
macros=$(grep -cE "^ fakeram7?_256x(128|32) " "$top_netlist")
echo "drb_top holds $partitions partitions and $macros SRAMs"
[ "$partitions" -eq 4 ] || fail "expected 4 partitions in $top_netlist"
[ "$macros" -eq 24 ] || fail "expected 24 SRAMs in $top_netlist"

# Model the cells from the slow Liberty
# The kit's clock gates are tables that Liberty readers leave without a function, so each one
# used gets the project's gate model under its own name.
echo "Writing cell models"
mkdir -p "$out/cells"
libraries=$(tclsh <<< 'source flow/platform.tcl; puts $slow_libraries') || fail "cannot list the cell libraries"
reads=""
for library in $libraries; do
  name=$out/cells/$(basename "$library" .gz)
  case $library in
    *.gz) zcat "$library" > "$name" ;;
    *) cp "$library" "$name" ;;
  esac
  reads="$reads read_liberty -ignore_miss_func $name;"
done
TMPDIR=/tmp yosys -q -p "$reads write_verilog -noattr $out/cells/cells.v" > "$out/cells/yosys.log" 2>&1 \
  || fail "cell models failed, see $out/cells/yosys.log"
models=("$out/cells/cells.v")
for gate in $(grep -ho "^ ICG[A-Za-z0-9]*_ASAP7_75t_[RLS]*" "$subch_netlist" "$top_netlist" | sort -u); do
  sed "s/ICGx1_ASAP7_75t_R/$gate/" tb/models/ICGx1_ASAP7_75t_R.sv > "$out/cells/$gate.sv"
  models+=("$out/cells/$gate.sv")
done
models+=(tb/models/fakeram_256x128.sv tb/models/fakeram7_256x32.sv)

# List the bench files and runs of the design description
mapfile -t bench < <(python3 -c 'import json, sys; [print(f) for f in json.load(open(sys.argv[1]))["bench"]["files"] if "/models/" not in f]' "$design")
period=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' "$design")
if [ $# -gt 0 ]; then
  runs=("$@")
else
  mapfile -t runs < <(python3 -c 'import json, sys; [print(p.replace("+", "").strip()) for p in json.load(open(sys.argv[1]))["bench"]["plusargs"]]' "$design")
  draws=${NETLIST_DRAWS:-32}
  for seed in $(seq 2 $((draws + 1))); do
    runs+=("test=random seed=$seed")
  done
  runs+=("test=workload seed=2" "test=workload seed=3" "test=workload ones")
fi
[ ${#bench[@]} -gt 0 ] && [ -n "$period" ] || fail "cannot read the bench from $design"

# Build the testbench, unless its inputs are unchanged
# The C++ is compiled at -O1, because the default took half as long again to build, and a run
# takes seconds either way.
files=("${models[@]}" "$subch_netlist" "$top_netlist" "${bench[@]}")
options=(--binary --timing -j "$threads" -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN --timescale 1ns/1ps
  --x-assign unique --x-initial unique --top-module drb_tb -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1")
{ sha256sum "${files[@]}" | awk '{ print $1 }'; echo "${options[*]}"; verilator --version; } > "$out/build.key.new"
if [ -x "$out/obj/drb_tb" ] && cmp -s "$out/build.key.new" "$out/build.key"; then
  echo "Testbench is up to date"
  rm -f "$out/build.key.new"
else
  echo "Building the testbench from $(du -cm "${files[@]}" | tail -n 1 | cut -f 1) MB of sources"
  start=$(date +%s)
  rm -f "$out/build.key"
  verilator "${options[@]}" "${files[@]}" -Mdir "$out/obj" -o drb_tb > "$out/build.log" 2>&1 \
    || { grep -m 5 "%Error" "$out/build.log"; fail "build failed, see $out/build.log"; }
  mv -f "$out/build.key.new" "$out/build.key"
  echo "  built in $(( $(date +%s) - start )) s"
fi

# Run each test from a random start, or from all ones, and judge it by its last line
passed=0
failed=0
index=0
phases=""
for run in "${runs[@]}"; do
  index=$((index + 1))
  name=$(echo "$run" | tr ' ' ',')
  start_state="+verilator+rand+reset+2 +verilator+seed+$index"
  plusargs=""
  for word in $run; do
    if [ "$word" = ones ]; then
      start_state="+verilator+rand+reset+1"
    else
      plusargs="$plusargs +$word"
    fi
  done
  log=$out/$name.log
  echo "run $name"
  start=$(date +%s.%N)
  timeout 300 "$out/obj/drb_tb" $start_state $plusargs +period_ns=$period > "$log" 2>&1
  status=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  drawn=$(grep -m 1 "read clock phases" "$log" | sed "s/^.*read clock phases //; s/ ns.*//")
  echo "  read clock phases $drawn ns"
  phases="$phases $drawn"
  last=$(grep -v "^\s*$" "$log" | grep -v "^- " | tail -n 1)
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL\|%Error\|Assertion failed" "$log"; then
    printf "  pass in %.1f s\n" "$seconds"
    passed=$((passed + 1))
  else
    grep -m 5 "BENCH FAIL\|%Error\|Assertion" "$log" | sed "s/^/  /"
    [ $status -eq 124 ] && echo "  timed out"
    printf "  FAIL in %.1f s (%s)\n" "$seconds" "$log"
    failed=$((failed + 1))
  fi
done

# Count the read clock phases that the runs drew
# Each run starts the four read clocks at phases that its seed chooses. The phases of all runs
# must reach every tenth of the read clock period.
read_period=1.25
bins=10
counts=$(echo "$phases" | tr ' ' '\n' | awk -v period=$read_period -v bins=$bins '
  NF { bin = int($1 / period * bins); if (bin >= bins) bin = bins - 1; count[bin]++; total++ }
  END { line = ""; for (i = 0; i < bins; i++) line = line " " (count[i] + 0); print total line }')
echo "Read clock phases drawn: $(echo "$counts" | cut -d ' ' -f 1), by tenth of the period:$(echo "$counts" | cut -d ' ' -f 2-)"
uncovered=0
if echo "$counts" | cut -d ' ' -f 2- | tr ' ' '\n' | grep -qx 0; then
  echo "  a tenth of the read clock period was never drawn"
  uncovered=1
fi

if [ $failed -eq 0 ] && [ $uncovered -eq 0 ]; then
  echo "NETLIST SIM PASS ($passed runs)"
elif [ $failed -eq 0 ]; then
  echo "NETLIST SIM FAIL (the read clock phases do not cover the period)"
  exit 1
else
  echo "NETLIST SIM FAIL ($failed of $((passed + failed)) runs)"
  exit 1
fi
