#!/bin/bash
# Hand-off manifest

set -u -o pipefail
level=$1
views=$2
layout=$3
manifest=$views/manifest.txt

fail() {
  echo "HANDOFF VIEWS FAIL: $*"
  exit 1
}

# Describe each view
declare -A contents=(
  [$level.gds]="layout, GDSII"
  [$level.lef]="abstract: pins, obstructions, supply pins"
  [${level}_SS.lib]="timing view, SS 0.63 V 100 C"
  [${level}_TT.lib]="timing view, TT 0.70 V 25 C"
  [${level}_FF.lib]="timing view, FF 0.77 V 0 C"
  [$level.v]="routed netlist, scan stitched, without physical cells"
  [${level}_SS.spef]="parasitics for SS"
  [${level}_FF.spef]="parasitics for FF"
  [${level}_func.sdc]="constraints, functional mode"
  [${level}_shift.sdc]="constraints, scan shift mode"
)
files=("$level.gds" "$level.lef" "${level}_SS.lib" "${level}_TT.lib" "${level}_FF.lib" "$level.v"
  "${level}_SS.spef" "${level}_FF.spef" "${level}_func.sdc" "${level}_shift.sdc")

# A layout with spare cells hands over their inventory too (HANDOFF_SPARES=yes)
if [ "${HANDOFF_SPARES:-no}" = yes ]; then
  contents[${level}_spares.csv]="spare cell inventory: instance, type, place, group, tie nets"
  files+=("${level}_spares.csv")
fi

# Check that every view is there and names the level
echo "Checking the hand-off views of $level in $views"
problems=()
names_level() {
  [ ! -s "$views/$1" ] || grep -q "$2" "$views/$1" || problems+=("$1 $3")
}
for file in "${files[@]}"; do
  [ -s "$views/$file" ] || problems+=("$file is missing or empty")
done
names_level "$level.lef" "^MACRO $level\$" "has no macro $level"
for corner in SS TT FF; do
  names_level "${level}_$corner.lib" "^ *cell (\"\?$level\"\?)" "has no cell $level"
done
names_level "$level.v" "^module $level *(" "has no module $level"
if [ "${HANDOFF_SPARES:-no}" = yes ]; then
  names_level "${level}_spares.csv" "^# Spare cells of $level," "is not the spare inventory of $level"
fi
for corner in SS FF; do
  names_level "${level}_$corner.spef" "^\*DESIGN \"$level\"" "is not the extraction of $level"
done
for mode in func shift; do
  if grep -q '^[[:space:]]*source[[:space:]]' "$views/${level}_$mode.sdc" 2>/dev/null; then
    problems+=("${level}_$mode.sdc still sources a file")
  fi
done
if [ ${#problems[@]} -gt 0 ]; then
  printf '  %s\n' "${problems[@]}"
  fail "${#problems[@]} problems in the views of $level"
fi

# Name what the GDS holds beside the level's own cells
merged=$(awk '$1 == "gds" && $2 ~ /\/final\.gds$/ { print $2 }' "$layout/final_merge.txt")
empty=$(awk '$1 == "empty" { print $2 }' "$layout/final_merge.txt")

# Compare the two extractions
if cmp -s "$views/${level}_SS.spef" "$views/${level}_FF.spef"; then
  extraction="The two SPEF files are equal, because the kit has one set of extraction rules."
else
  extraction="The two SPEF files differ, although they were extracted with the same rules."
fi

# Write the manifest
{
  echo "$level hand-off views"
  echo
  echo "Written by make handoff (scripts/handoff_manifest.sh) from the layout in $layout."
  echo
  printf '%-20s %12s  %-64s  %s\n' file bytes sha256 contents
  for file in "${files[@]}"; do
    size=$(stat -c %s "$views/$file")
    sum=$(sha256sum "$views/$file" | cut -d' ' -f1)
    printf '%-20s %12s  %-64s  %s\n' "$file" "$size" "$sum" "${contents[$file]}"
  done
  echo
  echo "Notes"
  echo
  if [ -n "$merged" ]; then
    for partition in $merged; do
      echo "- The GDS holds the final layout of partition $(basename "$(dirname "$partition")"), merged in"
      echo "  from $(realpath -m --relative-base="$PWD" "$partition")."
    done
  fi
  if [ -n "$empty" ]; then
    echo "- The SRAMs ($(echo $empty | sed 's/ /, /g')) are the kit's fakeram abstracts. Their cells stay empty"
    echo "  in the GDS, since the kit ships no layout of them, and only their LEF and typical Liberty exist."
    echo "  Every figure that rests on their typical-only view, at any corner, is an estimate."
  fi
  echo "- The timing views are written from the routed layout with its trees and extracted parasitics,"
  echo "  one corner a session, without input drivers, with test_mode and scan_en free."
  echo "- ${level}_SS.spef is the extraction of the finish stage, with the kit's one set of extraction"
  echo "  rules, which the flow and sign-off take for both corners. ${level}_FF.spef is extracted again"
  echo "  from the final database with the same rules and the flow's RC settings."
  echo "  $extraction"
  if [ "${HANDOFF_SPARES:-no}" = yes ]; then
    echo "- ${level}_spares.csv lists every spare and tie cell of the final layout with its group and"
    echo "  the nets on its inputs, as scripts/check_spares.py reads them from the final DEF."
  fi
  echo "- The SDC files are the sign-off constraints of each mode with every sourced file in place. Each"
  echo "  port budget counts from the register nearest the mean clock arrival at SS and FF together."
  echo "  Sign-off times one corner a session and may take another register near the mean at each."
} > "$manifest"

echo "Wrote $manifest"
echo "HANDOFF VIEWS PASS ($level: ${#files[@]} views)"
