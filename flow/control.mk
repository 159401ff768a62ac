BUILD ?= build/control
OOC := $(BUILD)/ooc
SEEDS := 1 2
NEXTPNR := nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --threads 1

ALG_RTL := rtl/tmr.v rtl/crc16.v rtl/merge.v rtl/output_framer.v tb/control/ooc/ooc_alg.v
HK_RTL := rtl/tmr.v rtl/cdc.v rtl/secded.v rtl/spi_slave.v rtl/register_file.v rtl/coeff_scrubber.v \
	tb/control/ooc/ooc_hk.v
CONFIG_RTL := rtl/tmr.v rtl/cdc.v rtl/alg_config.v

.PHONY: control-test control-ooc control-link

# UNIT TESTS
control-test:
	CONTROL_BUILD=$(CURDIR)/$(BUILD) JOBS=2 tb/control/run_tests.sh
	JOBS=2 tb/control/run_event_control.sh $(BUILD)/event_control

# SCRUBBER AGAINST THE LINK SIDE
# The scrubber walks the left side's RAMs while all 16 pairs align and send
# frames. A run takes about 20 minutes, so it stays out of control-test. The
# planted run forces the write window open and must fail.
LINK_SIM := $(BUILD)/sim/scrubber_link.vvp
LINK_SOURCES := tb/control/tb_scrubber_link.v tb/link/link_source.v rtl/link_side.v rtl/link_receiver.v \
	rtl/calibration.v rtl/link_fifo.v rtl/crc16.v rtl/coeff_port.v rtl/secded.v rtl/ram.v rtl/tmr.v rtl/cdc.v \
	rtl/coeff_scrubber.v

control-link:
	mkdir -p $(BUILD)/sim
	iverilog -g2005 -Wall -o $(LINK_SIM) $(LINK_SOURCES) 2> $(BUILD)/sim/build_scrubber_link.log
	! grep -v "timescale\|inherit" $(BUILD)/sim/build_scrubber_link.log | grep .
	for plant in none window; do \
		timeout 3600 vvp -n $(LINK_SIM) +plant=$$plant > $(BUILD)/sim/run_scrubber_link_$$plant.log 2>&1 & \
	done; wait
	grep -q "^TEST PASSED tb_scrubber_link$$" $(BUILD)/sim/run_scrubber_link_none.log
	! grep FAIL $(BUILD)/sim/run_scrubber_link_none.log
	grep -m 1 FAIL $(BUILD)/sim/run_scrubber_link_window.log
	! grep -q "^TEST PASSED" $(BUILD)/sim/run_scrubber_link_window.log
	@echo "CONTROL LINK PASSED"

# SYNTHESIS
$(OOC)/alg.json: $(ALG_RTL)
	mkdir -p $(OOC)
	TMPDIR=/tmp yosys -q -l $(OOC)/synth_alg.log \
		-p "read_verilog $(ALG_RTL); synth_ecp5 -abc9 -top ooc_alg -json $@; tee -o $(OOC)/stat_alg.txt stat"

$(OOC)/hk.json: $(HK_RTL)
	mkdir -p $(OOC)
	TMPDIR=/tmp yosys -q -l $(OOC)/synth_hk.log \
		-p "read_verilog $(HK_RTL); synth_ecp5 -abc9 -top ooc_hk -json $@; tee -o $(OOC)/stat_hk.txt stat"

$(OOC)/config.json: $(CONFIG_RTL)
	mkdir -p $(OOC)
	TMPDIR=/tmp yosys -q -l $(OOC)/synth_config.log \
		-p "read_verilog $(CONFIG_RTL); synth_ecp5 -abc9 -top alg_config -json $@; tee -o $(OOC)/stat_config.txt stat"

# PLACE AND ROUTE
# clk_alg blocks must close at 100 MHz and clk_hk blocks at 66 MHz, a third
# above their clocks. Every clock of every run must pass on every seed, and a
# run without a frequency line counts as a failure.
$(OOC)/alg_seed%.log: $(OOC)/alg.json
	$(NEXTPNR) --json $< --freq 100 --seed $* --report $(OOC)/alg_seed$*.json --log $@ > /dev/null 2>&1

$(OOC)/hk_seed%.log: $(OOC)/hk.json tb/control/ooc/ooc_hk_clocks.py
	$(NEXTPNR) --json $< --pre-pack tb/control/ooc/ooc_hk_clocks.py --seed $* \
		--report $(OOC)/hk_seed$*.json --log $@ > /dev/null 2>&1

$(OOC)/config_seed%.log: $(OOC)/config.json
	$(NEXTPNR) --json $< --freq 100 --seed $* --report $(OOC)/config_seed$*.json --log $@ > /dev/null 2>&1

OOC_LOGS := $(foreach seed,$(SEEDS),$(OOC)/alg_seed$(seed).log $(OOC)/hk_seed$(seed).log $(OOC)/config_seed$(seed).log)

control-ooc:
	$(MAKE) -f flow/control.mk -j 2 $(OOC_LOGS)
	for log in $(OOC_LOGS); do \
		grep -q "Program finished normally" $$log || { echo "FAIL $$log did not finish"; exit 1; }; \
		sed -n '/Routing complete/,$$p' $$log | grep "Max frequency for clock" > $$log.routed; \
		grep -H . $$log.routed || { echo "FAIL $$log has no routed frequency"; exit 1; }; \
		! grep FAIL $$log.routed || exit 1; \
	done
	for seed in $(SEEDS); do \
		grep -q "clock *'clk_hk'.*PASS at 66.00 MHz" $(OOC)/hk_seed$$seed.log.routed || exit 1; \
		grep -q "clock *'clk_alg'.*PASS at 100.00 MHz" $(OOC)/alg_seed$$seed.log.routed || exit 1; \
		grep -q "clock *'clk'.*PASS at 100.00 MHz" $(OOC)/config_seed$$seed.log.routed || exit 1; \
	done
	@echo "CONTROL OOC PASSED"

