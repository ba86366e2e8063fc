#!/usr/bin/env bash
# Continuous integration steps
set -uo pipefail

threads="${THREADS:-8}"
passed=0
failed=0
failures=()

step() {
  local name="$1"
  shift
  local start=$SECONDS
  echo "== ${name}: $*"
  if "$@"; then
    passed=$((passed + 1))
    echo "== ${name}: pass ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("${name}")
    echo "== ${name}: FAIL ($((SECONDS - start)) s)"
  fi
}

# Check the locked limits, design files, testbench, mutants and coverage
step bench signoff run signoff/sortie_sb.toml -j "${threads}" --out build/ci/bench --only lock,design,bench,mutants,coverage
step bank-design signoff run signoff/sb_bank.toml -j "${threads}" --out build/ci/bank-design --only lock,design

# Simulate the reset in four states, and show the check failing once
step reset-check make check-reset
step reset-check-fails make check-reset-bad

# Place the bank partition, hold it to the floorplan and scan targets, and
# show the floorplan check failing once
step bank-place make place-sb_bank THREADS="${threads}"
step floorplan-check make check-floorplan-sb_bank THREADS="${threads}"
step floorplan-check-fails make check-floorplan-bad

# Shift through every chain of the placed bank, and show the checks failing once
step bank-scan-shift make check-scan-shift-sb_bank
step scan-shift-fails make check-scan-shift-bad
step latency-fails make check-latency-bad
step layout-figures-fails make check-layout-figures-bad
step bump-points-fails make check-bump-points-bad

# Check constraints before routing at both levels
step bank-early signoff run signoff/sb_bank.toml -j "${threads}" --out build/ci/bank-early --early build/sb_bank/place.odb
step bank-views make views-sb_bank SB_BANK_VIEWS_FROM=clock THREADS="${threads}"
step top-synth make synth-sortie_sb THREADS="${threads}"
step top-early signoff run signoff/sortie_sb.toml -j "${threads}" --out build/ci/top-early --early build/sortie_sb/synth.v

echo
for name in "${failures[@]}"; do
  echo "failed: ${name}"
done
echo "${passed} passed, ${failed} failed"
test "${failed}" -eq 0
