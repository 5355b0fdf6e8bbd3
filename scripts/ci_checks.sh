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

verdict() {
  local name=$1 status=$2 seconds=$3
  local log="$out/$name.log"
  if [ "$status" = PASS ]; then
    passed=$((passed + 1))
    echo "PASS $name ($seconds s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL $name ($seconds s), last lines of $log:"
    tail -n 25 "$log" | sed 's/^/    /'
  fi
}

check() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" >"$out/$name.log" 2>&1; then
    verdict "$name" PASS $((SECONDS - start))
  else
    verdict "$name" FAIL $((SECONDS - start))
  fi
}

# background checks write their status to a file, which settle reads once all have ended
start() {
  local name=$1
  shift
  rm -f "$out/$name.status"
  (
    begin=$SECONDS
    if "$@" >"$out/$name.log" 2>&1; then status=PASS; else status=FAIL; fi
    echo "$status $((SECONDS - begin))" >"$out/$name.status"
  ) &
}

settle() {
  local name status seconds
  wait
  for name in "$@"; do
    status=FAIL
    seconds=0
    [ -f "$out/$name.status" ] && read -r status seconds <"$out/$name.status"
    verdict "$name" "$status" "$seconds"
  done
}

# reference model
check model_tests python3 -m pytest -q tests/model

# Sources and testbench of every configuration of both grades, side by side. The ECO revision's configurations
# read patched copies of the RTL and the testbench, made first.
check eco_sources make eco-rtl eco-bench-src
configs=(cmb_top cmb_top_eco cmb_part cmb_top_1000 cmb_top_eco_1000 cmb_part_1000)
for config in "${configs[@]}"; do
  start "bench_$config" signoff run "signoff/$config.toml" --only lock,design,bench --out "build/signoff_ci/bench_$config"
done

# extra testbenches on the RTL at both core periods, which the bench check leaves to the mutant and gate runs
start extra_bench make -j3 extra-bench
settle "${configs[@]/#/bench_}" extra_bench
check mutants signoff run signoff/cmb_top.toml --only mutants --out build/signoff_ci/mutants
check coverage signoff run signoff/cmb_top.toml --only coverage --out build/signoff_ci/coverage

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
