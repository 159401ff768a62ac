BUILD := build/lane
RTL := rtl/tmr.v rtl/sorted_list.v rtl/candidate_lane.v rtl/lane_array.v
SEEDS := 1 2 3
OOC_SEEDS := 1 2

.PHONY: lane-lint lane-test lane-mutants lane-ooc lane-ooc-lane

# LINT
lane-lint:
	mkdir -p $(BUILD)
	verilator --lint-only -Wall tb/lane/lint.vlt $(RTL) --top-module lane_array
	iverilog -g2005 -Wall -o $(BUILD)/lint.vvp $(RTL)

# UNIT TESTS
$(BUILD)/sim/lane_bench: $(RTL) tb/lane/lane_bench.v tb/lane/lane_bench.cpp tb/lane/lint.vlt tb/lane/bench.vlt
	mkdir -p $(BUILD)/sim
	verilator --cc --exe --build --vpi -j 2 -O2 --top-module lane_bench -Mdir $(BUILD)/sim/obj \
		tb/lane/lint.vlt tb/lane/bench.vlt tb/lane/lane_bench.v $(RTL) $(CURDIR)/tb/lane/lane_bench.cpp -o lane_bench
	cp $(BUILD)/sim/obj/lane_bench $@

$(BUILD)/sim/sorted_list_tb.vvp: rtl/sorted_list.v tb/lane/sorted_list_tb.v
	mkdir -p $(BUILD)/sim
	iverilog -g2005 -Wall -o $@ tb/lane/sorted_list_tb.v rtl/sorted_list.v

lane-test: lane-lint $(BUILD)/sim/lane_bench $(BUILD)/sim/sorted_list_tb.vvp
	vvp -n $(BUILD)/sim/sorted_list_tb.vvp > $(BUILD)/sim/sorted_list.log
	tail -2 $(BUILD)/sim/sorted_list.log
	grep -q '^PASSED$$' $(BUILD)/sim/sorted_list.log
	for seed in $(SEEDS); do \
		$(BUILD)/sim/lane_bench --seed=$$seed > $(BUILD)/sim/lane_seed$$seed.log || exit 1; \
		tail -1 $(BUILD)/sim/lane_seed$$seed.log; \
		grep -q '^PASSED$$' $(BUILD)/sim/lane_seed$$seed.log || exit 1; \
	done

# BAD INPUTS
# Every check must fail on at least one of these. A run that passes is an error.
MUTATIONS := tower list_order latency event_number timing densest tie seam ring saturated block \
	isolation threshold link reset upset_single upset_double upset_unmarked rewrite

lane-mutants: $(BUILD)/sim/lane_bench
	iverilog -g2005 -DDRAIN=1 -o $(BUILD)/sim/sorted_list_short.vvp tb/lane/sorted_list_tb.v rtl/sorted_list.v
	vvp -n $(BUILD)/sim/sorted_list_short.vvp > $(BUILD)/sim/mutant_drain.log
	grep -q '^FAILED$$' $(BUILD)/sim/mutant_drain.log
	@echo "drain 1: $$(grep -c '^FAIL ' $(BUILD)/sim/mutant_drain.log) failures shown"
	iverilog -g2005 -DUPSET_SWAP=1 -o $(BUILD)/sim/sorted_list_swap.vvp tb/lane/sorted_list_tb.v rtl/sorted_list.v
	vvp -n $(BUILD)/sim/sorted_list_swap.vvp > $(BUILD)/sim/mutant_upset_swap.log
	grep -q '^FAILED$$' $(BUILD)/sim/mutant_upset_swap.log
	@echo "upset swap: $$(grep -c '^FAIL ' $(BUILD)/sim/mutant_upset_swap.log) failures shown"
	for mutation in $(MUTATIONS); do \
		if $(BUILD)/sim/lane_bench --mutate=$$mutation > $(BUILD)/sim/mutant_$$mutation.log; then \
			echo "mutation $$mutation was not caught"; exit 1; \
		fi; \
		grep -q '^FAILED$$' $(BUILD)/sim/mutant_$$mutation.log || exit 1; \
		echo "$$mutation: $$(awk '/checked/ && $$(NF-1) != 0 {sub(/ +[0-9]+ checked.*/, ""); printf "%s, ", $$0}' \
			$(BUILD)/sim/mutant_$$mutation.log)"; \
	done

# OUT OF CONTEXT
# Each unit must close at 100 MHz alone, a third above clk_alg.
$(BUILD)/ooc/lane_array.json: $(RTL)
	mkdir -p $(BUILD)/ooc
	TMPDIR=/tmp yosys -q -l $(BUILD)/ooc/synth_array.log \
		-p "read_verilog $(RTL); synth_ecp5 -nowidelut -top lane_array -json $@; tee -o $(BUILD)/ooc/stat_array.txt stat"

$(BUILD)/ooc/candidate_lane.json: rtl/candidate_lane.v
	mkdir -p $(BUILD)/ooc
	TMPDIR=/tmp yosys -q -l $(BUILD)/ooc/synth_lane.log \
		-p "read_verilog rtl/candidate_lane.v; chparam -set LANE 0 candidate_lane; \
		    synth_ecp5 -nowidelut -top candidate_lane -json $@; tee -o $(BUILD)/ooc/stat_lane.txt stat"

NEXTPNR := nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --freq 100

lane-ooc: $(BUILD)/ooc/lane_array.json
	for seed in $(OOC_SEEDS); do \
		$(NEXTPNR) --json $< --seed $$seed --report $(BUILD)/ooc/array_seed$$seed.json \
			--log $(BUILD)/ooc/array_seed$$seed.log > /dev/null 2>&1 & \
	done; wait
	grep -H "Max frequency for clock" $(BUILD)/ooc/array_seed*.log
	for seed in $(OOC_SEEDS); do \
		grep -q "PASS at 100.00 MHz" $(BUILD)/ooc/array_seed$$seed.log || exit 1; \
	done

lane-ooc-lane: $(BUILD)/ooc/candidate_lane.json
	for seed in $(OOC_SEEDS); do \
		$(NEXTPNR) --json $< --seed $$seed --report $(BUILD)/ooc/lane_seed$$seed.json \
			--log $(BUILD)/ooc/lane_seed$$seed.log > /dev/null 2>&1 & \
	done; wait
	grep -H "Max frequency for clock" $(BUILD)/ooc/lane_seed*.log
	for seed in $(OOC_SEEDS); do \
		grep -q "PASS at 100.00 MHz" $(BUILD)/ooc/lane_seed$$seed.log || exit 1; \
	done
