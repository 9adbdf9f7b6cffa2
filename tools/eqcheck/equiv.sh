#!/usr/bin/env bash
# =============================================================================
# equiv.sh : prove a synthesized or placed netlist equal to the RTL
# =============================================================================
# equiv.sh WORK_DIR TOP NETLIST STAGES "CLOCKS" "RESET=LEVEL" "LIBS" "BLACKBOXES" RTL...
set -euo pipefail

here=$(dirname "$(realpath "$0")")
work=$(realpath -m "$1")
top=$2
netlist=$3
stages=$4
clocks=$5
reset=$6
libs=$7
boxes=$8
shift 8
threads=${EQUIV_THREADS:-6}

# eqcheck refuses paths through links and inputs in its own folder.
rm -rf "$work"
mkdir -p "$work/in"
cd "$work"

box_flags=()
for box in $boxes; do
  box_flags+=(--blackbox "$box")
done
lib_flags=()
for lib in $libs; do
  lib_flags+=(--lib "$lib")
done

# Scan outputs are taken off both sides, as the stitched chains drive them.
gatesyn ref --top "$top" --threads "$threads" "${lib_flags[@]}" "${box_flags[@]}" --remove-port scan_out \
  -o in/ref.v "$@"
# The port list may put scan_out on a line of its own, so the header is
# edited as a whole.
perl -0777 -pe 's/^(\s*)output(.*?) scan_out;/$1wire$2 scan_out;/m;
                s/(module\s+\w+\s*\([^;]*?),\s*scan_out\b/$1/s' "$netlist" > in/net.v
cp -r "$stages" in/stages

quoted_libs=$(printf "'%s', " $libs)
quoted_clocks=$(printf "'%s', " $clocks)
sed -e "s|@TOP@|$top|g" \
    -e "s|@LIBS@|${quoted_libs%, }|" \
    -e "s|@CLOCKS@|${quoted_clocks%, }|" \
    -e "s|@RESET@|${reset/=/: }|" \
    -e "s|@THREADS@|$threads|" \
    "$here/job.yaml.in" > job.yaml

eqcheck --config job.yaml
