#!/usr/bin/env bash
# Runs the landing checks in order and prints one line per check and a closing count.
# A check that cannot run counts as failed.
set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()
out=build/ci
mkdir -p "$out"

check() {
  local name=$1
  shift
  local log="$out/$name.log"
  local start=$SECONDS
  if "$@" >"$log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL $name ($((SECONDS - start)) s), last lines of $log:"
    tail -n 25 "$log" | sed 's/^/    /'
  fi
}

# reference model
check model_tests python3 -m pytest -q tests/model

# specification checks of the sources and the testbench
check bench signoff run signoff/cmb_top.toml --only lock,design,bench --out build/signoff_ci/bench
check mutants signoff run signoff/cmb_top.toml --only mutants --out build/signoff_ci/mutants
check coverage signoff run signoff/cmb_top.toml --only coverage --out build/signoff_ci/coverage

# the ECO revision's testbench on the patched copies of the RTL and the testbench
check eco_bench bash -c "make eco-rtl eco-bench-src && signoff run signoff/cmb_top_eco.toml --only lock,design,bench --out build/signoff_ci/eco_bench"

# partition through global placement, its equivalence and floorplan targets
check part_place make part-gpl
check part_equivalence make part-equivalence
check part_floorplan make part-check-floorplan

# constraints of every level before routing
check part_early make part-early
check top_early make top-early

echo
if [ "$failed" -gt 0 ]; then
  echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
