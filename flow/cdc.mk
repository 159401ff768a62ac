# Routed clock-crossing check and its self-test on small two-clock designs.
# Run from the repository root, for example make -f flow/cdc.mk cdc-selftest.

CDC_BUILD := build/cdc/cases
CDC_CASES := tests/cases/cdc
PNR := nextpnr-ecp5 --85k --package CABGA554 --speed 7 --seed 1 --threads 2

.PHONY: cdc-selftest
.SECONDARY:

# SYNTHESIS
$(CDC_BUILD)/%/netlist.json: $(CDC_CASES)/%.v rtl/cdc.v
	mkdir -p $(@D)
	TMPDIR=/tmp yosys -q -l $(@D)/synth.log \
		-p "read_verilog $< rtl/cdc.v; synth_ecp5 -abc9 -top $* -json $@"

# PLACE AND ROUTE
# The report must carry --detailed-timing-report, because the routed JSON
# itself holds the wires of each net but no delays.
$(CDC_BUILD)/%/routed.json: $(CDC_BUILD)/%/netlist.json $(CDC_CASES)/cases.lpf
	$(PNR) --json $< --lpf $(CDC_CASES)/cases.lpf --write $@ \
		--report $(@D)/report.json --detailed-timing-report --log $(@D)/pnr.log > /dev/null 2>&1 \
		|| (tail -20 $(@D)/pnr.log; exit 1)

# The skewed case is the passing FIFO with one write pointer bit pulled across
# the die, on faster clocks so that the route is well over the 6.67 ns bound.
$(CDC_BUILD)/skewed_gray/routed.json: $(CDC_BUILD)/fifo_good/netlist.json $(CDC_CASES)/skew.lpf \
		$(CDC_CASES)/skew_place.py
	mkdir -p $(@D)
	$(PNR) --json $< --lpf $(CDC_CASES)/skew.lpf --pre-place $(CDC_CASES)/skew_place.py --write $@ \
		--report $(@D)/report.json --detailed-timing-report --log $(@D)/pnr.log > /dev/null 2>&1 \
		|| (tail -20 $(@D)/pnr.log; exit 1)

$(CDC_BUILD)/unrouted/placed.json: $(CDC_BUILD)/fifo_good/netlist.json $(CDC_CASES)/cases.lpf
	mkdir -p $(@D)
	$(PNR) --json $< --lpf $(CDC_CASES)/cases.lpf --no-route --write $@ \
		--report $(@D)/report.json --detailed-timing-report --log $(@D)/pnr.log > /dev/null 2>&1 \
		|| (tail -20 $(@D)/pnr.log; exit 1)

# SELF-TEST
# Exit status 1 is a crossing that breaks the rules and 2 an input the check
# cannot use. Each bad case must fail with its own status and message.
CDC_ROUTED := $(foreach case,fifo_good direct_crossing logic_crossing skewed_gray lutram_crossing ram_fifo \
	ram_wrong_clock tmr_good tmr_vote_front tmr_unvoted tmr_missing,$(CDC_BUILD)/$(case)/routed.json)

