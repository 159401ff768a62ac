#!/bin/sh
# Run every readout case, then each planted fault with the case that must catch it.
# Usage: run_tests.sh BUILD_DIR [CASE...]
set -u

out=${1:?usage: run_tests.sh BUILD_DIR [CASE...]}
shift
mkdir -p "$out"
for tool in iverilog vvp sed; do
    command -v "$tool" > /dev/null || { echo "FAIL: $tool not found"; exit 1; }
done

rtl="rtl/readout.v rtl/readout_column.v rtl/readout_slots.v rtl/readout_buffer.v rtl/readout_decision.v
     rtl/readout_registers.v rtl/link_fifo.v rtl/ram.v rtl/secded.v rtl/tmr.v rtl/cdc.v"
cases=${*:-"normal drops latency latency_lower busy_burst reset_alg reset_eth reset_left reset_right reset_hk
            absent_link spread_absent spread_whole late_link number_jump absent_column
            upset
            replay_reset_storing replay_orphan replay_short_reset
            replay_join"}

compile() {
    name=$1
    shift
    iverilog -g2005 -s tb_readout -o "$out/$name.vvp" tb/readout/tb_readout.v "$@" \
        > "$out/$name.compile.log" 2>&1 || { cat "$out/$name.compile.log"; return 1; }
}

# A run passes only with its PASS line and no FAIL line
verdict() {
    if grep -q "^FAIL" "$1"; then
        echo fail
    elif grep -q "^PASS tb_readout" "$1"; then
        echo pass
    else
        echo broken
    fi
}

# CASES
# Two runs side by side
compile good $rtl || { echo "FAIL: testbench does not compile"; exit 1; }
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
caught=0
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
        iverilog -g2005 -s tb_readout -o run.vvp "$OLDPWD/tb/readout/tb_readout.v" $rtl > compile.log 2>&1 || exit 1
        vvp -n run.vvp +case=$case > run.log 2>&1
    ) &
    if [ $((total % 2)) -eq 0 ]; then
        wait
    fi
done <<'EOF'
no_orphan_rule|rtl/readout_slots.v|s/released = orphans . stored_before;/released = {SLOTS{1'b0}};/|replay_orphan
join_closed_slot|rtl/readout_slots.v|s/deciding_entry ? 4'd1 << end_entry/1'b0 ? 4'd1 << end_entry/|replay_join
sweep_write_dropped|rtl/readout_decision.v|s/wire        push = write_enable \&\& !write_hold;/wire push = write_enable \&\& write_ready;/|latency_lower
reset_unseen|rtl/readout_decision.v|s/assign alg_reset_seen = eth_seen;/assign alg_reset_seen = 1'b0;/|replay_short_reset
no_reject_sweep|rtl/readout_decision.v|s/wire sweep_start = second_step \&\& changing \&\& change_ends_kept \&\& new_after_target;/wire sweep_start = 1'b0;/|latency
slot_data_uncorrected|rtl/readout_slots.v|s/queue_event <= event_decoded\[15:0\];/queue_event <= {event_decoded[15:1], event_read[3]};/|upset
scrub_writes_wrong|rtl/readout_buffer.v|s/kept <= result_data;/kept <= result_data ^ 16'h0100;/|upset
done_without_head|rtl/readout_column.v|s/all_taken ? complete \& {4{!skipping}} : pending_left/all_taken ? 4'hF : pending_left/|absent_column
done_per_column|rtl/readout_slots.v|s/done_operand \&\& column_mask\[i\]/done_operand \&\& i == index/|spread_absent
column_words_swapped|rtl/readout_column.v|s/assign write_word = second ? {bytes\[15:8\], bytes\[31:24\]} : {bytes\[7:0\], bytes\[23:16\]};/assign write_word = second ? {bytes[7:0], bytes[23:16]} : {bytes[15:8], bytes[31:24]};/|normal
EOF
wait
for directory in "$planted"/*/; do
    label=$(basename "$directory")
    if [ ! -f "$directory/run.log" ]; then
        echo "FAIL: planted fault $label did not build"
        failures=$((failures + 1))
    elif [ "$(verdict "$directory/run.log")" = fail ]; then
        echo "caught $label"
        caught=$((caught + 1))
    else
        echo "FAIL: planted fault $label passed its case"
        failures=$((failures + 1))
    fi
done

[ $failures -eq 0 ] || { echo "FAIL: $failures of the checks above"; exit 1; }
echo "PASS: every case passed and all $caught planted faults were caught"
