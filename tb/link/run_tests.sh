#!/bin/sh
# Compile and run every link testbench, then run each with its planted faults
# and require a failure. The short set leaves out the side's planted faults.
# Usage: run_tests.sh BUILD_DIR short|full
set -eu

out=${1:?usage: run_tests.sh BUILD_DIR short|full}
set_name=${2:?usage: run_tests.sh BUILD_DIR short|full}
case "$set_name" in
    short|full) ;;
    *) echo "FAIL: unknown test set $set_name"; exit 1 ;;
esac
mkdir -p "$out"
for tool in iverilog vvp; do
    command -v "$tool" > /dev/null || { echo "FAIL: $tool not found"; exit 1; }
done

rtl=rtl
tb=tb/link
failures=0

compile() {
    name=$1
    shift
    iverilog -g2005 -s ${name%_edge} -o "$out/$name.vvp" "$@" 2> "$out/$name.compile.log" || {
        cat "$out/$name.compile.log"
        echo "FAIL: $name does not compile"
        exit 1
    }
}

compile tb_crc16 $tb/tb_crc16.v $rtl/crc16.v
compile tb_link_fifo $tb/tb_link_fifo.v $rtl/link_fifo.v $rtl/secded.v $rtl/ram.v $rtl/tmr.v
compile tb_calibration $tb/tb_calibration.v $rtl/calibration.v $rtl/coeff_port.v $rtl/secded.v $rtl/ram.v $rtl/tmr.v
compile tb_link_receiver $tb/tb_link_receiver.v $tb/link_source.v $rtl/link_receiver.v $rtl/crc16.v $rtl/tmr.v
# Sharp bit edges, one of them at tap 50 in the middle of the tap range
compile tb_link_receiver_edge -Ptb_link_receiver.BASE_PS=1250 -Ptb_link_receiver.CLOSED_PS=0 \
    $tb/tb_link_receiver.v $tb/link_source.v $rtl/link_receiver.v $rtl/crc16.v $rtl/tmr.v
compile tb_link_side $tb/tb_link_side.v $rtl/link_side.v $rtl/link_receiver.v $rtl/calibration.v \
    $rtl/link_fifo.v $rtl/crc16.v $rtl/coeff_port.v $rtl/secded.v $rtl/ram.v $rtl/tmr.v $rtl/cdc.v \
    $rtl/link_pad.v sim/DELAYF.v sim/IDDRX2F.v sim/CLKDIVF.v

# A run passes only with its PASS line and no FAIL line
run() {
    name=$1
    fault=$2
    log="$out/$name.$fault.log"
    vvp -n "$out/$name.vvp" "+break=$fault" > "$log" 2>&1 || true
    if grep -q "^FAIL\|^ERROR" "$log"; then
        echo fail
    elif grep -q "^PASS ${name%_edge}\$" "$log"; then
        echo pass
    else
        echo broken
    fi
}

# Planted faults run two at a time to stay within two cores
check() {
    name=$1
    shift
    verdict=$(run "$name" none)
    echo "$name: $verdict"
    [ "$verdict" = pass ] || { tail -5 "$out/$name.none.log"; failures=$((failures + 1)); }
    while [ $# -gt 0 ]; do
        first=$1
        shift
        run "$name" "$first" > "$out/$name.$first.verdict" &
        partner=$!
        if [ $# -gt 0 ]; then
            second=$1
            shift
            run "$name" "$second" > "$out/$name.$second.verdict"
        else
            second=
        fi
        wait $partner
        for fault in $first $second; do
            verdict=$(cat "$out/$name.$fault.verdict")
            if [ "$verdict" = fail ]; then
                echo "  planted $fault: caught by $(grep -m1 '^FAIL\|^ERROR' "$out/$name.$fault.log" | sed 's/^FAIL [0-9]*: //')"
            else
                echo "  planted $fault: NOT caught ($verdict)"
                failures=$((failures + 1))
            fi
        done
    done
}

# The side's nominal run goes in the background beside the short checks
run tb_link_side none > "$out/tb_link_side.none.verdict" &
side=$!
check tb_crc16 check reference
check tb_link_fifo data first hold count depth pulse
check tb_calibration arith bank host single double pulse power reset order latency
check tb_link_receiver eye tower crc complete event timing drop cflag latency retry range ahead
check tb_link_receiver_edge eye retry
wait $side
verdict=$(cat "$out/tb_link_side.none.verdict")
echo "tb_link_side: $verdict"
[ "$verdict" = pass ] || { tail -5 "$out/tb_link_side.none.log"; failures=$((failures + 1)); }
if [ "$set_name" = full ]; then
    check tb_link_side host tower switch trailer event reset realign raw quiet scrub bank
fi

if [ "$failures" -ne 0 ]; then
    echo "FAIL: $failures link test results wrong"
    exit 1
fi
echo "PASS: every link test passed and every planted fault was caught"
