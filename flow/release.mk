# Release checks outside make test: the line coverage of the top-level bench
# and its smoke case on the synthesized netlist. The bench, its sources and
# its flags are those of flow/top.mk.
include flow/top.mk
include flow/synth_whole.mk

YOSYS_ECP5 := $(shell yosys-config --datdir)/ecp5

.PHONY: release-coverage release-netlist

# LINE COVERAGE
# Every short case runs on a bench built with --coverage-line. Each run
# writes its own data file at final, and the merged data is counted per RTL
# file against 90 % of lines. The known misses must still fail as listed.
COVERAGE := $(BUILD)/coverage
COVERAGE_CASES = $(wildcard tests/cases/top/short/*.case)
COVERAGE_TARGET := 90

$(COVERAGE)/obj/Vsorter_top: rtl/files.f $(RTL_SOURCES) $(SIM_SOURCES) $(TB_SOURCES) $(MODEL_SOURCES) $(TB_HEADERS) \
		tb/top/public.vlt tb/release/line_coverage.sv tb/release/line_coverage.cpp
	@test -s rtl/files.f || { echo "rtl/files.f is missing"; exit 1; }
	@mkdir -p $(COVERAGE)
	$(VERILATOR) $(VERILATOR_FLAGS) --coverage-line -Mdir $(COVERAGE)/obj -o Vsorter_top tb/top/public.vlt \
	  $(SIM_SOURCES) $(RTL_SOURCES) tb/release/line_coverage.sv \
	  $(abspath $(TB_SOURCES) $(MODEL_SOURCES) tb/release/line_coverage.cpp) > $(COVERAGE)/build.log 2>&1 \
	  || { tail -40 $(COVERAGE)/build.log; exit 1; }

release-coverage: $(COVERAGE)/obj/Vsorter_top
	rm -rf $(COVERAGE)/data $(COVERAGE)/logs $(COVERAGE)/annotated $(COVERAGE)/coverage.dat $(COVERAGE)/coverage.info
	mkdir -p $(COVERAGE)/data
	LINE_COVERAGE_DIR=$(abspath $(COVERAGE)/data) python3 tb/top/run_cases.py --binary $< --logs $(COVERAGE)/logs \
	  --jobs $(JOBS) --timeout $(CASE_TIMEOUT) --known-misses tests/cases/top/known_misses.txt $(COVERAGE_CASES) \
	  > $(COVERAGE)/cases.log; echo $$? > $(COVERAGE)/cases.status
	cat $(COVERAGE)/cases.log
	verilator_coverage --write $(COVERAGE)/coverage.dat $(COVERAGE)/data/*.dat
	verilator_coverage --write-info $(COVERAGE)/coverage.info $(COVERAGE)/coverage.dat
	verilator_coverage --annotate $(COVERAGE)/annotated $(COVERAGE)/coverage.dat > $(COVERAGE)/annotate.log && tail -1 $(COVERAGE)/annotate.log
	python3 flow/line_coverage.py --info $(COVERAGE)/coverage.info --files rtl/files.f --target $(COVERAGE_TARGET) \
	  > $(COVERAGE)/line_coverage.txt; cat $(COVERAGE)/line_coverage.txt
	@runs=$$(ls $(COVERAGE)/data | grep -c '\.dat$$'); echo "coverage files from $$runs of $(words $(COVERAGE_CASES)) cases"; \
	  test $$runs -eq $(words $(COVERAGE_CASES)) || { echo "FAIL line coverage: a case wrote no coverage"; exit 1; }
	@test "$$(cat $(COVERAGE)/cases.status)" = 0 || { echo "FAIL line coverage: cases failed beyond the listed misses"; exit 1; }
	@grep -q '^PASS line coverage' $(COVERAGE)/line_coverage.txt

# NETLIST SMOKE CASE
# The netlist is synthesized as in flow/full.mk and simulated with Yosys' ECP5
# cell models, our own models of the clock and I/O primitives (sim/), and
# behavioural models of DP16KD, whose Yosys model is empty, and MULT18X18D,
# which Yosys gives only as a black box. The netlist has no RAM or register
# under its RTL name, so the bench is linked with an upset stand-in that
# leaves every RAM at its INITVAL of zero and fails any other access, and the
# smoke case needs only the pins.
NETLIST := $(BUILD)/netlist
SMOKE_CASE := tests/cases/top/short/readout_random.case
SMOKE_TIMEOUT ?= 3600
NETLIST_TB_SOURCES := $(filter-out tb/top/upset.cpp,$(TB_SOURCES)) tb/release/netlist_upset.cpp

$(NETLIST)/sorter_top.v: rtl/files.f $(RTL_SOURCES) flow/synth_whole.mk
	@test -s rtl/files.f || { echo "rtl/files.f is missing"; exit 1; }
	@mkdir -p $(NETLIST)
	TMPDIR=/tmp yosys -q -l $(NETLIST)/synth.log -p "read_verilog $(RTL_SOURCES); $(call synth_whole); \
	  write_verilog -noattr $@.tmp"
	mv $@.tmp $@

$(NETLIST)/cells_sim.v:
	@mkdir -p $(NETLIST)
	test -f $(YOSYS_ECP5)/cells_sim.v
	sed '/^module DP16KD(/,/^endmodule/d' $(YOSYS_ECP5)/cells_sim.v > $@
	! grep -q 'module DP16KD' $@

$(NETLIST)/obj/Vsorter_top: $(NETLIST)/sorter_top.v $(NETLIST)/cells_sim.v tb/release/netlist_cells.v $(SIM_SOURCES) \
		$(NETLIST_TB_SOURCES) $(MODEL_SOURCES) $(TB_HEADERS)
	$(VERILATOR) $(filter-out --vpi,$(VERILATOR_FLAGS)) -O1 -Wno-MULTIDRIVEN -Wno-UNOPTFLAT -Wno-SPECIFYIGN \
	  -I$(YOSYS_ECP5) -Mdir $(NETLIST)/obj -o Vsorter_top $(NETLIST)/cells_sim.v tb/release/netlist_cells.v $(SIM_SOURCES) \
	  $(NETLIST)/sorter_top.v $(abspath $(NETLIST_TB_SOURCES) $(MODEL_SOURCES)) > $(NETLIST)/build.log 2>&1 \
	  || { tail -40 $(NETLIST)/build.log; exit 1; }

# The same case with one decoded packet byte inverted must fail on exactly
# that byte and the FCS
release-netlist: $(NETLIST)/obj/Vsorter_top
	python3 tb/top/run_cases.py --binary $< --logs $(NETLIST)/logs --jobs 2 --timeout $(SMOKE_TIMEOUT) \
	  --flip-packet $(SMOKE_CASE) $(SMOKE_CASE)
