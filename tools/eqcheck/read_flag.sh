#!/usr/bin/env bash
# =============================================================================
# read_flag.sh : sequential check of tx_link against its read-flag mutant
# =============================================================================
# read_flag.sh WORK_DIR "LIBS"
set -euo pipefail

root=$(realpath "$(dirname "$0")/../..")
work=$(realpath -m "$1")
libs=$2

rm -rf "$work"
mkdir -p "$work/in"
cd "$work"

lib_flags=()
for lib in $libs; do
  lib_flags+=(--lib "$lib")
done

sed 's/assign read_this_cycle    = rb_ce && !rb_we;/assign read_this_cycle    = rb_ce;/' \
  "$root/rtl/link/tx_link.sv" > in/tx_link_mutant.sv

# The RTL is the reference and the mutant a synthesized netlist, as the
# check takes no word-level candidate.
gatesyn ref --top tx_link "${lib_flags[@]}" -o in/ref.v \
  "$root/rtl/common/cube_pkg.sv" "$root/rtl/common/clock_gate.sv" "$root/rtl/link/tx_link.sv"
gatesyn --top tx_link "${lib_flags[@]}" --threads 3 --same-polarity -o in/mutant.v \
  "$root/rtl/common/cube_pkg.sv" "$root/rtl/common/clock_gate.sv" in/tx_link_mutant.sv

# Registers are compared freely from the reset, because the mutant's
# read_inflight and hold_valid differ from the RTL's while no replay is
# active.
quoted_libs=$(printf "'%s', " $libs)
cat > job.yaml <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/mutant.v', 'in/ref.v.boxes']
verilog_design1_top: 'tx_link'
verilog_design2_top: 'tx_link'
liberty_files: [${quoted_libs%, }]
coarse_cells: true
mode: reset
unset_registers: chosen_after_reset
clock: ['clk']
reset: {reset: 1}
reset_cycles: 2
constants: {scan_en: 0}
budget_wall_s: 300
threads: 2
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB

eqcheck --config job.yaml
