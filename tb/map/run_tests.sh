#!/bin/bash
set -u

build=$1
jobs_at_once=${MAP_TEST_JOBS:-2}

# run <binary> <PASS or FAIL> <label> <checks that must fail, comma separated, or -> <plusargs...>
run() {
    binary=$1
    expected=$2
    label=$3
    checks=$4
    shift 4
    log="$build/$label.log"
    if ! vvp -n "$binary" "$@" >"$log" 2>&1; then
        echo "FAIL  $label: simulator exited with an error"
        return
    fi
    verdict=$(grep -E '^(PASS|FAIL)$' "$log" | tail -n 1)
    summary=$(grep -E '^(test|pace) ' "$log" | tail -n 1)
    if [ -z "$verdict" ]; then
        echo "FAIL  $label: no verdict in $log"
        return
    fi
    if [ "$verdict" != "$expected" ]; then
        echo "FAIL  $label: got $verdict, expected $expected"
        grep '^ERROR' "$log" | head -n 5
        return
    fi
    if [ "$expected" = FAIL ]; then
        IFS=, read -ra wanted <<< "$checks"
        for check in "${wanted[@]}"; do
            if ! grep '^ERROR' "$log" | grep -q -- "$check"; then
                echo "FAIL  $label: failed, but not on \"$check\""
                return
            fi
        done
    fi
    echo "ok    $label ($verdict as expected) $summary"
}

# queue <arguments of run>
queue() {
    while [ "$(jobs -rp | wc -l)" -ge "$jobs_at_once" ]; do
        wait -n
    done
    run "$@" > "$build/$3.verdict" &
}

core=$build/tb_map_core.vvp
wrap=$build/tb_map_wrap.vvp
writer=$build/tb_map_writer.vvp
fifo=$build/tb_map_fifo.vvp
rm -f "$build"/*.verdict

labels="dense readpoint errors upset reset remeasure_hold remeasure_move remeasure_hidden remeasure_stray remeasure_late measure_request evaluate_upset"
for test in $labels; do
    queue "$core" PASS "$test" - "+test=$test"
done
queue "$wrap" PASS wrap - +test=wrap
queue "$writer" PASS writer_lockstep - +pace=lockstep
queue "$fifo" PASS fifo -

# planted faults, each caught by the checks named
queue "$core" FAIL dense_swap "tower differs" +test=dense +inject=swap
queue "$core" FAIL dense_slot "met in one slot,read before its last write" +test=dense +inject=slot
queue "$core" FAIL dense_column "column out of order,column off its schedule" +test=dense +inject=column
queue "$core" FAIL dense_frame "frame event differs" +test=dense +inject=frame
queue "$core" FAIL dense_rotation "did not rotate" +test=dense +inject=rotation
queue "$core" FAIL dense_repeat "backwards or repeated" +test=dense +inject=repeat
queue "$core" FAIL dense_queue "above its bound" +test=dense +inject=queue
queue "$core" FAIL readpoint_margin "margin rule,within the margin,included links differ" +test=readpoint +inject=margin
queue "$core" FAIL errors_status "link status differs" +test=errors +inject=status
queue "$core" FAIL errors_pulses "CRC error pulses,mismatch pulses,slip pulses" +test=errors +inject=pulses
queue "$core" FAIL upset_triple "tower differs" +test=upset +inject=triple
queue "$core" FAIL upset_silent "not reported as corrected,not reported as uncorrectable" +test=upset +inject=silent
queue "$core" FAIL reset_access "FIFO read during reset" +test=reset +inject=access
queue "$core" FAIL reset_nodrain "does not drain" +test=reset +inject=nodrain
queue "$core" FAIL reset_moved "moved across the reset" +test=reset +inject=moved
queue "$core" FAIL remeasure_hold_full "valid dropped for a re-measurement that keeps R,stopped the reads" +test=remeasure_hold +inject=full
queue "$core" FAIL remeasure_hold_noread "period passed without a read" +test=remeasure_hold +inject=noread
queue "$core" FAIL remeasure_hidden_unsure "dropped for a re-measurement that keeps R,stopped the reads" +test=remeasure_hidden +inject=unsure
queue "$core" FAIL remeasure_hidden_nopark "included links differ after the trial,not included again" +test=remeasure_hidden +inject=nopark
queue "$core" FAIL remeasure_late_fallback "loss of the late side stopped the reads,read point moved by the loss" +test=remeasure_late +inject=fallback
queue "$core" FAIL remeasure_stray_notrial "included links differ after the trial,stray link not excluded" +test=remeasure_stray +inject=notrial
queue "$core" FAIL remeasure_stray_noretry "not included again" +test=remeasure_stray +inject=noretry
queue "$core" FAIL readpoint_unhide "included links differ" +test=readpoint +inject=unhide
queue "$core" FAIL dense_shift "read point changed while valid" +test=dense +inject=shift
queue "$core" FAIL remeasure_move_kept "kept R although it moves R,did not move,did not drop the read point valid" +test=remeasure_move +inject=kept
queue "$core" FAIL wrap_unwrapped "did not wrap" +test=wrap
queue "$wrap" FAIL wrap_number "link status differs" +test=wrap +inject=number
queue "$writer" FAIL writer_bad_pace "queue overflow" +pace=bad
queue "$core" FAIL measure_request_ignored "did not give one measurement that keeps R,did not move R by the new margin" +test=measure_request +inject=norequest
queue "$core" FAIL evaluate_upset_triple "differs from the latest arrival plus margin rule,changed the keep-or-move decision" +test=evaluate_upset +inject=triple
queue "$core" FAIL dense_count "FIFO correction count differs" +test=dense +inject=count
queue "$core" FAIL remeasure_hold_ahead "early load differs from the end of EVALUATE" +test=remeasure_hold +inject=ahead
queue "$fifo" FAIL fifo_slow "does not deliver an entry in every cycle" +inject=slow
wait

cat "$build"/*.verdict
count=$(cat "$build"/*.verdict | grep -c '^ok')
if [ "$count" -ne 48 ] || grep -q '^FAIL' "$build"/*.verdict; then
    echo "map tests: $count of 48 as expected"
    exit 1
fi
echo "map tests: 48 of 48 as expected"
