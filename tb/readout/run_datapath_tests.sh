#!/bin/sh
# Run every datapath case, then each planted fault with the case that must catch it.
# Usage: run_datapath_tests.sh BUILD_DIR [CASE...]
set -u

out=${1:?usage: run_datapath_tests.sh BUILD_DIR [CASE...]}
shift
mkdir -p "$out"
for tool in iverilog vvp sed; do
    command -v "$tool" > /dev/null || { echo "FAIL: $tool not found"; exit 1; }
done

rtl="rtl/readout_column.v rtl/readout_buffer.v rtl/link_fifo.v rtl/secded.v rtl/tmr.v rtl/cdc.v"
bench=tb/readout/tb_readout_datapath.v
cases=${*:-"normal pass_time buffer_upset file_upset joined_word"}

# A run passes only with its PASS line and no FAIL line
verdict() {
    if grep -q "^FAIL" "$1"; then
        echo fail
    elif grep -q "^PASS tb_readout_datapath" "$1"; then
        echo pass
    else
        echo broken
    fi
}

# CASES
# Two runs side by side
iverilog -g2005 -s tb_readout_datapath -o "$out/good.vvp" $bench $rtl > "$out/good.compile.log" 2>&1 \
    || { cat "$out/good.compile.log"; echo "FAIL: testbench does not compile"; exit 1; }
running=0
for name in $cases; do
    vvp -n "$out/good.vvp" +case=$name > "$out/$name.log" 2>&1 &
    running=$((running + 1))
    if [ $running -eq 2 ]; then
        wait
        running=0
    fi
done
wait
failures=0
for name in $cases; do
    result=$(verdict "$out/$name.log")
    echo "$result $name"
    [ "$result" = pass ] || failures=$((failures + 1))
done

# PLANTED FAULTS
# Each line: file, sed expression, case that must fail
planted=$out/planted
mkdir -p "$planted"
total=0
while IFS='|' read -r label file expression case; do
    [ -n "$label" ] || continue
    total=$((total + 1))
    mkdir -p "$planted/$label/rtl"
    for source in $rtl; do
        cp "$source" "$planted/$label/rtl/"
    done
    sed "$expression" "$file" > "$planted/$label/$file"
    if cmp -s "$file" "$planted/$label/$file"; then
        echo "FAIL: planted fault $label did not apply"
        failures=$((failures + 1))
        continue
    fi
    (
        cd "$planted/$label" || exit 1
        iverilog -g2005 -s tb_readout_datapath -o run.vvp "$OLDPWD/$bench" $rtl > compile.log 2>&1 || exit 1
        vvp -n run.vvp +case=$case > run.log 2>&1
    ) &
    if [ $((total % 2)) -eq 0 ]; then
        wait
    fi
done <<'EOF'
share_bits_swapped|rtl/readout_column.v|s/{share_code\[16\], share_code\[8\], share_code\[4\]/{share_code[16], share_code[4], share_code[8]/|normal
absent_not_zero|rtl/readout_column.v|s/!linked\[l\])/1'b0)/|normal
join_rule_off|rtl/readout_buffer.v|s/wire joined_hit = slot_hits\[scrub_column\];/wire joined_hit = 1'b0;/|joined_word
EOF
wait
for directory in "$planted"/*/; do
    label=$(basename "$directory")
    if [ ! -f "$directory/run.log" ]; then
        echo "FAIL: planted fault $label did not build"
        failures=$((failures + 1))
    elif [ "$(verdict "$directory/run.log")" = fail ]; then
        echo "caught $label"
    else
        echo "FAIL: planted fault $label passed its case"
        failures=$((failures + 1))
    fi
done

[ $failures -eq 0 ] || { echo "FAIL: $failures of the checks above"; exit 1; }
echo "PASS: every datapath case passed and all $total planted faults were caught"
