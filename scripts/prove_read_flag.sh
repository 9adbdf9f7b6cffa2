#!/usr/bin/env bash
# =============================================================================
# prove_read_flag.sh : tx_link equal to its retry-buffer read-flag mutant
# =============================================================================
# prove_read_flag.sh [WORK_DIR]
set -euo pipefail

root=$(realpath "$(dirname "$0")/..")
work=$(realpath -m "${1:-$root/build/formal/read_flag}")

rm -rf "$work"
mkdir -p "$work"
cp "$root/rtl/common/cube_pkg.sv" "$root/rtl/common/clock_gate.sv" \
   "$root/tests/icg_model.sv" "$root/tests/read_flag_miter.sv" \
   "$root/tests/read_flag.ys" "$work/"

# The partition's own assertions constrain its neighbours, which are free
# here, so both copies go without them.
perl -0777 -pe 's/\n\s*\w+ : assert property \(.*?\);\n/\n/gs' \
  "$root/rtl/link/tx_link.sv" > "$work/tx_link.sv"

# Mutant 17 of the partition's draw: the read flag ignores rb_we
sed -e 's/^module tx_link$/module tx_link_mutant/' \
    -e 's/assign read_this_cycle    = rb_ce && !rb_we;/assign read_this_cycle    = rb_ce;/' \
    "$work/tx_link.sv" > "$work/tx_link_mutant.sv"
if cmp -s "$work/tx_link.sv" "$work/tx_link_mutant.sv" ||
   [ "$(diff "$work/tx_link.sv" "$work/tx_link_mutant.sv" | grep -c '^>')" != 2 ]; then
  echo "prove_read_flag: the mutant was not made" >&2
  exit 1
fi

cd "$work"
yosys -q -l read_flag_yosys.log read_flag.ys

# Each claim of the miter is a bad-state output. Their OR must never rise.
yosys-abc -c "read_aiger read_flag.aig; print_stats; strash; &get; &scl; &lcorr; &scorr; &put;
              print_stats; orpos; pdr -v -T 1200" | tee read_flag_abc.log
grep -q "^Property proved" read_flag_abc.log
