#!/bin/sh
# The last figure of each clock in a log is the routed one. Only clk_alg is
# held to the target, the link clocks are shown as they come.
status=0
for log in "$@"; do
    line=$(grep -E "Max frequency for clock +'clk_alg'" "$log" 2>/dev/null | tail -n 1)
    if [ -z "$line" ] || ! grep -q "Router1 time" "$log"; then
        echo "$log: no routed clk_alg figure"
        status=1
        continue
    fi
    echo "$log: ${line#*: }"
    for clock in "clk_link\[0\]" "clk_link\[1\]"; do
        other=$(grep -E "Max frequency for clock +'$clock'" "$log" | tail -n 1)
        [ -n "$other" ] && echo "$log: ${other#*: }"
    done
    case "$line" in
        *PASS*) ;;
        *) status=1 ;;
    esac
done
exit $status
