#!/usr/bin/env bash
# RTL checks: reference model, unit tests, sign-off function groups at both levels
set -uo pipefail
cd "$(dirname "$0")/.."
export TMPDIR=${TMPDIR:-/tmp}
jobs=${SIGNOFF_JOBS:-4}
log=build/function_check
mkdir -p "$log"

passed=0
failed=0
step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > "$log/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    echo "FAIL $name ($((SECONDS - start)) s), last lines of $log/$name.log:"
    tail -n 20 "$log/$name.log"
  fi
}

step reference-model python3 tests/cases/check_model.py
step unit-fec_module make --no-print-directory -C tb/unit
step unit-holbaek_fec make --no-print-directory -C tb/unit_top
step reset-edges-bad make --no-print-directory -C tb/unit_top reset-edges-bad reset-edges-skew-bad
# the two levels side by side
step signoff-fec_module signoff run signoff/fec_module.toml -j "$jobs" \
  --only lock,design,bench,coverage,mutants --out build/signoff/ci_fec_module > "$log/side.out" 2>&1 &
side=$!
step signoff-holbaek_fec signoff run signoff/holbaek_fec.toml -j "$jobs" \
  --only lock,design,bench,coverage,mutants --out build/signoff/ci_holbaek_fec
wait $side
cat "$log/side.out"
passed=$((passed + $(grep -c "^PASS " "$log/side.out")))
failed=$((failed + $(grep -c "^FAIL " "$log/side.out")))

echo "function check took $SECONDS s"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
