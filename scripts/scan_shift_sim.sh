#!/bin/bash
# Scan shift simulation

set -u
cd "$(dirname "$0")/.."

if [ $# -lt 3 ]; then
  echo "usage: $0 LEVEL VIEWS|rtl OUT [PARTITION_VIEWS|RTL_FOLDER]"
  exit 2
fi
level=$1
views=$2
out=$3
partition_views=${4:-}
threads=${FLOW_THREADS:-4}
mkdir -p "$out"

fail() {
  echo "$1"
  echo "SCAN SHIFT FAIL"
  exit 1
}

defines=()
[ "$level" = drb_top ] && defines+=(-DSCAN_TOP)
case $level in
  drb_subch) bits=8 ;;
  drb_top) bits=48 ;;
  *) fail "unknown level $level" ;;
esac

if [ "$views" = rtl ]; then
  # Take the RTL, whose scan outputs carry no chain and must hold 0
  # A folder other than rtl/ stands in for it, file by file.
  rtl=${partition_views:-rtl}
  mapfile -t netlists < <(python3 -c '
import json, os, sys
for name in json.load(open(f"designs/{sys.argv[1]}.json"))["files"]:
    print(os.path.join(sys.argv[2], os.path.relpath(name, "rtl")) if name.startswith("rtl/") else name)
' "$level" "$rtl")
  [ ${#netlists[@]} -gt 0 ] || fail "cannot read designs/$level.json"
  for file in "${netlists[@]}"; do
    [ -f "$file" ] || fail "no file $file"
  done
  echo "RTL of $level from $rtl, ${#netlists[@]} files"
  : > "$out/chains.txt"
  longest=0
else
  # Name the netlists and chain lists of the level
  netlists=()
  if [ "$level" = drb_top ]; then
    [ -n "$partition_views" ] || fail "the top needs the partition's views"
    netlists+=("$partition_views/netlist.v")
  fi
  netlists+=("$views/netlist.v")
  for netlist in "${netlists[@]}"; do
    [ -f "$netlist" ] || fail "no netlist $netlist"
    echo "Netlist $netlist"
  done
  top_list=${FLOW_ROOT:-build/flow}/$level/scan_chains.txt
  partition_list=${FLOW_ROOT:-build/flow}/drb_subch/scan_chains.txt
  [ -f "$top_list" ] || fail "no chain list $top_list"
  [ -f "$partition_list" ] || fail "no chain list $partition_list"

  # List each chain's length and polarity
  # Every scan flop drives the next one from QN, so a chain inverts when its length is odd. The
  # top's own chains come first, and partition N's chains follow at 16 + 8N.
  awk '{ if ($2 + 1 > length_of[$1]) length_of[$1] = $2 + 1 }
       END { for (chain in length_of) print chain, length_of[chain], length_of[chain] % 2 }' "$top_list" \
    | sort -n > "$out/chains.txt"
  if [ "$level" = drb_top ]; then
    own=$(wc -l < "$out/chains.txt")
    for column in 0 1 2 3; do
      awk -v base=$((own + 8 * column)) \
        '{ if ($2 + 1 > length_of[$1]) length_of[$1] = $2 + 1 }
         END { for (chain in length_of) print chain + base, length_of[chain], length_of[chain] % 2 }' "$partition_list" \
        | sort -n >> "$out/chains.txt"
    done
  fi
  longest=$(awk '$2 > longest { longest = $2 } END { print longest + 0 }' "$out/chains.txt")
  echo "$(wc -l < "$out/chains.txt") chains in $top_list$([ "$level" = drb_top ] && echo " and $partition_list"), the longest $longest flops"

  # Hold the lists to one chain on every scan output, as a stitched netlist has
  chained=$(awk -v bits=$bits '$1 >= 0 && $1 < bits { print $1 }' "$out/chains.txt" | sort -u | wc -l)
  [ "$chained" -eq "$bits" ] && [ "$(wc -l < "$out/chains.txt")" -eq "$bits" ] \
    || fail "the chain lists give $(wc -l < "$out/chains.txt") chains for the $bits scan outputs, which need one each"
fi

# Model the cells from the slow Liberty
# The kit's clock gates have no function that Liberty readers take, so each one used gets the
# project's gate model under its own name.
if [ "$views" = rtl ]; then
  models=(tb/models/ICGx1_ASAP7_75t_R.sv)
else
  echo "Writing cell models"
  mkdir -p "$out/cells"
  libraries=$(tclsh <<< 'source flow/platform.tcl; puts $slow_libraries')
  reads=""
  for library in $libraries; do
    name=$out/cells/$(basename "$library" .gz)
    case $library in
      *.gz) zcat "$library" > "$name" ;;
      *) cp "$library" "$name" ;;
    esac
    reads="$reads read_liberty -ignore_miss_func $name;"
  done
  yosys -q -p "$reads write_verilog -noattr $out/cells/cells.v" > "$out/cells/yosys.log" 2>&1 \
    || fail "cell models failed, see $out/cells/yosys.log"
  models=("$out/cells/cells.v")
  for gate in $(grep -ho "^ ICG[A-Za-z0-9]*_ASAP7_75t_[RLS]*" "${netlists[@]}" | sort -u); do
    sed "s/ICGx1_ASAP7_75t_R/$gate/" tb/models/ICGx1_ASAP7_75t_R.sv > "$out/cells/$gate.sv"
    models+=("$out/cells/$gate.sv")
  done
fi
if [ "$level" = drb_top ]; then
  models+=(tb/models/fakeram_256x128.sv tb/models/fakeram7_256x32.sv)
fi

# Build the testbench
echo "Building the testbench"
start=$(date +%s)
verilator --binary --timing -j "$threads" -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
  --top-module scan_shift_tb "${defines[@]}" tests/scan/scan_shift_tb.sv "${models[@]}" "${netlists[@]}" \
  -Mdir "$out/obj" -o scan_shift_sim > "$out/build.log" 2>&1 \
  || { grep -m 5 "%Error" "$out/build.log"; fail "build failed, see $out/build.log"; }
echo "  built in $(( $(date +%s) - start )) s"

# Shift and judge by the last line
cycles=$((longest + 200))
echo "Running $cycles cycles"
"$out/obj/scan_shift_sim" +chains="$out/chains.txt" +cycles=$cycles 2>&1 | tee "$out/sim.log"
last=$(grep -v "^- " "$out/sim.log" | grep -v "^\s*$" | tail -n 1)
[ "$last" = "SCAN SHIFT PASS" ] || { [ "${last#SCAN SHIFT FAIL}" != "$last" ] && exit 1; fail "the simulation ended without a verdict"; }
