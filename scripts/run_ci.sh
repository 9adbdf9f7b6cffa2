#!/usr/bin/env bash
# =============================================================================
# run_ci.sh : the landing checks, with a pass and fail count
# =============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

THREADS=${THREADS:-8}
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "=== $name"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "=== $name: pass ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "=== $name: FAIL ($((SECONDS - start)) s)"
  fi
}

step link-regs-unit make --no-print-directory test-link-regs

# Sign-off verdicts below PASS that still exit 0 are fine here, since --only
# leaves checks out; a failing check gives SIGNOFF FAIL and exit 1.
step function signoff run signoff/cube_router.toml --only lock,design,bench,coverage,mutants --out build/ci/function
step partition-placement make --no-print-directory THREADS="$THREADS" place-link synth-top
step partition-equivalence make --no-print-directory THREADS="$THREADS" equiv-link
step early-cube_link signoff run signoff/cube_link.toml --early build/flow/cube_link/placed.def --out build/ci/early_cube_link
step early-cube_router signoff run signoff/cube_router.toml --early build/flow/cube_router/synth.v --out build/ci/early_cube_router
step floorplan-check make --no-print-directory floorplan-check
step floorplan-check-fails-on-bad-input make --no-print-directory floorplan-check-bad
step view-checks-fail-on-bad-input make --no-print-directory views-bad
step scan-link-report-fails-on-bad-input make --no-print-directory report-scan-links-bad

echo "ci: ${passed} passed, ${failed} failed"
for name in "${failures[@]}"; do
  echo "failed: $name"
done
[ "$failed" -eq 0 ]
