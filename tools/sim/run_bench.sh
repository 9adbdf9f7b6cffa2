#!/bin/sh
# =============================================================================
# run_bench.sh : one four-state testbench run in the simulator
# =============================================================================

# Usage: run_bench.sh FILE_LIST TOP LOG [PLUSARG...]
set -u

if [ $# -lt 3 ]; then
  echo "run_bench.sh: usage FILE_LIST TOP LOG [PLUSARG...]" >&2
  exit 2
fi

file_list=$1
top=$2
log=$3
shift 3

# Timing checks are turned off, because the netlists run without delays and
# the checks have nothing real to report there.
${SIM_EXE:-poppy} sim -f "$file_list" --top "$top" \
  --threads 2 --build-threads 2 \
  +notimingchecks \
  "$@" > "$log" 2>&1
