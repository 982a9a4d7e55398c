#!/usr/bin/env bash
# Murphi model runs
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
build=$root/build/model
threads=4
limit=300
save_traces=0
if [ "${1:-}" = "--save-traces" ]; then
  save_traces=1
fi

mkdir -p "$build"
if ! command -v rumur >/dev/null; then
  echo "model: rumur is not installed (Debian package rumur)"
  exit 1
fi

# Generate, compile and run one verifier; the log is $build/NAME.log
run() {
  local name=$1 model=$2 run_threads=$3
  shift 3
  elapsed=0

  # Remove the last run's files, so that a failed step never runs a stale verifier
  rm -f "$build/$name.m" "$build/$name.c" "$build/$name" "$build/$name.log"
  cc -E -P -x c "$@" "$root/model/$model" -o "$build/$name.m" || return 2
  rumur --quiet --threads "$run_threads" --deadlock-detection off \
    --output "$build/$name.c" "$build/$name.m" || return 2
  cc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread || return 2
  local start=$SECONDS status=0
  timeout "$limit" "$build/$name" > "$build/$name.log" 2>&1 || status=$?
  elapsed=$((SECONDS - start))
  return $status
}

# Check a model that must pass
failures=0
check() {
  local name=$1
  echo "model: checking $name"
  local status=0
  run "$@" || status=$?
  local summary
  summary=$(grep -E '^[[:space:]]+[0-9]+ states, [0-9]+ rules fired' "$build/$name.log" | tr -s ' \t' ' ' || true)
  if [ $status -eq 0 ] && grep -q 'No error found' "$build/$name.log"; then
    echo "model: $name passed,$summary (${elapsed} s wall)"
  elif [ $status -eq 124 ]; then
    echo "model: $name FAILED, no result within $limit s"
    failures=$((failures + 1))
  else
    echo "model: $name FAILED with exit $status, see $build/$name.log"
    grep -E 'failed|violated|not hit|error' "$build/$name.log" | head -5 || true
    failures=$((failures + 1))
  fi
}

# Run a model that must fail with the given message
expect() {
  local name=$1 message=$2
  shift 2
  echo "model: expecting \"$message\" from $name"
  local status=0
  run "$name" "$@" || status=$?
  if [ $status -eq 1 ] && grep -qF "$message" "$build/$name.log"; then
    echo "model: $name failed as expected (${elapsed} s wall)"
  else
    echo "model: $name NOT CAUGHT (exit $status), see $build/$name.log"
    failures=$((failures + 1))
  fi
}

# Keep a counterexample as a test case
keep_trace() {
  local name=$1 case_name=$2
  if [ $save_traces -eq 1 ]; then
    {
      echo "Counterexample trace written by model/run_models.sh --save-traces from the $name run."
      echo
      sed -n '/following is the error trace/,/End of the error trace/p' "$build/$name.log" \
        | sed "s#$build/##"
    } > "$root/tests/cases/model_$case_name.txt"
    echo "model: wrote tests/cases/model_$case_name.txt"
  fi
}

# Protocol and pipeline with the two-bit slot state
check protocol slot_protocol.m $threads
check protocol_three_reads slot_protocol.m $threads -DQUEUE_READ_COUNT=3 -DSAFETY_ONLY
check pipeline slot_pipeline.m $threads
check pipeline_accept_clears slot_pipeline.m $threads -DACCEPT_CLEARS -DSAFETY_ONLY

