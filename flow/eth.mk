BUILD ?= build/eth
RTL := rtl/tmr.v rtl/cdc.v rtl/ram.v rtl/secded.v rtl/eth_mac.v rtl/eth_mdio.v
BENCH_RTL := $(RTL) sim/ODDRX1F.v rtl/rgmii_pad.v tb/eth/eth_bench.v
SEEDS := 1 2 3
MUTATIONS := fcs checksum tower header preamble mdio

.PHONY: eth-lint eth-test eth-mutants

# LINT
eth-lint:
	mkdir -p $(BUILD)
	verilator --lint-only -Wall tb/eth/lint.vlt $(BENCH_RTL) --top-module eth_bench

# UNIT TEST
$(BUILD)/sim/eth_bench: $(BENCH_RTL) tb/eth/eth_bench.cpp tb/eth/lint.vlt
	mkdir -p $(BUILD)/sim
	verilator --cc --exe --build -j 2 -O2 --top-module eth_bench -Mdir $(BUILD)/sim/obj \
		tb/eth/lint.vlt $(BENCH_RTL) $(CURDIR)/tb/eth/eth_bench.cpp -o eth_bench
	cp $(BUILD)/sim/obj/eth_bench $@

eth-test: eth-lint $(BUILD)/sim/eth_bench
	for seed in $(SEEDS); do \
		$(BUILD)/sim/eth_bench --seed=$$seed > $(BUILD)/sim/eth_seed$$seed.log || { tail -40 $(BUILD)/sim/eth_seed$$seed.log; exit 1; }; \
		tail -1 $(BUILD)/sim/eth_seed$$seed.log; \
		grep -q '^PASSED$$' $(BUILD)/sim/eth_seed$$seed.log || exit 1; \
	done
	$(MAKE) -f flow/eth.mk eth-mutants BUILD=$(BUILD)

# BAD INPUTS
# Each corrupts one received frame or MDIO bit. A run that passes is an error.
eth-mutants: $(BUILD)/sim/eth_bench
	for mutation in $(MUTATIONS); do \
		if $(BUILD)/sim/eth_bench --mutate=$$mutation > $(BUILD)/sim/mutant_$$mutation.log; then \
			echo "mutation $$mutation was not caught"; exit 1; \
		fi; \
		grep -q '^FAILED$$' $(BUILD)/sim/mutant_$$mutation.log || exit 1; \
		echo "$$mutation: $$(grep '^FAIL ' $(BUILD)/sim/mutant_$$mutation.log | head -3 | tr '\n' ' ')"; \
	done