cdc-selftest: $(CDC_ROUTED) $(CDC_BUILD)/unrouted/placed.json
	python3 flow/check_cdc.py $(CDC_BUILD)/fifo_good/routed.json \
		--pair clk_a:clk_b --pair clk_b:clk_a --pair "pin request:clk_a" > $(CDC_BUILD)/fifo_good/check.log
	grep -q "21 crossings in 3 clock pairs, 0 failures" $(CDC_BUILD)/fifo_good/check.log
	@echo "pass  fifo_good: every crossing synchronized and bounded"

	python3 flow/check_cdc.py $(CDC_BUILD)/direct_crossing/routed.json > $(CDC_BUILD)/direct_crossing/check.log; \
		test $$? -eq 1
	grep -q "count\[0\] into sampled\[0\]: load sampled\[0\] carries no async_reg" $(CDC_BUILD)/direct_crossing/check.log
	@echo "pass  direct_crossing rejected"

	python3 flow/check_cdc.py $(CDC_BUILD)/logic_crossing/routed.json > $(CDC_BUILD)/logic_crossing/check.log; \
		test $$? -eq 1
	grep -q "into combined_meta: logic lies between" $(CDC_BUILD)/logic_crossing/check.log
	grep -q "into single_meta: first flop single_meta feeds" $(CDC_BUILD)/logic_crossing/check.log
	@echo "pass  logic_crossing rejected for logic and for a single flop"

	python3 flow/check_cdc.py $(CDC_BUILD)/lutram_crossing/routed.json > $(CDC_BUILD)/lutram_crossing/check.log; \
		test $$? -eq 1
	grep -q "FAIL clk_a -> clk_b: store.* into result: logic lies between" $(CDC_BUILD)/lutram_crossing/check.log
	@echo "pass  lutram_crossing rejected: a distributed RAM word read on another clock"

	python3 flow/check_cdc.py $(CDC_BUILD)/ram_fifo/routed.json > $(CDC_BUILD)/ram_fifo/check.log
	grep -q "0 failures, 0 delays waived as not timed, 1 block RAM words not bounded" $(CDC_BUILD)/ram_fifo/check.log
	grep -q "pass ram word .* port A *-> memory.0.0.DOB" $(CDC_BUILD)/ram_fifo/check.log
	@echo "pass  ram_fifo: pseudo dual-port read word on the read clock, the RAM word listed"

	python3 flow/check_cdc.py $(CDC_BUILD)/ram_wrong_clock/routed.json > $(CDC_BUILD)/ram_wrong_clock/check.log; \
		test $$? -eq 1
	grep -q "FAIL clk_b -> clk_a: memory.0.0 into result: logic lies between" $(CDC_BUILD)/ram_wrong_clock/check.log
	@echo "pass  ram_wrong_clock rejected: a read word taken on the write clock"

	python3 flow/check_cdc.py $(CDC_BUILD)/tmr_good/routed.json > $(CDC_BUILD)/tmr_good/check.log
	grep -q "1 triplicated registers (2 bits) cross copy by copy, 1 of them into a vote" $(CDC_BUILD)/tmr_good/check.log
	grep -q " 0 failures" $(CDC_BUILD)/tmr_good/check.log
	@echo "pass  tmr_good: a synchronizer per copy and a vote after them"

	python3 flow/check_cdc.py $(CDC_BUILD)/tmr_vote_front/routed.json > $(CDC_BUILD)/tmr_vote_front/check.log; \
		test $$? -eq 1
	grep -q "into crossing.meta\[0\]: a vote of the copies of state lies in front of the synchronizer" \
		$(CDC_BUILD)/tmr_vote_front/check.log
	@echo "pass  tmr_vote_front rejected: a vote in front of a synchronizer"

	python3 flow/check_cdc.py $(CDC_BUILD)/tmr_unvoted/routed.json > $(CDC_BUILD)/tmr_unvoted/check.log; \
		test $$? -eq 1
	grep -q "synchronized copy b of state reaches shortcut.* used without a vote" $(CDC_BUILD)/tmr_unvoted/check.log
	@echo "pass  tmr_unvoted rejected: a synchronized copy used alone"

	python3 flow/check_cdc.py $(CDC_BUILD)/tmr_missing/routed.json > $(CDC_BUILD)/tmr_missing/check.log; \
		test $$? -eq 1
	grep -q "state crosses into clk_b with 2, 2, 0 synchronizers" $(CDC_BUILD)/tmr_missing/check.log
	@echo "pass  tmr_missing rejected: a copy without its synchronizer"

	python3 flow/check_cdc.py $(CDC_BUILD)/skewed_gray/routed.json > $(CDC_BUILD)/skewed_gray/check.log; \
		test $$? -eq 1
	grep -q "write_gray\[2\] into write_gray_sync.meta\[2\]: routed delay .* is not under the bound of 6.666 ns" \
		$(CDC_BUILD)/skewed_gray/check.log
	grep -q "1 failures" $(CDC_BUILD)/skewed_gray/check.log
	@echo "pass  skewed_gray rejected on its one long pointer bit"

	python3 flow/check_cdc.py $(CDC_BUILD)/fifo_good/routed.json --pair clk_a:clk_b \
		> $(CDC_BUILD)/fifo_good/pairs.log; test $$? -eq 1
	grep -q "clk_b -> clk_a: read_gray.* is not an expected crossing" $(CDC_BUILD)/fifo_good/pairs.log
	python3 flow/check_cdc.py $(CDC_BUILD)/fifo_good/routed.json --pair clk_a:clk_b --pair clk_b:clk_a \
		--pair "pin request:clk_a" --pair clk_b:clk_c > $(CDC_BUILD)/fifo_good/pairs.log; test $$? -eq 1
	grep -q "clk_b -> clk_c: expected crossing pair has no crossing" $(CDC_BUILD)/fifo_good/pairs.log
	@echo "pass  unexpected and missing clock pairs rejected"

	python3 flow/check_cdc.py $(CDC_BUILD)/fifo_good/routed.json --bound clk_a:clk_b=1.0 \
		> $(CDC_BUILD)/fifo_good/tight.log; test $$? -eq 1
	grep -q "full_pulse.toggle into full_pulse.meta\[0\]: routed delay .* is not under the bound of 1.000 ns" \
		$(CDC_BUILD)/fifo_good/tight.log
	grep -q "storage.* into captured\[0\]: routed delay .* is not under the bound of 1.000 ns" \
		$(CDC_BUILD)/fifo_good/tight.log
	@echo "pass  synchronizer and FIFO entry bounds enforced when lowered"

	python3 $(CDC_CASES)/corrupt.py move-clock $(CDC_BUILD)/fifo_good/routed.json $(CDC_BUILD)/fifo_good/moved.json
	python3 flow/check_cdc.py $(CDC_BUILD)/fifo_good/moved.json --report $(CDC_BUILD)/fifo_good/report.json \
		> $(CDC_BUILD)/fifo_good/moved.log; test $$? -eq 1
	grep -q "report shows a crossing into write_gray_sync.meta_TRELLIS_FF_Q.M that the netlist walk missed" \
		$(CDC_BUILD)/fifo_good/moved.log
	@echo "pass  crossing seen only by the report rejected"

	python3 $(CDC_CASES)/corrupt.py drop-delays $(CDC_BUILD)/fifo_good/report.json $(CDC_BUILD)/fifo_good/no_delays.json
	python3 flow/check_cdc.py $(CDC_BUILD)/fifo_good/routed.json --report $(CDC_BUILD)/fifo_good/no_delays.json \
		> $(CDC_BUILD)/fifo_good/no_delays.log; test $$? -eq 2
	grep -q "has no detailed_net_timings" $(CDC_BUILD)/fifo_good/no_delays.log
	@echo "pass  report without routed delays rejected"

	python3 $(CDC_CASES)/corrupt.py unknown-cell $(CDC_BUILD)/fifo_good/routed.json $(CDC_BUILD)/fifo_good/mystery.json
	python3 flow/check_cdc.py $(CDC_BUILD)/fifo_good/mystery.json --report $(CDC_BUILD)/fifo_good/report.json \
		> $(CDC_BUILD)/fifo_good/mystery.log; test $$? -eq 2
	grep -q "has type TRELLIS_MYSTERY, which the check does not know" $(CDC_BUILD)/fifo_good/mystery.log
	@echo "pass  unknown cell type rejected"

	python3 flow/check_cdc.py $(CDC_BUILD)/unrouted/placed.json > $(CDC_BUILD)/unrouted/check.log; test $$? -eq 2
	grep -q "was not routed" $(CDC_BUILD)/unrouted/check.log
	@echo "pass  placed but unrouted JSON rejected"

	python3 flow/check_cdc.py $(CDC_BUILD)/fifo_good/routed.json --report $(CDC_BUILD)/skewed_gray/report.json \
		> $(CDC_BUILD)/fifo_good/other_run.log; test $$? -eq 2
	grep -q "not from the same run" $(CDC_BUILD)/fifo_good/other_run.log
	@echo "pass  report of another run rejected"

	head -c 4000 $(CDC_BUILD)/fifo_good/routed.json > $(CDC_BUILD)/fifo_good/truncated.json
	python3 flow/check_cdc.py $(CDC_BUILD)/fifo_good/truncated.json --report $(CDC_BUILD)/fifo_good/report.json \
		> $(CDC_BUILD)/fifo_good/truncated.log; test $$? -eq 2
	grep -q "cannot parse routed JSON" $(CDC_BUILD)/fifo_good/truncated.log
	@echo "pass  truncated JSON rejected"
	@echo "cdc-selftest: all cases behaved as required"

