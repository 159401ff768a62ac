#!/usr/bin/env bash
set -u -o pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${CONTROL_BUILD:-$root/build/control}/sim
mkdir -p "$out"
cd "$root"

for tool in verilator iverilog vvp; do
    command -v "$tool" > /dev/null || { echo "MISSING TOOL $tool"; exit 1; }
done

status=0
common="rtl/cdc.v rtl/tmr.v"

# LINT
lint() {
    local top=$1; shift
    if verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-PROCASSINIT -Wno-UNUSEDSIGNAL \
        $common "$@" --top-module "$top" > "$out/lint_$top.log" 2>&1; then
        echo "LINT PASS $top"
    else
        echo "LINT FAIL $top"
        cat "$out/lint_$top.log"
        status=1
    fi
}

lint merge rtl/merge.v
lint output_framer rtl/crc16.v rtl/output_framer.v
lint spi_slave rtl/spi_slave.v
lint register_file rtl/register_file.v
lint alg_config rtl/alg_config.v
lint coeff_scrubber rtl/secded.v rtl/coeff_scrubber.v
lint coeff_port rtl/secded.v rtl/coeff_port.v
lint readout_registers rtl/readout_registers.v

# BUILD
iverilog -g2005 -Wall -o "$out/merge_framer.vvp" tb/control/tb_merge_framer.v \
    $common rtl/crc16.v rtl/merge.v rtl/output_framer.v 2> "$out/build_merge_framer.log" || status=1
iverilog -g2005 -Wall -o "$out/control_hk.vvp" tb/control/tb_control_hk.v \
    $common rtl/spi_slave.v rtl/register_file.v rtl/alg_config.v 2> "$out/build_control_hk.log" || status=1
iverilog -g2005 -Wall -o "$out/scrubber.vvp" tb/control/tb_scrubber.v $common rtl/secded.v rtl/ram.v \
    rtl/calibration.v rtl/coeff_port.v rtl/coeff_scrubber.v 2> "$out/build_scrubber.log" || status=1
iverilog -g2005 -Wall -o "$out/readout_status.vvp" tb/control/tb_readout_status.v $common \
    rtl/readout_registers.v 2> "$out/build_readout_status.log" || status=1
iverilog -g2005 -Wall -o "$out/remote_tear.vvp" tb/control/tb_remote_tear.v $common rtl/spi_slave.v \
    rtl/register_file.v 2> "$out/build_remote_tear.log" || status=1
grep -v "timescale\|inherit" "$out"/build_*.log | grep . && status=1
[ "$status" -eq 0 ] || { echo "BUILD FAIL"; exit 1; }

# RUNS
# Each run is named bench:plant. A clean run must end in its PASSED line with
# no failure, and a planted run must report at least one failure.
runs="merge_framer:none merge_framer:list merge_framer:pop merge_framer:header
      merge_framer:object merge_framer:crc merge_framer:idle merge_framer:upset2
      control_hk:none control_hk:miso control_hk:length control_hk:counter
      control_hk:order control_hk:pending control_hk:staged control_hk:switch
      control_hk:coeff control_hk:upset2 control_hk:hk_reset control_hk:alg_reset
      control_hk:measure control_hk:ext control_hk:ext_timeout control_hk:coincident
      control_hk:rate control_hk:bank_report control_hk:swapped control_hk:settled
      control_hk:copies control_hk:hold control_hk:numbered control_hk:lost
      scrubber:none scrubber:window scrubber:cancel scrubber:pass scrubber:repair
      scrubber:double scrubber:written scrubber:latency
      readout_status:none readout_status:fewest remote_tear:none remote_tear:late"

run_one() {
    local bench=${1%%:*} plant=${1##*:}
    cd "$2/sim" && timeout 900 vvp -n "$bench.vvp" +plant="$plant" > "run_${bench}_$plant.log" 2>&1
    return 0
}
export -f run_one

printf '%s\n' $runs | xargs -P "${JOBS:-2}" -I{} bash -c 'run_one {} "$0"' "$(dirname "$out")"

for run in $runs; do
    bench=${run%%:*}
    plant=${run##*:}
    log="$out/run_${bench}_$plant.log"
    fails=$(grep -c "FAIL" "$log" 2> /dev/null)
    fails=${fails:-0}
    if [ "$plant" = none ]; then
        if grep -q "^TEST PASSED tb_$bench\$" "$log" && [ "$fails" -eq 0 ]; then
            echo "PASS $bench"
        else
            echo "FAIL $bench"
            grep -m 10 "FAIL" "$log"
            status=1
        fi
    else
        if [ "$fails" -gt 0 ] && ! grep -q "^TEST PASSED" "$log"; then
            echo "CAUGHT $bench plant $plant: $(grep -m 1 FAIL "$log")"
        else
            echo "MISSED $bench plant $plant"
            status=1
        fi
    fi
done

[ "$status" -eq 0 ] && echo "CONTROL TESTS PASSED" || echo "CONTROL TESTS FAILED"
exit "$status"
