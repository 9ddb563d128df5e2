#!/usr/bin/env bash
# both halves of CI side by side: the flow on six cores, the RTL checks on the rest
set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build

bash .ci/flow_check.sh > build/ci_flow.out 2>&1 &
flow=$!
bash .ci/function_check.sh > build/ci_function.out 2>&1
function_status=$?
wait $flow
flow_status=$?

cat build/ci_function.out build/ci_flow.out
passed=$(cat build/ci_function.out build/ci_flow.out | grep -c "^PASS ")
failed=$(cat build/ci_function.out build/ci_flow.out | grep -c "^FAIL ")
if [ "$function_status" -ne 0 ] || [ "$flow_status" -ne 0 ]; then
  [ "$failed" -eq 0 ] && failed=1
fi
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