# CLOCK MONITOR
MONITOR_BUILD := build/cdc/monitor
MONITOR_SOURCES := tb/monitor/tb_clock_monitor.v rtl/clock_monitor.v rtl/cdc.v rtl/tmr.v
MONITOR_CHECKS := power_up restart_held independent busy_release busy_inputs upset reset restart_follows

.PHONY: monitor-test

$(MONITOR_BUILD)/tb.vvp: $(MONITOR_SOURCES)
	mkdir -p $(@D)
	iverilog -g2005 -s tb_clock_monitor -o $@ $(MONITOR_SOURCES)

$(MONITOR_BUILD)/verilator/Vtb_clock_monitor: $(MONITOR_SOURCES)
	mkdir -p $(@D)
	verilator --binary --timing -j 2 --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style \
		--top-module tb_clock_monitor -Mdir $(@D) $(MONITOR_SOURCES) > $(@D)/build.log

# Each derived figure is shown to matter by a monitor built with a wrong one:
# a 3 us window misses the 2 us busy limit, an 8-cycle window loses a slow
# clock, and a 2 us or 20 us qualification returns a clock too soon or late.
monitor-test: $(MONITOR_BUILD)/tb.vvp $(MONITOR_BUILD)/verilator/Vtb_clock_monitor
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-PROCASSINIT --top-module clock_monitor \
		rtl/clock_monitor.v rtl/cdc.v rtl/tmr.v
	vvp -n $(MONITOR_BUILD)/tb.vvp > $(MONITOR_BUILD)/icarus.log
	$(MONITOR_BUILD)/verilator/Vtb_clock_monitor > $(MONITOR_BUILD)/verilator.log
	grep -h "worst busy latency" $(MONITOR_BUILD)/icarus.log
	grep -h "clock_monitor: [0-9]* passed, 0 failed" $(MONITOR_BUILD)/icarus.log
	grep -h "clock_monitor: [0-9]* passed, 0 failed" $(MONITOR_BUILD)/verilator.log
	set -e; for mutation in WINDOW=150:busy_latency WINDOW=8:slow_clock QUALIFY=100:qualify_early \
			QUALIFY=1000:qualify_late; do \
		setting=$${mutation%%:*}; label=$${mutation#*:}; \
		iverilog -g2005 -Ptb_clock_monitor.$$setting -s tb_clock_monitor \
			-o $(MONITOR_BUILD)/mutant.vvp $(MONITOR_SOURCES); \
		vvp -n $(MONITOR_BUILD)/mutant.vvp > $(MONITOR_BUILD)/mutant_$$label.log; \
		grep -q "FAIL  $$label:" $(MONITOR_BUILD)/mutant_$$label.log; \
		echo "pass  monitor with $$setting fails $$label"; \
	done
	set -e; for label in $(MONITOR_CHECKS); do \
		vvp -n $(MONITOR_BUILD)/tb.vvp +corrupt=$$label > $(MONITOR_BUILD)/corrupt_$$label.log; \
		grep -q "FAIL  $$label:" $(MONITOR_BUILD)/corrupt_$$label.log; \
		echo "pass  corrupted $$label check fails"; \
	done
