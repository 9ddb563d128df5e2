#!/usr/bin/env bash
# The project's own checks after a whole sign-off run. A failing check is
# open when signoff/pending has a row under its name (a key without a colon),
# and the run fails on any other failure or on a stale row.
set -uo pipefail
cd "$(dirname "$0")/../.."
log=build/checks/own
mkdir -p "$log"
report=$log/own_checks.rpt
: > "$report"
pending=signoff/pending
failed=0

is_pending() {
  [ -f "$pending" ] && grep -q "^$1[[:space:]]" "$pending"
}

check() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > "$log/$name.log" 2>&1; then
    if is_pending "$name"; then
      echo "FAIL $name passed, but signoff/pending still has a row for it" | tee -a "$report"
      failed=$((failed + 1))
    else
      echo "PASS $name ($((SECONDS - start)) s)" | tee -a "$report"
    fi
  elif is_pending "$name"; then
    echo "OPEN $name ($((SECONDS - start)) s): $(grep "^$name[[:space:]]" "$pending" | sed "s/^$name[[:space:]]*//")" | tee -a "$report"
  else
    echo "FAIL $name ($((SECONDS - start)) s), last lines of $log/$name.log:" | tee -a "$report"
    tail -n 15 "$log/$name.log"
    failed=$((failed + 1))
  fi
}

check fec_module_layout make --no-print-directory layout-checks LEVEL=fec_module
check holbaek_fec_layout make --no-print-directory layout-checks LEVEL=holbaek_fec
check fec_module_scan_shift make --no-print-directory scan-shift LEVEL=fec_module
check holbaek_fec_scan_shift make --no-print-directory scan-shift LEVEL=holbaek_fec
check fec_module_clock_skew make --no-print-directory clock-skew LEVEL=fec_module STAGE=final
check holbaek_fec_clock_skew make --no-print-directory clock-skew LEVEL=holbaek_fec STAGE=final
check flat_timing make --no-print-directory flat-timing
check fec_module_xcheck make --no-print-directory -C tb/unit xcheck
check holbaek_fec_xcheck make --no-print-directory xcheck-top

echo "own checks: $(grep -c '^PASS' "$report") passed, $(grep -c '^OPEN' "$report") open, $failed failed"
[ "$failed" -eq 0 ]
