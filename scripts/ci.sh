#!/usr/bin/env bash
# Continuous integration: flow and function checks side by side
set -u
mkdir -p build/ci

# run the flow group in the background
bash scripts/run_steps.sh ci-flow synth-ltm_top early > build/ci/flow_group.log 2>&1 &
flow_pid=$!

# run the function group here
THREADS=8 bash scripts/run_steps.sh lint model-test merge-unit counter-unit formal formal-bad bench mutants > build/ci/function_group.log 2>&1
function_status=$?
cat build/ci/function_group.log | grep -v -E "^[0-9]+ passed, [0-9]+ failed$"

wait $flow_pid
flow_status=$?
cat build/ci/flow_group.log | grep -v -E "^[0-9]+ passed, [0-9]+ failed$"

# add up both groups
passed=0
failed=0
for log in build/ci/function_group.log build/ci/flow_group.log; do
    line=$(grep -E "^[0-9]+ passed, [0-9]+ failed$" "$log" | tail -1)
    if [ -z "$line" ]; then
        echo "ci: $log has no summary"
        failed=$((failed + 1))
        continue
    fi
    passed=$((passed + $(echo "$line" | awk '{print $1}')))
    failed=$((failed + $(echo "$line" | awk '{print $3}')))
done
echo "$passed passed, $failed failed"
[ $function_status -eq 0 ] && [ $flow_status -eq 0 ] && [ $failed -eq 0 ]
