#!/bin/bash
# Installed tool check
# Lists every tool that the build and its checks call, and fails if one is missing.
missing=0
for tool in signoff gatesyn laypnr poppy eqcheck verilator openroad yosys klayout make python3 patch; do
  if command -v "$tool" > /dev/null; then
    echo "found $tool"
  else
    echo "missing $tool"
    missing=1
  fi
done
if [ "$missing" -ne 0 ]; then
  echo "a required tool is missing"
  exit 1
fi
