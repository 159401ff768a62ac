BUILD := build/top
JOBS ?= 12
CASE_TIMEOUT ?= 900
VERILATOR ?= verilator
IVERILOG ?= iverilog
CXXFLAGS_TB := -std=c++17 -O2 -I$(CURDIR)/model -I$(CURDIR)/tb/top

MODEL_SOURCES := model/sorter_model.cpp model/patterns.cpp model/readout_model.cpp
TB_SOURCES := tb/top/top_tb.cpp tb/top/bench.cpp tb/top/case_config.cpp tb/top/output_capture.cpp \
  tb/top/readout_check.cpp tb/top/mdio_phy.cpp tb/top/upset.cpp
SELFTEST_SOURCES := tb/top/readout_selftest.cpp tb/top/readout_check.cpp tb/top/mdio_phy.cpp
TB_HEADERS := $(wildcard tb/top/*.h model/*.h)
SIM_SOURCES = $(wildcard sim/*.v)
RTL_SOURCES = $(shell sed -e 's/\#.*//' rtl/files.f 2>/dev/null)

# Upset cases reach the RAMs and a few registers through VPI, and the PHY
# model needs the design's mdio enable
VERILATOR_FLAGS := --cc --exe --build -j 2 --timing --timescale 1ps/1ps --top-module sorter_top \
  --vpi --pins-inout-enables \
  -Wno-fatal -Wno-lint -Wno-style --x-assign unique --x-initial unique \
  -CFLAGS "$(CXXFLAGS_TB)" -MAKEFLAGS "-s"

.PHONY: model-test readout-selftest top-build top-trace-build top-test top-readout top-full top-4state top-4state-bad top-cases \
  runner-selftest

# MODEL
model-test:
	$(MAKE) -C model BUILD_DIR=$(CURDIR)/$(BUILD)/model test test-bad-input

# Decoder, packet check and PHY model on waveforms built from the model, clean and with one fault each
$(BUILD)/selftest/readout_selftest: $(SELFTEST_SOURCES) $(MODEL_SOURCES) $(TB_HEADERS)
	@mkdir -p $(dir $@)
	$(CXX) $(CXXFLAGS_TB) -Wall -Wextra $(SELFTEST_SOURCES) $(MODEL_SOURCES) -o $@

readout-selftest: $(BUILD)/selftest/readout_selftest
	$(BUILD)/selftest/readout_selftest > $(BUILD)/selftest/readout_selftest.log || { cat $(BUILD)/selftest/readout_selftest.log; exit 1; }
	@tail -1 $(BUILD)/selftest/readout_selftest.log

# VERILATED TOP
$(BUILD)/real/Vsorter_top: rtl/files.f $(RTL_SOURCES) $(SIM_SOURCES) $(TB_SOURCES) $(MODEL_SOURCES) $(TB_HEADERS) tb/top/public.vlt
	@test -s rtl/files.f || { echo "rtl/files.f is missing"; exit 1; }
	@mkdir -p $(BUILD)
	$(VERILATOR) $(VERILATOR_FLAGS) -Mdir $(BUILD)/real -o Vsorter_top tb/top/public.vlt \
	  $(SIM_SOURCES) $(RTL_SOURCES) $(abspath $(TB_SOURCES) $(MODEL_SOURCES)) > $(BUILD)/real.build.log 2>&1 \
	  || { tail -40 $(BUILD)/real.build.log; exit 1; }

top-build: model-test readout-selftest $(BUILD)/real/Vsorter_top

# The same top with waveforms of the readout, for the --trace option of the bench
$(BUILD)/trace/Vsorter_top: rtl/files.f $(RTL_SOURCES) $(SIM_SOURCES) $(TB_SOURCES) $(MODEL_SOURCES) $(TB_HEADERS) tb/top/public.vlt tb/top/trace.vlt
	@test -s rtl/files.f || { echo "rtl/files.f is missing"; exit 1; }
	@mkdir -p $(BUILD)
	$(VERILATOR) $(VERILATOR_FLAGS) --trace -Mdir $(BUILD)/trace -o Vsorter_top tb/top/public.vlt tb/top/trace.vlt \
	  $(SIM_SOURCES) $(RTL_SOURCES) $(abspath $(TB_SOURCES) $(MODEL_SOURCES)) > $(BUILD)/trace.build.log 2>&1 \
	  || { tail -40 $(BUILD)/trace.build.log; exit 1; }

top-trace-build: $(BUILD)/trace/Vsorter_top

# CASES
top-cases:
	python3 tb/top/make_cases.py tests/cases/top

top-test: top-build
	python3 tb/top/run_cases.py --binary $(BUILD)/real/Vsorter_top --logs $(BUILD)/logs/short \
	  --jobs $(JOBS) --timeout $(CASE_TIMEOUT) --known-misses tests/cases/top/known_misses.txt \
	  --flip tests/cases/top/short/edge_aligned_links.case --flip-packet tests/cases/top/short/readout_random.case \
	  tests/cases/top/short/*.case

# The readout cases alone, the check of the planted faults drawn in the
# readout files
top-readout: top-build
	python3 tb/top/run_cases.py --binary $(BUILD)/real/Vsorter_top --logs $(BUILD)/logs/readout \
	  --jobs $(JOBS) --timeout $(CASE_TIMEOUT) tests/cases/top/short/readout_random.case \
	  tests/cases/top/short/readout_busy_burst.case tests/cases/top/short/latency_raise_midrun.case

top-full: top-build
	python3 tb/top/run_cases.py --binary $(BUILD)/real/Vsorter_top --logs $(BUILD)/logs/full \
	  --jobs $(JOBS) --timeout 14400 tests/cases/top/short/*.case tests/cases/top/full/*.case

# RUNNER
# A stand-in bench prints each outcome that a listed miss can have. Only the
# failure as listed may count as a miss, and a list entry without its error
# count or a listed case that is not run must stop the runner.
RUNNER_CASES := tests/cases/runner
RUNNER := tb/top/run_cases.py

runner-selftest:
	rm -rf $(BUILD)/runner
	mkdir -p $(BUILD)/runner
	! python3 $(RUNNER) --binary $(RUNNER_CASES)/fake_bench.py --logs $(BUILD)/runner/all --jobs 3 \
	  --timeout 3 --known-misses $(RUNNER_CASES)/known_misses.txt $(RUNNER_CASES)/*.case > $(BUILD)/runner/all.log
	grep -E '^(PASS|FAIL|MISS) ' $(BUILD)/runner/all.log | cut -d' ' -f1,2 | sort | diff $(RUNNER_CASES)/expected_all.txt -
	tail -1 $(BUILD)/runner/all.log | grep -qx '1 passed, 7 failed'
	python3 $(RUNNER) --binary $(RUNNER_CASES)/fake_bench.py --logs $(BUILD)/runner/exact --jobs 3 \
	  --known-misses $(RUNNER_CASES)/as_listed.txt $(RUNNER_CASES)/as_listed.case $(RUNNER_CASES)/clean.case \
	  > $(BUILD)/runner/exact.log
	grep -q '^MISS as_listed ' $(BUILD)/runner/exact.log
	! python3 $(RUNNER) --binary $(RUNNER_CASES)/fake_bench.py --logs $(BUILD)/runner/count \
	  --known-misses $(RUNNER_CASES)/no_count.txt $(RUNNER_CASES)/as_listed.case > $(BUILD)/runner/count.log
	grep -q '^FAIL setup: .*known miss as_listed has no errors' $(BUILD)/runner/count.log
	! python3 $(RUNNER) --binary $(RUNNER_CASES)/fake_bench.py --logs $(BUILD)/runner/absent \
	  --known-misses $(RUNNER_CASES)/known_misses.txt $(RUNNER_CASES)/as_listed.case > $(BUILD)/runner/absent.log
	grep -q '^FAIL setup: known miss .* is not among the cases run' $(BUILD)/runner/absent.log
	@echo "runner self-test passed: only the listed failure of a known miss counts as a miss"

# FOUR-STATE
top-4state:
	@test -s rtl/files.f || { echo "rtl/files.f is missing"; exit 1; }
	@mkdir -p $(BUILD)
	$(IVERILOG) -g2005 -o $(BUILD)/four_state.vvp -s four_state tb/top/four_state.v $(SIM_SOURCES) $(RTL_SOURCES)
	vvp -n $(BUILD)/four_state.vvp | tee $(BUILD)/four_state.log
	@grep -q '^PASS four_state' $(BUILD)/four_state.log

# A stand-in top with busy never driven must fail the same check
top-4state-bad:
	@mkdir -p $(BUILD)
	$(IVERILOG) -g2005 -o $(BUILD)/four_state_bad.vvp -s four_state tb/top/four_state.v tb/top/unknown_busy_top.v
	vvp -n $(BUILD)/four_state_bad.vvp > $(BUILD)/four_state_bad.log
	@if grep -q '^FAIL four_state' $(BUILD)/four_state_bad.log; then \
	  echo "four-state check failed on a top with busy unknown, as it must"; \
	else echo "four-state check passed a top with busy unknown"; exit 1; fi
