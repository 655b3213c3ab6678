#!/usr/bin/env bash
# Checks run at every landing; each step logs to build/ci/STEP.log
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci
rm -f build/ci/*.status

step() {
  local name=$1
  shift
  ( "$@" >"build/ci/$name.log" 2>&1
    echo $? >"build/ci/$name.status" ) &
}

# Function checks at both levels
step slice_function signoff run signoff/cistus_slice.toml --only lock,design,bench,coverage,mutants --out build/ci/slice_function
step top_function signoff run signoff/cistus_flc.toml --only lock,design,bench,coverage,mutants --out build/ci/top_function

# Generated test cases match their generator
step cases bash -c 'rm -rf build/ci/cases && python3 model/gen_cases.py --out build/ci/cases && for f in build/ci/cases/*.hex; do cmp "$f" "tests/cases/$(basename "$f")" || exit 1; done && [ "$(ls build/ci/cases/*.hex | wc -l)" = "$(ls tests/cases/*.hex | wc -l)" ]'

# Four-state simulation of both levels, on good and on broken stimulus
step xcheck bash -c 'make xcheck && make xcheck-bad'

# Read turn proof, bench checks of the fall-through and the virus window, each with its bad case
step formal bash -c 'make formal-turn && make formal-turn-bad'
step bench_checks bash -c 'make virus-window && make virus-window-bad && make slice-bench-bad && make bench-top-bad'

# Combined static drop of the two levels, on broken inputs
step ir_combined_bad make ir-combined-bad

# Slice flow through placement, its floorplan, scan and early sign-off checks
step slice_flow bash -c 'make slice-place && make check-floorplan && make check-floorplan-bad && make scan-check && make scan-check-bad && make early-slice'

# Top synthesis and its early sign-off run
step top_flow bash -c 'make top-synth && make early-top'

wait

passed=0
failed=0
for status in build/ci/*.status; do
  name=$(basename "$status" .status)
  if [ "$(cat "$status")" = 0 ]; then
    passed=$((passed + 1))
    echo "PASS $name"
  else
    failed=$((failed + 1))
    echo "FAIL $name (build/ci/$name.log)"
    tail -n 25 "build/ci/$name.log"
  fi
done
echo "$passed passed, $failed failed"
[ "$failed" = 0 ]
