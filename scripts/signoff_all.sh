#!/bin/bash
# Sign-off of every level of the release
# Usage: scripts/signoff_all.sh. Builds both levels to GDS, adds the spare cells and signs off the
# release's layouts beside the project's own checks. Results go to build/signoff_all.

set -u
cd "$(dirname "$0")/.."

out=build/signoff_all
mkdir -p "$out"
summary=$out/summary.txt
commit=$(git rev-parse --short HEAD)
changed=$(git status --porcelain --untracked-files=no | wc -l)
{
  echo "Sign-off of release 2.0 at commit $commit, $changed tracked files changed, started $(date -u '+%F %T') UTC"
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

# Build both levels to GDS and add the spare cells
# The top's layout reads the partition's final views, so the partition goes first, and the spare
# stage takes the partition first too, since the top reads its views. The frozen exceptions must
# be those that each level's configuration lists.
start=$(date +%s)
step layout@drb_subch make --no-print-directory finish LEVEL=drb_subch
step layout@drb_top make --no-print-directory finish LEVEL=drb_top
step spare@both make --no-print-directory release
step spare-except@drb_subch python3 scripts/spare_frozen_except.py build/spare/drb_subch/spare_changes.txt \
  signoff/drb_subch_spare.toml spare_ --check
step spare-except@drb_top python3 scripts/spare_frozen_except.py build/spare/drb_top/spare_changes.txt \
  signoff/drb_top_spare.toml spare_ --check

# Run sign-off of the release at both levels beside the project's own checks
# The top's run needs the partition's whole run to have passed on the same layout, so the two go
# one after the other. The own checks, the netlist simulation, the spare check, the checks'
# planted faults and the hand-off views run meanwhile on the release's layouts in build/spare.
# SIGNOFF_RECORD=1 also writes each level's main figures into runs/signoff.csv, for a run
# after a change that moves them.
# SIGNOFF_RELEASE=1 makes both runs release runs, which add the release bars to every check.
record=$([ "${SIGNOFF_RECORD:-0}" = 1 ] && echo --record)
release=$([ "${SIGNOFF_RELEASE:-0}" = 1 ] && echo --release)
layout=(FLOW_ROOT=build/spare FLOORPLAN_ROOT=build/flow VERIFY_ROOT=build/spare/verify RTL_FOLDER=rtl
  DESIGN_FILE=designs/drb_top.json NETLIST_ROOT=build/spare/netlist_sim)
(
  step signoff@drb_subch signoff run signoff/drb_subch_spare.toml $record $release
  step signoff@drb_top signoff run signoff/drb_top_spare.toml $record $release
) &
(
  step verify make --no-print-directory verify SUBCH_STAGE=final TOP_STAGE=final "${layout[@]}"
  step gray-bus-doc python3 scripts/gray_bus_doc.py build/spare/verify/gray_bus/drb_top/gray_bus_table.txt \
    "$out/gray_bus_table.rst" --commit "$commit" --run "${SIGNOFF_RUN:-not numbered}"
  step check-spares make --no-print-directory check-spares
  step netlist-sim make --no-print-directory netlist-sim "${layout[@]}"
  step verify-cases make --no-print-directory verify-cases SUBCH_STAGE=final TOP_STAGE=final "${layout[@]}"
  step check-spares-case make --no-print-directory check-spares-case
  step netlist-sim-case make --no-print-directory netlist-sim-case "${layout[@]}"
  step handoff make --no-print-directory handoff HANDOFF_FLOW=no HANDOFF_SPARES=yes HANDOFF_ROOT=build/spare/handoff \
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
echo "signoff: every level and check of release 2.0 passed"
