#!/usr/bin/env bash
# =============================================================================
# prove_read_pointer.sh : tx_link equal to its read-pointer mutant
# =============================================================================
# prove_read_pointer.sh [WORK_DIR]
set -euo pipefail

root=$(realpath "$(dirname "$0")/..")
work=$(realpath -m "${1:-$root/build/formal/read_pointer}")

rm -rf "$work"
mkdir -p "$work"
cp "$root/rtl/common/cube_pkg.sv" "$root/rtl/common/clock_gate.sv" \
   "$root/tests/icg_model.sv" "$root/tests/read_pointer_miter.sv" \
   "$root/tests/read_pointer.ys" "$work/"

# The partition's own assertions constrain its neighbours, which are free
# here, so both copies go without them.
perl -0777 -pe 's/\n\s*\w+ : assert property \(.*?\);\n/\n/gs' \
  "$root/rtl/link/tx_link.sv" > "$work/tx_link.sv"

# The top's read-pointer mutant (106 in the release draw): a link start
# leaves the read pointer alone
perl -0777 -pe 's/^module tx_link$/module tx_link_mutant/m;
                s/(if \()reset \|\| link_start(\) begin\n\s*read_pointer <= 8.d0;)/$1reset$2/' \
  "$work/tx_link.sv" > "$work/tx_link_mutant.sv"
if [ "$(diff "$work/tx_link.sv" "$work/tx_link_mutant.sv" | grep -c '^>')" != 2 ]; then
  echo "prove_read_pointer: the mutant was not made" >&2
  exit 1
fi

cd "$work"
yosys -q -l read_pointer_yosys.log read_pointer.ys

# Each claim of the miter is a bad-state output. Their OR must never rise.
yosys-abc -c "read_aiger read_pointer.aig; print_stats; strash; &get; &scl; &lcorr; &scorr; &put;
              print_stats; orpos; pdr -v -T 1200" | tee read_pointer_abc.log
grep -q "^Property proved" read_pointer_abc.log
