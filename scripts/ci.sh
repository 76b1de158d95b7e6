#!/bin/bash
# Steps of the CI run; prints one line per step and a closing count.
set -uo pipefail
cd "$(dirname "$0")/.."
rm -rf build/ci
mkdir -p build/ci

step() {
  local name=$1
  shift
  local log=build/ci/$name.log
  local start=$SECONDS
  if "$@" >"$log" 2>&1; then
    echo passed >build/ci/$name.result
    echo "PASS $name ($((SECONDS - start)) s)"
  elif grep -qs "^ci:$name " tb/pending signoff/pending; then
    echo listed >build/ci/$name.result
    echo "LISTED MISS $name ($((SECONDS - start)) s): $(grep -hs "^ci:$name " tb/pending signoff/pending | head -1)"
    tail -n 10 "$log" | sed 's/^/    /'
  else
    echo failed >build/ci/$name.result
    echo "FAIL $name ($((SECONDS - start)) s), last lines of $log:"
    tail -n 30 "$log" | sed 's/^/    /'
  fi
}

# Sign-off's function checks exit 0 on OPEN or PARTIAL; FAIL and ERROR stop the step
signoff_step() {
  local out=$1
  shift
  signoff run signoff/ossining_chip.toml --out "$out" "$@"
}

# The function checks, the longest step, run beside every other step: the
# model, lint and unit benches on one thread each, then the flow through
# placement
step signoff_function signoff_step build/signoff/ci_function -j 6 --only lock,design,bench,coverage,mutants &
step model python3 -m pytest -q model/
step vectors python3 model/gen_cases.py --check
step lint bash scripts/lint_rtl.sh
step lane_tb bash tb/run_lane_tb.sh
step topmetal2_cases bash scripts/check_topmetal2_space_cases.sh
for script in tb/unit/run_*.sh; do
  step "unit_$(basename "$script" .sh)" bash "$script"
done
step place make place NUM_CORES=8
step check_place make check-place
step check_topmetal2 make check-topmetal2
step signoff_early signoff_step build/signoff/ci_early --early build/chip/placed.odb
wait

passed=$(grep -lx passed build/ci/*.result | wc -l)
listed=$(grep -lx listed build/ci/*.result | wc -l)
failed=$(grep -lx failed build/ci/*.result | wc -l)
echo "ci: $listed failing steps are listed misses in tb/pending or signoff/pending"
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
