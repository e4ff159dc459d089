#!/usr/bin/env bash
# Run make targets in order and count them
set -u
passed=0
failed=0
failed_names=()
mkdir -p build/ci
for step in "$@"; do
    echo "=== $step"
    start=$(date +%s)
    if make --no-print-directory "$step" > "build/ci/$step.log" 2>&1; then
        passed=$((passed + 1))
        echo "--- $step passed in $(( $(date +%s) - start )) s"
    else
        failed=$((failed + 1))
        failed_names+=("$step")
        echo "--- $step FAILED in $(( $(date +%s) - start )) s; last lines of its log:"
        tail -n 40 "build/ci/$step.log"
    fi
done
[ $failed -gt 0 ] && echo "failed steps: ${failed_names[*]}"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
