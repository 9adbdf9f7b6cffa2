#!/usr/bin/env bash
# =============================================================================
# prove_output_queue.sh : response_path equal to its output-queue mutant
# =============================================================================
# prove_output_queue.sh [WORK_DIR]
set -euo pipefail

root=$(realpath "$(dirname "$0")/..")
work=$(realpath -m "${1:-$root/build/formal/output_queue}")

rm -rf "$work"
mkdir -p "$work"
cp "$root/rtl/common/cube_pkg.sv" "$root/rtl/top/round_robin_arbiter.sv" \
   "$root/rtl/top/flit_queue.sv" "$root/tests/output_queue_miter.sv" \
   "$root/tests/output_queue.ys" "$work/"

# The queue check of response_path is left out of both copies, because the
# miter's room claim covers it.
perl -0777 -pe 's/\n  always_ff \@\(posedge clk\) begin\n    if \(!reset\) begin\n      assert \(!deliver \|\| queue_ready\);\n    end\n  end\n//' \
  "$root/rtl/top/response_path.sv" > "$work/response_path.sv"

# The top's output-queue mutant (7 in the release draw): the queue pushes
# without its ready
perl -0777 -pe 's/^module flit_queue /module flit_queue_mutant /m;
                s/assign push       = push_valid && push_ready;/assign push       = push_valid;/' \
  "$work/flit_queue.sv" > "$work/flit_queue_mutant.sv"
perl -0777 -pe 's/^module response_path$/module response_path_mutant/m; s/  flit_queue #\(/  flit_queue_mutant #(/' \
  "$work/response_path.sv" > "$work/response_path_mutant.sv"
if [ "$(diff "$work/flit_queue.sv" "$work/flit_queue_mutant.sv" | grep -c '^>')" != 2 ] ||
   [ "$(diff "$work/response_path.sv" "$work/response_path_mutant.sv" | grep -c '^>')" != 2 ] ||
   cmp -s "$root/rtl/top/response_path.sv" "$work/response_path.sv"; then
  echo "prove_output_queue: the mutant was not made" >&2
  exit 1
fi

cd "$work"
yosys -q -l output_queue_yosys.log output_queue.ys

# Each claim of the miter is a bad-state output. Their OR must never rise.
yosys-abc -c "read_aiger output_queue.aig; print_stats; strash; &get; &scl; &lcorr; &scorr; &put;
              print_stats; orpos; pdr -v -T 1200" | tee output_queue_abc.log
grep -q "^Property proved" output_queue_abc.log
