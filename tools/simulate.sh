#!/bin/bash
# Four-state simulation hook
# Usage: tools/simulate.sh FILE_LIST TOP CACHE_FOLDER [-GNAME=VALUE ...] [+PLUSARG ...]
set -u
if [ $# -lt 3 ]; then
  echo "usage: $0 FILE_LIST TOP CACHE_FOLDER [-GNAME=VALUE ...] [+PLUSARG ...]"
  exit 2
fi
list=$1
top=$2
cache=$3
shift 3

# Compile and run at once, one thread, so that runs repeat exactly
exec poppy sim -f "$list" --top "$top" --threads 1 --cache "$cache" "$@"
