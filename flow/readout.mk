# Readout: lint, unit tests with their planted faults, and out-of-context timing.
# Run from the repository root, for example make -f flow/readout.mk readout-test BUILD=build/readout.

BUILD := build/readout
RTL := rtl/readout.v rtl/readout_column.v rtl/readout_slots.v rtl/readout_buffer.v rtl/readout_decision.v \
	rtl/readout_registers.v rtl/link_fifo.v rtl/ram.v rtl/secded.v rtl/tmr.v rtl/cdc.v
SEEDS := 1 2 3

.PHONY: readout-lint readout-test readout-ooc

# LINT
readout-lint:
	mkdir -p $(BUILD)
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-PINCONNECTEMPTY -Wno-PINMISSING -Wno-PROCASSINIT \
		-Wno-UNUSEDSIGNAL --top-module readout $(RTL)

# UNIT TESTS
readout-test: readout-lint
	sh tb/readout/run_tests.sh $(BUILD)/sim

# OUT OF CONTEXT
# Every clock is timed a third above its own rate: clk_eth 166 MHz, clk_alg
# 100 MHz, both link clocks 133 MHz and clk_hk 66 MHz.
$(BUILD)/ooc/readout.json: $(RTL)
	mkdir -p $(BUILD)/ooc
	TMPDIR=/tmp yosys -q -l $(BUILD)/ooc/synth.log \
		-p "read_verilog $(RTL); synth_ecp5 -top readout -json $@; tee -o $(BUILD)/ooc/stat.txt stat"

$(BUILD)/ooc/clocks.py:
	mkdir -p $(BUILD)/ooc
	printf 'ctx.addClock("clk_eth", 166)\nctx.addClock("clk_alg", 100)\nctx.addClock("clk_link_l", 133)\nctx.addClock("clk_link_r", 133)\nctx.addClock("clk_hk", 66)\n' > $@

# nextpnr uses one core, so the seeds run side by side. A seed that misses a
# clock still writes its report, and the timing check gives the verdict.
readout-ooc: $(BUILD)/ooc/readout.json $(BUILD)/ooc/clocks.py
	for seed in $(SEEDS); do \
		rm -f $(BUILD)/ooc/report_$$seed.json; \
		nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --threads 1 --seed $$seed \
			--json $< --pre-pack $(BUILD)/ooc/clocks.py --report $(BUILD)/ooc/report_$$seed.json \
			--log $(BUILD)/ooc/pnr_$$seed.log > /dev/null 2>&1 & \
	done; wait
	grep -E "^\s+[0-9]+ +(LUT4|TRELLIS_FF|DP16KD|CCU2C|PFUMX|L6MUX21)$$" $(BUILD)/ooc/stat.txt | tail -6
	status=0; for seed in $(SEEDS); do \
		echo "seed $$seed"; \
		grep -q "Program finished normally" $(BUILD)/ooc/pnr_$$seed.log || { tail -5 $(BUILD)/ooc/pnr_$$seed.log; status=1; continue; }; \
		python3 flow/check_timing.py $(BUILD)/ooc/report_$$seed.json clk_eth=166 clk_alg=100 \
			clk_link_l=133 clk_link_r=133 clk_hk=66 --log $(BUILD)/ooc/pnr_$$seed.log || status=1; \
	done; exit $$status
