#!/bin/sh
# usage: model/run_models.sh [model.m[:eco] ...]

set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(dirname "$here")
out=${MODEL_BUILD:-$root/build/model_check}
limit=${MODEL_TIME_LIMIT:-300}
threads=${MODEL_THREADS:-2}

if [ $# -eq 0 ]; then
  set -- "$here/credit_protocol.m" "$here/credit_protocol.m:eco" "$here/slot_pipeline.m"
fi

if ! command -v rumur >/dev/null 2>&1; then
  echo "model: rumur not found (Debian package rumur)" >&2
  exit 1
fi

mkdir -p "$out"
status=0

for request in "$@"; do
  model=${request%:eco}
  name=$(basename "$model" .m)

  # the ECO revision is the same model with its ECO constant set
  if [ "$model" != "$request" ]; then
    name=${name}_eco
    if ! grep -q '^  ECO: false;$' "$model"; then
      echo "model: $name FAILED, $model has no ECO constant" >&2
      status=1
      continue
    fi
    sed 's/^  ECO: false;$/  ECO: true;/' "$model" >"$out/$name.m"
    model=$out/$name.m
  fi
  log=$out/$name.log

  if ! rumur --deadlock-detection stuttering --threads "$threads" \
      --output "$out/$name.c" "$model" >"$log" 2>&1; then
    echo "model: $name FAILED to generate, see $log" >&2
    status=1
    continue
  fi

  if ! cc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread >>"$log" 2>&1; then
    echo "model: $name FAILED to compile, see $log" >&2
    status=1
    continue
  fi

  start=$(date +%s)
  timeout "$limit" "$out/$name" >>"$log" 2>&1
  code=$?
  seconds=$(( $(date +%s) - start ))

  # the verifier's own exit code is trusted only together with its summary line
  states=$(sed -n 's/^[[:space:]]*\([0-9][0-9]*\) states,.*/\1/p' "$log" | tail -n 1)
  if [ "$code" -eq 124 ]; then
    echo "model: $name TIMED OUT after ${limit}s, see $log" >&2
    status=1
  elif [ "$code" -ne 0 ] || ! grep -q "No error found" "$log"; then
    echo "model: $name FAILED after ${seconds}s, see $log" >&2
    grep -E "error|failed|deadlock|liveness" "$log" | grep -v "No error found" | head -n 5 >&2
    status=1
  else
    echo "model: $name passed, ${states:-?} states in ${seconds}s"
  fi
done

exit $status
