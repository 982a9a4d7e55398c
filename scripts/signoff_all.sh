#!/bin/bash
# Sign-off of every level of one release
# Usage: scripts/signoff_all.sh RELEASE, where RELEASE is 1.2 or 1.3. Release 1.2 builds releases
# 1.0 to 1.2 and signs off release 1.2's layouts; release 1.3 also makes release 1.3's metal-only
# change and signs off its layouts. Results go to build/signoff_all (1.2) or build/signoff_all_1_3.

set -u
cd "$(dirname "$0")/.."

release_name=${1:-}
case "$release_name" in
  1.2) out=build/signoff_all ;;
  1.3) out=build/signoff_all_1_3 ;;
  *) echo "signoff_all.sh: give the release to sign off, 1.2 or 1.3 (got '$release_name')" >&2; exit 2 ;;
esac
mkdir -p "$out"
summary=$out/summary.txt
commit=$(git rev-parse --short HEAD)
changed=$(git status --porcelain --untracked-files=no | wc -l)
{
  echo "Sign-off of release $release_name at commit $commit, $changed tracked files changed, started $(date -u '+%F %T') UTC"
  printf "%-22s %-6s %8s  %s\n" Step Result Seconds Outcome
} > "$summary"

# Run one step into its log and note its result
# A sign-off step passes only on the verdict SIGNOFF PASS, and any other step on exit status 0.
step() {
  local name=$1
  local log=$out/$name.log
  shift
  local start=$(date +%s)
  echo "Started $name, log $log"
  "$@" > "$log" 2>&1
  local status=$?
  local seconds=$(( $(date +%s) - start ))
  local outcome=$(grep -v "^\s*$" "$log" | tail -n 1 | cut -c 1-100)
  local result=FAIL
  if [[ $name == signoff@* ]]; then
    outcome=$(grep -E "^SIGNOFF (PASS|OPEN|PARTIAL|FAIL|ERROR)" "$log" | tail -n 1)
    [[ $outcome == "SIGNOFF PASS "* ]] && result=PASS
  elif [ $status -eq 0 ]; then
    result=PASS
  fi
  printf "%-22s %-6s %8d  %s\n" "$name" "$result" "$seconds" "$outcome" | tee -a "$summary"
  [ $result = PASS ]
}

# Build release 1.0 to GDS, apply the release 1.1 ECO to its top, add release 1.2's spares and,
# for release 1.3, make its metal-only change on the top
# The top's layout reads the partition's final views, so the partition goes first. The ECO starts
# from the released top, and leaves the partition as it is. Release 1.2's spare stage starts from
# release 1.0's partition and release 1.1's top, the partition first, since the top reads its
# views. Each change's frozen exceptions must be those that its configuration lists.
start=$(date +%s)
step layout@drb_subch make --no-print-directory finish LEVEL=drb_subch
step layout@drb_top make --no-print-directory finish LEVEL=drb_top
step eco@drb_top make --no-print-directory release-1.1
step eco-except python3 scripts/eco_frozen_except.py build/eco/drb_top/eco_changes.txt signoff/drb_top_eco.toml --check
step spare@both make --no-print-directory release-1.2
step spare-except@drb_subch python3 scripts/spare_frozen_except.py build/spare/drb_subch/spare_changes.txt \
  signoff/drb_subch_spare.toml spare_ --check
step spare-except@drb_top python3 scripts/spare_frozen_except.py build/spare/drb_top/spare_changes.txt \
  signoff/drb_top_spare.toml spare_ --check
if [ "$release_name" = 1.3 ]; then
  step metal@drb_top make --no-print-directory release-1.3
  step metal-except python3 scripts/metal_frozen_except.py build/metal/drb_top/metal_used.txt \
    build/metal/drb_top/metal_scan.rpt build/metal/drb_top/metal_patch.tcl signoff/drb_top_metal.toml --check
fi

# Run sign-off of the release at both levels beside the project's own checks
# The partition is release 1.2's in both releases and keeps its configuration. The top's run needs
# the partition's whole run to have passed on the same layout, so the two go one after the other.
# The own checks, the netlist simulation, the spare check, the checks' planted faults and the
# hand-off views run meanwhile, on the release's layouts: release 1.2's in build/spare, side by
# side, with release 1.1's patched RTL and testbench; release 1.3's in build/metal, with the
# partition linked beside the top, and with release 1.3's patched RTL and testbench.
# SIGNOFF_RECORD=1 also writes each level's main figures into runs/signoff.csv, for a run
# after a change that moves them.
# SIGNOFF_RELEASE=1 makes both runs release runs, which add the release bars to every check.
record=$([ "${SIGNOFF_RECORD:-0}" = 1 ] && echo --record)
release=$([ "${SIGNOFF_RELEASE:-0}" = 1 ] && echo --release)
if [ "$release_name" = 1.3 ]; then
  top_config=signoff/drb_top_metal.toml
  spare_check=check-spares-metal
  root=build/metal
  layout=(FLOW_ROOT=build/metal FLOORPLAN_ROOT=build/flow VERIFY_ROOT=build/metal/verify RTL_FOLDER=build/metal/source/rtl
    DESIGN_FILE=designs/drb_top_metal.json NETLIST_ROOT=build/metal/netlist_sim)
else
  top_config=signoff/drb_top_spare.toml
  spare_check=check-spares
  root=build/spare
  layout=(FLOW_ROOT=build/spare FLOORPLAN_ROOT=build/flow VERIFY_ROOT=build/spare/verify RTL_FOLDER=build/eco/source/rtl
    DESIGN_FILE=designs/drb_top_eco.json NETLIST_ROOT=build/spare/netlist_sim)
fi
(
  step signoff@drb_subch signoff run signoff/drb_subch_spare.toml $record $release
  step signoff@drb_top signoff run $top_config $record $release
) &
(
  step verify make --no-print-directory verify SUBCH_STAGE=final TOP_STAGE=final "${layout[@]}"
  step gray-bus-doc python3 scripts/gray_bus_doc.py $root/verify/gray_bus/drb_top/gray_bus_table.txt \
    "$out/gray_bus_table.rst" --commit "$commit" --run "${SIGNOFF_RUN:-not numbered}"
  step check-spares make --no-print-directory $spare_check
  step netlist-sim make --no-print-directory netlist-sim "${layout[@]}"
  step verify-cases make --no-print-directory verify-cases SUBCH_STAGE=final TOP_STAGE=final "${layout[@]}"
  step check-spares-case make --no-print-directory check-spares-case
  step netlist-sim-case make --no-print-directory netlist-sim-case "${layout[@]}"
  step handoff make --no-print-directory handoff HANDOFF_FLOW=no HANDOFF_SPARES=yes HANDOFF_ROOT=$root/handoff \
    "${layout[@]}"
) &
wait

# Report
echo "Finished after $(( $(date +%s) - start )) s, $(date -u '+%F %T') UTC" >> "$summary"
echo
cat "$summary"
if grep -qE "^\S+ +FAIL " "$summary"; then
  echo "signoff: failed: $(grep -E "^\S+ +FAIL " "$summary" | awk '{ print $1 }' | tr '\n' ' ')"
  exit 1
fi
echo "signoff: every level and check of release $release_name passed"
