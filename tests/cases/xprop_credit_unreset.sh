#!/bin/bash
# Credit counter without reset case

set -u
cd "$(dirname "$0")/../.."
bad_rtl=$1

# Copy the RTL and drop the credit counter's reset value
rm -rf "$bad_rtl"
mkdir -p "$bad_rtl"
cp rtl/*.sv "$bad_rtl/"
grep -v "^      credit_q <= {4{SLOTS}};$" rtl/drb_sched_if.sv > "$bad_rtl/drb_sched_if.sv"
removed=$(( $(wc -l < rtl/drb_sched_if.sv) - $(wc -l < "$bad_rtl/drb_sched_if.sv") ))
if [ $removed -ne 1 ]; then
  echo "removed $removed lines from drb_sched_if.sv, one expected"
  exit 1
fi
echo "Wrote $bad_rtl with the credit counter of drb_sched_if left without reset"
