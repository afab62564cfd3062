#!/usr/bin/env bash
# the checks that every landing runs; prints one line a step and a closing count
#
# Steps run in two lanes side by side: the function checks (the sign-off
# command's lock, bench, coverage and mutants, on 6 threads) and the layout
# chain (8 threads), whose short checks run beside its next long stage.
# Thread counts are fixed, so every layout repeats exactly.
set -u
cd "$(dirname "$0")/.."
mkdir -p build/check
rm -f build/check/*.status

run_step() {
    local name=$1
    local log=build/check/$name.log
    local start=$SECONDS
    if make --no-print-directory "check-$name" >"$log" 2>&1; then
        echo pass >build/check/$name.status
        echo "PASS  $name  ($((SECONDS - start)) s)"
    else
        echo fail >build/check/$name.status
        echo "FAIL  $name  ($((SECONDS - start)) s, log $log)"
        tail -25 "$log" | sed 's/^/      /'
    fi
}

# steps one after another
run_steps() {
    local step
    for step in "$@"; do
        run_step "$step"
    done
}

started=$SECONDS
if [ -n "${CHECK_STEPS:-}" ]; then
    run_steps $CHECK_STEPS
else
    run_steps function bench-runs bench-runs-bad bench-valid-bad lockstep lockstep-bad apb-answer apb-answer-bad &
    function_lane=$!

    run_steps kit kit-bad synth equiv-synth flow flow-bad floorplan-check floorplan-check-bad
    (
        run_steps early spare-cells spare-cells-bad
    ) &
    side=$!
    run_steps equiv-final hold
    wait $side
    (
        run_steps scan-shift xprop own-bad
    ) &
    side=$!
    run_steps banned-cells banned-cells-bad hold-share spare-cells-final spare-cells-strip-bad spare-cells-used-bad \
        clocks-final port-distance equiv-hold
    wait $side
    wait $function_lane
fi

passed=$(cat build/check/*.status 2>/dev/null | grep -c pass)
failed=$(cat build/check/*.status 2>/dev/null | grep -c fail)
echo "$passed passed, $failed failed, $((SECONDS - started)) s"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
