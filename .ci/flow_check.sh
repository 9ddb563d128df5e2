#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."
# five threads for the partition and one for the top's synthesis beside it
export NUM_CORES=${NUM_CORES:-5}
export TMPDIR=${TMPDIR:-/tmp}
mkdir -p build
log=build/flow_check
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

make --no-print-directory holbaek_fec-netlist NUM_CORES=1 > "$log/holbaek_fec-netlist.log" 2>&1 &
top_synth=$!

step fec_module-gpl make --no-print-directory fec_module-gpl
step check-floorplan make --no-print-directory check-floorplan LEVEL=fec_module
step check-gpl-bad make --no-print-directory check-gpl-bad
step check-floorplan-bad make --no-print-directory check-floorplan-bad

# own checks that the placed partition can serve, and each one's bad input
gpl=build/fec_module/results/asap7/fec_module/base/3_3_place_gp.odb
step scan-shift make --no-print-directory scan-shift LEVEL=fec_module SCAN_ODB=$gpl SCAN_OUT=build/ci_checks/scan_shift
step scan-shift-bad make --no-print-directory scan-shift-bad SCAN_BAD_SOURCE=$gpl
step layout-checks-bad make --no-print-directory layout-checks-bad LEVEL=fec_module ODB=$gpl LAYOUT_CHECKS=build/ci_checks/layout
step xcheck-top make --no-print-directory xcheck-top
step xcheck-top-bad make --no-print-directory xcheck-top-bad
step handoff-bad make --no-print-directory handoff-bad

start=$SECONDS
if wait $top_synth; then
  passed=$((passed + 1))
  echo "PASS holbaek_fec-netlist (waited $((SECONDS - start)) s)"
else
  failed=$((failed + 1))
  echo "FAIL holbaek_fec-netlist, last lines of $log/holbaek_fec-netlist.log:"
  tail -n 20 "$log/holbaek_fec-netlist.log"
fi

step early make --no-print-directory early

echo "flow check took $SECONDS s"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