# CROSSING OF THE SET
# The staged set, target and pending of clk_hk registers cross into
# alg_config, routed on seed 1 and checked by check_cdc. Every copy of the
# 161 bits must pass its own synchronizer and meet its copies in a vote. The
# same run checked with a bound of 0.5 ns must fail.
CDC_RTL := rtl/tmr.v rtl/cdc.v rtl/alg_config.v tb/control/ooc/ooc_config_cdc.v

.PHONY: control-cdc

$(OOC)/config_cdc.json: $(CDC_RTL)
	mkdir -p $(OOC)
	TMPDIR=/tmp yosys -q -l $(OOC)/synth_config_cdc.log \
		-p "read_verilog $(CDC_RTL); synth_ecp5 -abc9 -top ooc_config_cdc -json $@"

$(OOC)/config_cdc_routed.json: $(OOC)/config_cdc.json tb/control/ooc/ooc_config_cdc_clocks.py
	$(NEXTPNR) --json $< --pre-pack tb/control/ooc/ooc_config_cdc_clocks.py --seed 1 --write $@ \
		--report $(OOC)/config_cdc_report.json --detailed-timing-report --log $(OOC)/config_cdc.log > /dev/null 2>&1

control-cdc: $(OOC)/config_cdc_routed.json
	python3 flow/check_cdc.py $< --report $(OOC)/config_cdc_report.json --pair clk_hk:clk_alg \
		> $(OOC)/config_cdc_check.log || { cat $(OOC)/config_cdc_check.log; exit 1; }
	grep -q " 0 failures" $(OOC)/config_cdc_check.log
	grep -q "3 triplicated registers (161 bits) cross copy by copy, 3 of them into a vote" $(OOC)/config_cdc_check.log
	tail -n 2 $(OOC)/config_cdc_check.log
	python3 flow/check_cdc.py $< --report $(OOC)/config_cdc_report.json --pair clk_hk:clk_alg \
		--bound clk_hk:clk_alg=0.5 > $(OOC)/config_cdc_tight.log; test $$? -eq 1
	grep -q "is not under the bound of 0.500 ns" $(OOC)/config_cdc_tight.log
	@echo "pass  a 0.5 ns bound on the set crossing fails"
	@echo "CONTROL CDC PASSED"

# AREA
# Each unit is synthesized alone with -nowidelut, as the unit budgets were
# set, and a CCU2C counts as two LUT4. A stat file without a LUT4 or
# flip-flop line fails the check.
AREA := $(BUILD)/area
AREA_UNITS := spi_slave register_file output_framer merge alg_config coeff_scrubber
spi_slave_RTL := rtl/cdc.v rtl/spi_slave.v
register_file_RTL := rtl/tmr.v rtl/cdc.v rtl/register_file.v
output_framer_RTL := rtl/tmr.v rtl/crc16.v rtl/output_framer.v
merge_RTL := rtl/tmr.v rtl/merge.v
alg_config_RTL := rtl/tmr.v rtl/cdc.v rtl/alg_config.v
coeff_scrubber_RTL := rtl/tmr.v rtl/cdc.v rtl/secded.v rtl/coeff_scrubber.v

.PHONY: control-area
.SECONDEXPANSION:

$(AREA)/%.stat: $$($$*_RTL)
	mkdir -p $(AREA)
	TMPDIR=/tmp yosys -q -l $(AREA)/$*.log -p "read_verilog $($*_RTL); synth_ecp5 -nowidelut -top $*; tee -q -o $@ stat"

# units, LUT-equivalent limit, flip-flop limit (0 for none). The scrubber
# has no budget of its own and is only reported.
AREA_LIMITS := spi_slave+register_file:2500:2500 output_framer:800:0 merge:1000:0 alg_config:400:700 \
	coeff_scrubber:0:0

control-area: $(foreach unit,$(AREA_UNITS),$(AREA)/$(unit).stat)
	@status=0; \
	for limit in $(AREA_LIMITS); do \
		units=$${limit%%:*}; rest=$${limit#*:}; luts=$${rest%%:*}; flops=$${rest#*:}; \
		total=$$(for unit in $$(echo $$units | tr + ' '); do cat $(AREA)/$$unit.stat || echo MISSING; done | awk ' \
			/MISSING/ { bad = 1 } \
			$$2 == "LUT4" { lut += $$1; seen_lut++ } \
			$$2 == "CCU2C" { lut += 2 * $$1 } \
			$$2 == "TRELLIS_FF" { ff += $$1; seen_ff++ } \
			END { if (bad || seen_lut == 0 || seen_ff == 0) print "unreadable"; else print lut, ff }'); \
		set -- $$total; \
		if [ "$$1" = unreadable ]; then echo "FAIL $$units stat unreadable"; status=1; continue; fi; \
		verdict=PASS; \
		[ "$$luts" -eq 0 ] || [ "$$1" -le "$$luts" ] || verdict=FAIL; \
		[ "$$luts" -eq 0 ] && luts="none"; \
		[ "$$flops" -eq 0 ] || [ "$$2" -le "$$flops" ] || verdict=FAIL; \
		[ "$$flops" -eq 0 ] && flops="none"; \
		echo "$$verdict $$units: $$1 LUT-equivalents (limit $$luts), $$2 flip-flops (limit $$flops)"; \
		[ "$$verdict" = PASS ] || status=1; \
	done; \
	exit $$status
