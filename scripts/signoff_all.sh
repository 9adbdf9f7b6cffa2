#!/usr/bin/env bash
# =============================================================================
# signoff_all.sh : both levels' sign-off and the own checks, one verdict
# =============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

cores=${SIGNOFF_CORES:-8}
record=${SIGNOFF_RECORD:-}
log_dir=build/signoff_logs
mkdir -p "$log_dir"

# Sign-off of each level
verdicts=()
for level in cube_link cube_router; do
  echo "=== signoff $level"
  signoff run "signoff/$level.toml" -j "$cores" $record > "$log_dir/$level.log" 2>&1
  verdict=$(grep -E '^SIGNOFF (PASS|OPEN|FAIL|PARTIAL)' "$log_dir/$level.log" | tail -1)
  if [[ -z $verdict ]]; then
    verdict="SIGNOFF FAIL $level (no verdict line: $(tail -1 "$log_dir/$level.log"))"
  fi
  tail -4 "$log_dir/$level.log"
  verdicts+=("$verdict")
done

# Own checks, each run even after a failure. The flat timing sessions are
# long, so their three targets run beside the short checks.
short_checks=(floorplan-check floorplan-check-bad floorplan-check-top check-reset check-scan
              check-census check-census-bad check-lanes check-lanes-bad check-lanes-top-bad
              check-flat-bad check-clocks-bad check-shift-cuts check-shift-cuts-bad
              report-scan-links report-scan-links-bad)
long_checks=(lane-report check-flat check-clocks)
checks=("${short_checks[@]}" "${long_checks[@]}")

run_check() {
  if make --no-print-directory "$1" > "$log_dir/$1.log" 2>&1; then
    echo pass > "$log_dir/$1.status"
  else
    echo fail > "$log_dir/$1.status"
  fi
}

rm -f "$log_dir"/*.status
for check in "${long_checks[@]}"; do
  run_check "$check" &
done
for check in "${short_checks[@]}"; do
  run_check "$check"
done
wait

failed=()
for check in "${checks[@]}"; do
  status=$(cat "$log_dir/$check.status" 2>/dev/null || echo "no status")
  echo "=== make $check: $status"
  [[ $status == pass ]] || failed+=("$check")
done

# Verdict
status=0
summary=""
for verdict in "${verdicts[@]}"; do
  summary+="${verdict%% (*}; "
  [[ $verdict == "SIGNOFF PASS"* ]] || status=1
done
(( ${#failed[@]} == 0 )) || status=1
passed=$(( ${#checks[@]} - ${#failed[@]} ))
missed=""
(( ${#failed[@]} == 0 )) || missed=" (failed: ${failed[*]})"
echo "make signoff: ${summary}own checks ${passed} of ${#checks[@]} passed${missed}"
exit $status
