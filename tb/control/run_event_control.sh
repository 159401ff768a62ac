#!/bin/bash
# Builds tb_event_control and runs its cases, planted faults included.
set -u

build=${1:-build/event_control}
mkdir -p "$build"
sources="sim/EHXPLLL.v sim/ECLKSYNCB.v sim/CLKDIVF.v rtl/tmr.v rtl/cdc.v rtl/clock_core.v rtl/event_control.v
    tb/control/tb_event_control.v"
if ! iverilog -g2005 -Wall -o "$build/tb_event_control.vvp" -s tb_event_control $sources 2> "$build/build.log"; then
    cat "$build/build.log"
    echo "FAIL  tb_event_control does not build"
    exit 1
fi
if grep -v "timescale\|inherit" "$build/build.log" | grep -q .; then
    cat "$build/build.log"
    echo "FAIL  tb_event_control builds with warnings"
    exit 1
fi

# label, expected verdict, text that a failing run must give or -, plusargs
cases=(
    "jitter PASS - +test=jitter"
    "move PASS - +test=move"
    "move_back PASS - +test=move +margin_first=7 +margin_second=4"
    "move_wrap PASS - +test=move +arrival=145"
    "move_wrap_back PASS - +test=move +arrival=146 +margin_first=7 +margin_second=2"
    "move_far PASS - +test=move +margin_first=4 +margin_second=30"
    "jitter_pin FAIL is_not_valid +test=jitter +wiring=pin"
    "move_step FAIL differs_from_the_event_read +test=move +plant=step"
)

jobs_at_once=${JOBS:-3}
for entry in "${cases[@]}"; do
    read -r label expected text arguments <<< "$entry"
    while [ "$(jobs -rp | wc -l)" -ge "$jobs_at_once" ]; do
        wait -n
    done
    rm -f "$build/$label.log"
    (timeout 1800 vvp -n "$build/tb_event_control.vvp" $arguments > "$build/$label.log" 2>&1) &
done
wait

status=0
for entry in "${cases[@]}"; do
    read -r label expected text arguments <<< "$entry"
    verdict=$(grep -E '^(PASS|FAIL)$' "$build/$label.log" | tail -n 1)
    if [ -z "$verdict" ]; then
        echo "FAIL  $label: no verdict in $build/$label.log"
        status=1
    elif [ "$verdict" != "$expected" ]; then
        echo "FAIL  $label: got $verdict, expected $expected"
        grep '^ERROR' "$build/$label.log" | head -n 5
        status=1
    elif [ "$text" != - ] && ! grep '^ERROR' "$build/$label.log" | grep -q -- "${text//_/ }"; then
        echo "FAIL  $label: failed, but not on \"${text//_/ }\""
        status=1
    else
        echo "ok    $label ($verdict as expected) $(grep '^test .*:' "$build/$label.log" | tail -n 1)"
    fi
done
[ $status -eq 0 ] && echo "EVENT CONTROL PASSED"
exit $status