# Readings that the models reject
expect protocol_stale_ready "queue not aligned after the flush" slot_protocol.m 1 -DSTALE_READY -DSINGLE_READ_RESET -DSAFETY_ONLY
keep_trace protocol_stale_ready flush_ready_race
expect pipeline_retry_at_decision "valid release without the line of the last issue" slot_pipeline.m 1 -DMUTANT_RETRY_AT_DECISION -DSAFETY_ONLY
keep_trace pipeline_retry_at_decision retry_at_decision
expect pipeline_training_queue "training read queue overflow" slot_pipeline.m 1 -DTRAINING_DEPTH=1 -DSAFETY_ONLY
expect pipeline_lines_back_to_back "held store overtaken by the next line" slot_pipeline.m 1 -DLINE_GAP=0 -DSAFETY_ONLY
expect pipeline_clear_issues_back_to_back "delayed accept clear meets an issue" slot_pipeline.m 1 -DACCEPT_CLEARS -DISSUE_GAP=0 -DSAFETY_ONLY
expect pipeline_accepts_back_to_back "store waited two cycles for the line SRAM port" slot_pipeline.m 1 -DACCEPT_GAP=0 -DSAFETY_ONLY

# Mutants that the checks must catch
expect protocol_free_ignores_pending "slot freed while its line can still arrive" slot_protocol.m 1 -DMUTANT_FREE_IGNORES_PENDING
expect protocol_no_marker "line tagged out of issue order" slot_protocol.m 1 -DMUTANT_NO_MARKER
expect protocol_lost_ignored "liveness property \"traffic drains to an idle ring\" violated" slot_protocol.m $threads -DMUTANT_LOST_IGNORED -DSLOT_COUNT=1 -DNO_STATE_CHECK
expect protocol_retry_keeps_stored "invariant \"state matches the outstanding reads\" failed" slot_protocol.m 1 -DMUTANT_RETRY_KEEPS_STORED
expect protocol_third_issue "line for a slot that expects none" slot_protocol.m 1 -DMUTANT_THIRD_ISSUE -DQUEUE_READ_COUNT=3 -DNO_STATE_CHECK
expect protocol_valid_from_wait1 "valid release of a slot with no line" slot_protocol.m 1 -DMUTANT_VALID_FROM_WAIT1
expect protocol_first_line_wins "valid release with the wrong line" slot_protocol.m 1 -DMUTANT_FIRST_LINE_WINS
expect pipeline_store_first "release read missed its cycle" slot_pipeline.m 1 -DMUTANT_STORE_FIRST -DSAFETY_ONLY
expect pipeline_no_hold "release read of a slot with no line" slot_pipeline.m 1 -DMUTANT_NO_HOLD -DSAFETY_ONLY
expect pipeline_short_line_hold "held store after the partition's line register moved on" slot_pipeline.m 1 -DMUTANT_SHORT_LINE_HOLD -DSAFETY_ONLY
expect pipeline_stored_despite_issue "invariant \"state matches the outstanding reads\" failed" slot_pipeline.m 1 -DMUTANT_STORED_DESPITE_ISSUE -DSAFETY_ONLY
expect pipeline_lost_ignored "liveness property \"traffic drains to an idle ring\" violated" slot_pipeline.m $threads -DMUTANT_LOST_IGNORED -DSLOT_COUNT=2 -DNO_STATE_CHECK
expect pipeline_free_ignores_pending "slot freed while its line can still arrive" slot_pipeline.m 1 -DMUTANT_FREE_IGNORES_PENDING -DSAFETY_ONLY
expect pipeline_third_issue "slot freed while its line can still arrive" slot_pipeline.m 1 -DMUTANT_THIRD_ISSUE -DNO_STATE_CHECK -DSAFETY_ONLY
keep_trace pipeline_third_issue third_issue
expect pipeline_valid_from_wait1 "release read of a slot with no line" slot_pipeline.m 1 -DMUTANT_VALID_FROM_WAIT1 -DSAFETY_ONLY
expect pipeline_free_keeps_state "accept of a slot that was not emptied" slot_pipeline.m 1 -DMUTANT_FREE_KEEPS_STATE -DNO_STATE_CHECK -DSAFETY_ONLY
expect pipeline_accept_keeps_state "release read of a slot with no line" slot_pipeline.m $threads -DACCEPT_CLEARS -DMUTANT_ACCEPT_KEEPS_STATE -DSAFETY_ONLY

if [ $failures -ne 0 ]; then
  echo "model: $failures run(s) failed"
  exit 1
fi
echo "model: all runs gave the expected result"
