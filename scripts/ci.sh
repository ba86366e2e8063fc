#!/usr/bin/env bash
# Continuous integration steps
set -uo pipefail

# Share out the threads
# The bench lane takes what the bank lane and the single-threaded checks
# leave of CI_JOBS. Each step's count is fixed by CI_JOBS alone, so that a
# run repeats exactly; the bank's placement hashes its count.
jobs="${CI_JOBS:-12}"
bank_threads=$((jobs / 4 > 1 ? jobs / 4 : 1))
check_threads=1
bench_threads=$((jobs - bank_threads - check_threads > 1 ? jobs - bank_threads - check_threads : 1))
logs=build/ci
results="${logs}/results.txt"

mkdir -p "${logs}"
rm -f "${results}"

step() {
  local name="$1"
  shift
  local start=$SECONDS
  local verdict=pass
  echo "== ${name}: $*, log in ${logs}/${name}.log"
  echo "$*" > "${logs}/${name}.log"
  if ! "$@" >> "${logs}/${name}.log" 2>&1; then
    verdict=FAIL
  fi
  echo "${name} ${verdict} $((SECONDS - start))" >> "${results}"
  echo "== ${name}: ${verdict} ($((SECONDS - start)) s)"
}

# Check the locked limits, design files, testbench, mutants and coverage
# The watermark ECO's bench then runs on its patched copy of the sources,
# which adds about 3.5 minutes (208 s on 4 threads) to this lane.
bench_lane() {
  step bench signoff run signoff/sortie_sb.toml -j "${bench_threads}" --out "${logs}/bench" \
    --only lock,design,bench,mutants,coverage
  step eco-source make eco-source
  step eco-bench signoff run signoff/sb_bank-eco.toml -j "${bench_threads}" --out "${logs}/eco-bench" \
    --only lock,design,bench
}

# Place the bank, check it and build its views
# These steps read each other's databases in build/sb_bank, so they run in
# this order. The scan shift checks must finish before the clock stage
# writes clock.odb, which they would read from then on.
bank_lane() {
  step bank-place make place-sb_bank THREADS="${bank_threads}"
  step floorplan-check make check-floorplan-sb_bank THREADS="${bank_threads}"
  step bank-scan-shift make check-scan-shift-sb_bank
  step scan-shift-fails make check-scan-shift-bad
  step bank-early signoff run signoff/sb_bank.toml -j "${bank_threads}" --out "${logs}/bank-early" \
    --early build/sb_bank/place.odb
  step bank-views make views-sb_bank SB_BANK_VIEWS_FROM=clock THREADS="${bank_threads}"
}

# Run the single-threaded checks and the top's synthesis
check_lane() {
  step bank-design signoff run signoff/sb_bank.toml -j "${check_threads}" --out "${logs}/bank-design" --only lock,design
  step reset-check make check-reset
  step reset-check-fails make check-reset-bad
  step floorplan-check-fails make check-floorplan-bad
  step latency-fails make check-latency-bad
  step layout-figures-fails make check-layout-figures-bad
  step bump-points-fails make check-bump-points-bad
  step handoff-fails make check-handoff-bad
  step top-synth make synth-sortie_sb THREADS="${check_threads}"
  step top-early signoff run signoff/sortie_sb.toml -j "${check_threads}" --out "${logs}/top-early" \
    --early build/sortie_sb/synth.v
}

# Stop every lane if CI is stopped
# Job control puts each lane in a process group of its own, so that its
# tools end with it.
set -m
lanes=()
trap 'kill -TERM -- "${lanes[@]/#/-}" 2>/dev/null; echo "ci: stopped"; exit 130' INT TERM

# Run the lanes side by side
echo "== ci: ${jobs} threads, bench ${bench_threads}, bank ${bank_threads}, checks ${check_threads}"
bench_lane &
lanes+=($!)
bank_lane &
lanes+=($!)
check_lane &
lanes+=($!)
broken=0
for lane in "${lanes[@]}"; do
  wait "${lane}" || broken=1
done

# Report the failures with the end of each log
passed=$(grep -c " pass " "${results}")
failed=$(grep -c " FAIL " "${results}")
echo
while read -r name verdict seconds; do
  echo "failed: ${name} (${seconds} s), end of ${logs}/${name}.log:"
  tail -n 20 "${logs}/${name}.log" | sed 's/^/  /'
done < <(grep " FAIL " "${results}")
if [[ "${broken}" -ne 0 ]]; then
  echo "failed: a lane ended before its last step"
  failed=$((failed + 1))
fi
echo "== ci: done in ${SECONDS} s"
echo "${passed} passed, ${failed} failed"
test "${failed}" -eq 0
