#!/usr/bin/env bash
# the checks that every landing runs; prints one line a step and a closing count
set -u
cd "$(dirname "$0")/.."
mkdir -p build/check
passed=0
failed=0
failed_steps=""

run_step() {
    local name=$1
    shift
    local log=build/check/$name.log
    local start=$SECONDS
    if "$@" >"$log" 2>&1; then
        passed=$((passed + 1))
        echo "PASS  $name  ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failed_steps="$failed_steps $name"
        echo "FAIL  $name  ($((SECONDS - start)) s, log $log)"
        tail -25 "$log" | sed 's/^/      /'
    fi
}

for step in ${CHECK_STEPS:-function synth equiv-synth flow flow-bad floorplan-check floorplan-check-bad early equiv-final hold equiv-hold scan-shift xprop own-bad \
    kit kit-bad eco banned-cells banned-cells-bad macro-placement macro-placement-bad equiv-eco hold-share-eco}; do
    run_step "$step" make --no-print-directory "check-$step"
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
