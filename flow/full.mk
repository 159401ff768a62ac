# Whole-design synthesis, packing, and the full-size place and route.

FULL := build/full
RTL_FILES := $(shell sed -e 's/\#.*//' rtl/files.f)
SEED ?= 1
SEEDS := 1 2 3 4

# Clocks that nextpnr must report, each against its own constraint
FULL_CLOCKS := clk_alg=75 clk_fast=150 clk_link_l=100 clk_link_r=100 clk_eth=125 'osc_clk$$TRELLIS_IO_IN=50' \
    'ref_clk$$TRELLIS_IO_IN=10' 'link_left_clk$$TRELLIS_IO_IN=200' 'link_right_clk$$TRELLIS_IO_IN=200'

.PHONY: synth pack pnr pnr-diagnostic pnr-seeds pins pins-bad tmr-placement tmr-placement-bad

# INPUT STAMPS
# A stamp is rewritten only when the content of its inputs changes, so a
# fresh checkout with new file dates reuses the results of an earlier run.
define stamp
	mkdir -p $(dir $@)
	{ cat $(filter-out FORCE,$^); echo '$(1)'; } | sha256sum > $@.$$$$; \
	if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; fi
endef

include flow/synth_whole.mk

SYNTH_SCRIPT = read_verilog $(RTL_FILES); $(call synth_whole,,-json $@.tmp); tee -o $(FULL)/synth_stat.txt stat

$(FULL)/rtl.sha: $(RTL_FILES) rtl/files.f flow/synth_whole.mk FORCE
	$(call stamp,$(SYNTH_SCRIPT))

$(FULL)/%/free.sha: constraints/sorter.lpf flow/tmr_split.py flow/carry_out.py FORCE
	$(call stamp,$(PLACE_ARGS))

$(FULL)/%/place.sha: constraints/sorter.lpf flow/tmr_split.py flow/carry_out.py flow/tmr_geometry.py flow/tmr_regions.py FORCE
	$(call stamp,$(PLACE_ARGS) $(PNR_REGIONS) $(TMR_SINGLES))

$(FULL)/%/route.sha: flow/tmr_geometry.py flow/tmr_repair.py FORCE
	$(call stamp,$(ROUTE_ARGS) $(ROUTER) $(filter diag%,$*))

.PHONY: FORCE
FORCE:

.PRECIOUS: $(FULL)/%/free.sha $(FULL)/%/place.sha $(FULL)/%/route.sha $(FULL)/%/free.json $(FULL)/%/placed.json $(FULL)/%/route.json

# SYNTHESIS
$(FULL)/sorter.json: $(FULL)/rtl.sha
	mkdir -p $(FULL)
	TMPDIR=/tmp yosys -q -l $(FULL)/synth.log -p "$(SYNTH_SCRIPT)"
	mv $@.tmp $@

synth: $(FULL)/sorter.json

# PACKING
pack: $(FULL)/sorter.json constraints/sorter.lpf
	nextpnr-ecp5 --85k --package CABGA554 --speed 7 --json $< --lpf constraints/sorter.lpf \
	    --pre-pack flow/tmr_split.py --pre-pack flow/carry_out.py --pack-only --log $(FULL)/pack.log > /dev/null 2>&1 \
	    || { tail -20 $(FULL)/pack.log; exit 1; }
	python3 flow/check_utilization.py $(FULL)/pack.log

# PINS
pins: $(FULL)/sorter.json
	python3 flow/check_pins.py --netlist $< --top sorter_top --lpf constraints/sorter.lpf
	python3 flow/pin_table.py constraints/sorter.lpf --check doc/pins_clocks.rst

# The check must refuse an LVDS output moved onto a spare C/D pair
pins-bad: $(FULL)/sorter.json
	sed -e 's/"obj_clk" SITE "P2"/"obj_clk" SITE "W2"/' constraints/sorter.lpf > $(FULL)/bad.lpf
	! python3 flow/check_pins.py --netlist $< --top sorter_top --lpf $(FULL)/bad.lpf

# TMR PLACEMENT
# The placement script runs only at placement, which packing never reaches,
# so CI places a small triplicated design with it and checks every copy.
# The link probe holds the link sides' synchronizers, holds and eye-scan
# records, which are triplicated outside tmr_reg.
LINK_PROBE_RTL := rtl/tmr.v rtl/cdc.v rtl/link_fifo.v rtl/link_side.v rtl/link_receiver.v tests/cases/tmr/link_probe.v

tmr-placement: tests/cases/tmr/tmr_probe.v $(LINK_PROBE_RTL) flow/tmr_geometry.py flow/tmr_regions.py flow/tmr_repair.py \
		flow/check_tmr_placement.py
	mkdir -p $(FULL)/tmr
	TMPDIR=/tmp yosys -q -p "read_verilog rtl/tmr.v tests/cases/tmr/tmr_probe.v; synth_ecp5 -top tmr_probe -nowidelut -json $(FULL)/tmr/probe.json"
	nextpnr-ecp5 --85k --package CABGA554 --speed 7 --json $(FULL)/tmr/probe.json --pre-place flow/tmr_regions.py \
	    --pre-route flow/tmr_repair.py --write $(FULL)/tmr/placed.json --log $(FULL)/tmr/pnr.log > $(FULL)/tmr/pnr.out 2>&1 \
	    || { tail -5 $(FULL)/tmr/pnr.out; exit 1; }
	grep -q "^tmr_repair: .* 0 left outside" $(FULL)/tmr/pnr.out
	python3 flow/check_tmr_placement.py $(FULL)/tmr/placed.json
	TMPDIR=/tmp yosys -q -p "read_verilog $(LINK_PROBE_RTL); synth_ecp5 -top link_probe -nowidelut -json $(FULL)/tmr/link.json"
	nextpnr-ecp5 --85k --package CABGA554 --speed 7 --json $(FULL)/tmr/link.json --pre-place flow/tmr_regions.py \
	    --pre-route flow/tmr_repair.py --write $(FULL)/tmr/link_placed.json --log $(FULL)/tmr/link.log \
	    > $(FULL)/tmr/link.out 2>&1 || { tail -5 $(FULL)/tmr/link.out; exit 1; }
	grep -q "^tmr_regions: copy_a=54 copy_b=54 copy_c=54 RAM cells=126 .* sets without every copy=0 " $(FULL)/tmr/link.out
	grep -q "^tmr_repair: .* 0 left outside" $(FULL)/tmr/link.out
	python3 flow/check_tmr_placement.py $(FULL)/tmr/link_placed.json
	nextpnr-ecp5 --85k --package CABGA554 --speed 7 --json $(FULL)/tmr/link.json --no-route \
	    --write $(FULL)/tmr/link_free.json --log $(FULL)/tmr/link_free.log > /dev/null 2>&1
	TMR_PLACEMENT=$(FULL)/tmr/link_free.json nextpnr-ecp5 --85k --package CABGA554 --speed 7 --json $(FULL)/tmr/link.json \
	    --pre-place flow/tmr_regions.py --pre-route flow/tmr_repair.py --write $(FULL)/tmr/link_bound.json \
	    --log $(FULL)/tmr/link_bound.log > $(FULL)/tmr/link_bound.out 2>&1 || { tail -5 $(FULL)/tmr/link_bound.out; exit 1; }
	grep -q "^tmr_regions: .* bound=[1-9][0-9]* unbound=0 placement=" $(FULL)/tmr/link_bound.out
	python3 flow/check_tmr_placement.py $(FULL)/tmr/link_bound.json
	TMR_PLACEMENT=$(FULL)/tmr/link_free.json TMR_SINGLES=repair nextpnr-ecp5 --85k --package CABGA554 --speed 7 \
	    --json $(FULL)/tmr/link.json --pre-place flow/tmr_regions.py --pre-route flow/tmr_repair.py \
	    --write $(FULL)/tmr/link_repaired.json --log $(FULL)/tmr/link_repaired.log > $(FULL)/tmr/link_repaired.out 2>&1 \
	    || { tail -5 $(FULL)/tmr/link_repaired.out; exit 1; }
	grep -q "^tmr_regions: .* singles=repair bound=0 unbound=0 placement=" $(FULL)/tmr/link_repaired.out
	grep -q "^tmr_repair: [1-9][0-9]* flip-flops outside their band, .* 0 left outside" $(FULL)/tmr/link_repaired.out
	python3 flow/check_tmr_placement.py $(FULL)/tmr/link_repaired.json

# A carry chain that drives all three copies packs flip-flops of two copies
# into one cluster, and the placement script must refuse it before placing.
# With the split in front, every copy of the same counter lies in its band.
# The repair must bring back a flip-flop moved out of its band. The placement
# check must refuse a copy moved to another group, a pointer synchronizer
# flip-flop and an eye-scan record RAM moved out of their bands, and the
# pointer synchronizers left without tmr_copy.
tmr-placement-bad: tmr-placement tests/cases/tmr/counter_probe.v tests/cases/tmr/move_copy.py \
		tests/cases/tmr/strip_copy.py tests/cases/tmr/displace_then_repair.py rtl/tmr.v flow/tmr_split.py \
		flow/tmr_geometry.py flow/tmr_regions.py flow/tmr_repair.py flow/check_tmr_placement.py
	mkdir -p $(FULL)/tmr
	TMPDIR=/tmp yosys -q -p "read_verilog rtl/tmr.v tests/cases/tmr/counter_probe.v; synth_ecp5 -top counter_probe -nowidelut -json $(FULL)/tmr/counter.json"
	! timeout 300 nextpnr-ecp5 --85k --package CABGA554 --speed 7 --json $(FULL)/tmr/counter.json \
	    --pre-place flow/tmr_regions.py --placer static --log $(FULL)/tmr/counter.log > $(FULL)/tmr/counter.out 2>&1
	grep -q "one cluster holds flip-flops of" $(FULL)/tmr/counter.out
	nextpnr-ecp5 --85k --package CABGA554 --speed 7 --json $(FULL)/tmr/counter.json --pre-pack flow/tmr_split.py \
	    --pre-place flow/tmr_regions.py --pre-route flow/tmr_repair.py --placer static --write $(FULL)/tmr/split.json \
	    --log $(FULL)/tmr/split.log > $(FULL)/tmr/split.out 2>&1 || { tail -5 $(FULL)/tmr/split.out; exit 1; }
	grep -q "^tmr_split: 1 carry chains feed more than one copy, 30 buffer LUTs" $(FULL)/tmr/split.out
	python3 flow/check_tmr_placement.py $(FULL)/tmr/split.json
	nextpnr-ecp5 --85k --package CABGA554 --speed 7 --json $(FULL)/tmr/probe.json --pre-place flow/tmr_regions.py \
	    --pre-route tests/cases/tmr/displace_then_repair.py --write $(FULL)/tmr/repaired.json \
	    --log $(FULL)/tmr/repair.log > $(FULL)/tmr/repair.out 2>&1 || { tail -5 $(FULL)/tmr/repair.out; exit 1; }
	grep -q "^tmr_repair: 1 flip-flops outside their band, 1 moved, 0 left outside" $(FULL)/tmr/repair.out
	python3 flow/check_tmr_placement.py $(FULL)/tmr/repaired.json
	python3 tests/cases/tmr/move_copy.py $(FULL)/tmr/placed.json $(FULL)/tmr/moved.json
	! python3 flow/check_tmr_placement.py $(FULL)/tmr/moved.json > $(FULL)/tmr/moved.log
	grep -q "has copies in bands" $(FULL)/tmr/moved.log
	python3 tests/cases/tmr/move_copy.py $(FULL)/tmr/link_placed.json $(FULL)/tmr/sync_moved.json 'crossing\.sync_b\[2\]' 0 6
	! python3 flow/check_tmr_placement.py $(FULL)/tmr/sync_moved.json > $(FULL)/tmr/sync_moved.log
	grep -q "^check_tmr_placement: crossing.sync_b.* of copy_b at X.*, outside its bands" $(FULL)/tmr/sync_moved.log
	python3 tests/cases/tmr/move_copy.py $(FULL)/tmr/link_placed.json $(FULL)/tmr/ram_moved.json 'record_c.*DPRAM_COMB0' 0 -6
	! python3 flow/check_tmr_placement.py $(FULL)/tmr/ram_moved.json > $(FULL)/tmr/ram_moved.log
	grep -q "^check_tmr_placement: scan.record_c.* of copy_c at X.*, outside its bands" $(FULL)/tmr/ram_moved.log
	python3 tests/cases/tmr/strip_copy.py $(FULL)/tmr/link_placed.json $(FULL)/tmr/stripped.json 'crossing\.(meta|sync)_'
	! python3 flow/check_tmr_placement.py $(FULL)/tmr/stripped.json > $(FULL)/tmr/stripped.log
	grep -q "^check_tmr_placement: crossing.meta_a.0. to _c.0. are flip-flops without tmr_copy" $(FULL)/tmr/stripped.log

# CARRY OUTPUTS
# The packer gives a carry chain whose last carry drives nothing a feed-out
# cell all the same. The probe's counter has such a carry and its compare
# one that is read, so carry_out.py must disconnect exactly one and save the
# two logic cells of one feed-out.
carry-out: tests/cases/carry/carry_probe.v flow/carry_out.py
	mkdir -p $(FULL)/carry
	TMPDIR=/tmp yosys -q -p "read_verilog $<; synth_ecp5 -top carry_probe -nowidelut -json $(FULL)/carry/probe.json"
	nextpnr-ecp5 --85k --package CABGA554 --speed 7 --json $(FULL)/carry/probe.json --pack-only \
	    --log $(FULL)/carry/plain.log > /dev/null 2>&1 || { tail -5 $(FULL)/carry/plain.log; exit 1; }
	nextpnr-ecp5 --85k --package CABGA554 --speed 7 --json $(FULL)/carry/probe.json --pre-pack flow/carry_out.py \
	    --pack-only --log $(FULL)/carry/dropped.log > $(FULL)/carry/dropped.out 2>&1 || { tail -5 $(FULL)/carry/dropped.out; exit 1; }
	grep -q "^carry_out: 1 carry outputs without a load disconnected" $(FULL)/carry/dropped.out
	plain=$$(sed -n 's/.*TRELLIS_COMB: *\([0-9]*\)\/.*/\1/p' $(FULL)/carry/plain.log); \
	dropped=$$(sed -n 's/.*TRELLIS_COMB: *\([0-9]*\)\/.*/\1/p' $(FULL)/carry/dropped.log); \
	echo "logic cells $$plain without, $$dropped with carry_out.py"; test -n "$$plain" && test "$$dropped" -eq $$((plain - 2))

# PLACE AND ROUTE
# The sign-off run gives nextpnr no allow-fail option at routing, so a missed
# clock stops it. The diagnostic run adds --timing-allow-fail only to keep the
# reports and the routed netlist of a run that misses, and check_timing.py
# still fails it. PNR_REGIONS= drops the TMR regions, for a diagnostic run
# only. ROUTER picks nextpnr's router (runs/full). TMR_SINGLES=place
# constrains and binds the single triplicated flip-flops at placement, and
# repair leaves them out of the placement's regions for tmr_repair.py to move
# into their bands before routing, which routed more slowly (run 40).
PNR_REGIONS ?= --pre-place flow/tmr_regions.py
TMR_SINGLES ?= place
PNR_REPAIR = $(if $(PNR_REGIONS),--pre-route flow/tmr_repair.py)
ROUTER ?= router1
# Placement minimizes wire alone (--no-tmdriv). At 84 % of the logic cells
# routing, not timing, decides whether a run finishes, and the timing-driven
# placement spent about 15 % more wire (runs/full, run 39).
PLACE_TIMING ?= --no-tmdriv
PLACE_ARGS = --85k --package CABGA554 --speed 7 --json $(FULL)/sorter.json --lpf constraints/sorter.lpf \
    --seed $(SEED) --placer static $(PLACE_TIMING) --pre-pack flow/tmr_split.py --pre-pack flow/carry_out.py
ROUTE_ARGS = --85k --package CABGA554 --speed 7 --no-pack --no-place $(PNR_REPAIR) --detailed-timing-report

# The first placement has no regions and is never routed. It only gives
# each set of TMR copies the group of bands nearest the logic it serves, and
# each single copy its first site, which the placement script reads through
# TMR_PLACEMENT.
$(FULL)/%/free.json: $(FULL)/sorter.json $(FULL)/%/free.sha
	mkdir -p $(FULL)/$*
	nextpnr-ecp5 $(PLACE_ARGS) \
	    --no-route --timing-allow-fail --write $@.tmp --log $(FULL)/$*/free.log > /dev/null 2>&1 \
	    || { tail -20 $(FULL)/$*/free.log; exit 1; }
	mv $@.tmp $@

# Placement and routing run apart, so that a placement can be routed again
# without placing it again. Placement only estimates timing, so it always
# allows a miss, and the routed stage alone decides.
$(FULL)/%/placed.json: $(FULL)/sorter.json $(FULL)/%/place.sha $(if $(PNR_REGIONS),$(FULL)/%/free.json)
	mkdir -p $(FULL)/$*
	TMR_PLACEMENT=$(if $(PNR_REGIONS),$(FULL)/$*/free.json) TMR_SINGLES=$(TMR_SINGLES) \
	nextpnr-ecp5 $(PLACE_ARGS) $(PNR_REGIONS) --no-route --timing-allow-fail --write $@.tmp \
	    --log $(FULL)/$*/place.log > $(FULL)/$*/place.out 2>&1 \
	    || { tail -20 $(FULL)/$*/place.log; exit 1; }
	mv $@.tmp $@

# nextpnr keeps the placement's settings in the placed netlist, over the
# command line, and a netlist loaded without packing has lost the clock
# constraints that packing set or derived. route_setup.py writes the router
# and the allow-fail setting into the netlist, and every clock of the
# placement log as a constraint by net name. check_timing.py holds each clock
# to its figure.
$(FULL)/%/route.json: $(FULL)/%/placed.json $(FULL)/%/route.sha flow/route_setup.py
	python3 flow/route_setup.py $(FULL)/$*/place.log $< $@.tmp $(FULL)/$*/route.lpf --router $(ROUTER) \
	    $(if $(filter diag%,$*),--allow-fail)
	mv $@.tmp $@

$(FULL)/%/report.json: $(FULL)/%/route.json
	nextpnr-ecp5 $(ROUTE_ARGS) --json $< --lpf $(FULL)/$*/route.lpf \
	    --report $(FULL)/$*/report.json.tmp --write $(FULL)/$*/routed.json \
	    --textcfg $(FULL)/$*/design.config --log $(FULL)/$*/pnr.log > $(FULL)/$*/pnr.out 2>&1 \
	    || { grep -E "Max frequency|ERROR" $(FULL)/$*/pnr.log | tail -20; exit 1; }
	mv $(FULL)/$*/report.json.tmp $@

pnr: $(FULL)/seed$(SEED)/report.json
	ecppack --compress $(FULL)/seed$(SEED)/design.config $(FULL)/seed$(SEED)/design.bit
	python3 flow/placement_png.py $(FULL)/seed$(SEED)/routed.json $(FULL)/seed$(SEED)/placement.png
	python3 flow/check_tmr_placement.py $(FULL)/seed$(SEED)/routed.json
	python3 flow/check_timing.py $< --log $(FULL)/seed$(SEED)/pnr.log $(FULL_CLOCKS)
	python3 flow/check_cdc.py $(FULL)/seed$(SEED)/routed.json --bound clk_alg:clk_fast=3.333 --bound clk_fast:clk_alg=6.667 \
	    --untimed "async clocks.ref_pll.LOCK:osc_clk" --untimed "async clocks.eth_pll.LOCK:osc_clk" \
	    > $(FULL)/seed$(SEED)/cdc.log || { grep -E "^(check_cdc|FAIL)" $(FULL)/seed$(SEED)/cdc.log | head -40; exit 1; }
	grep "^check_cdc" $(FULL)/seed$(SEED)/cdc.log

# Every check runs on a diagnostic run, and the target fails at the end if any failed.
pnr-diagnostic: $(FULL)/diag$(SEED)/report.json
	python3 flow/placement_png.py $(FULL)/diag$(SEED)/routed.json $(FULL)/diag$(SEED)/placement.png
	status=0; \
	python3 flow/check_timing.py $< --log $(FULL)/diag$(SEED)/pnr.log $(FULL_CLOCKS) || status=1; \
	python3 flow/check_tmr_placement.py $(FULL)/diag$(SEED)/routed.json || status=1; \
	python3 flow/check_cdc.py $(FULL)/diag$(SEED)/routed.json --bound clk_alg:clk_fast=3.333 --bound clk_fast:clk_alg=6.667 \
	    --untimed "async clocks.ref_pll.LOCK:osc_clk" --untimed "async clocks.eth_pll.LOCK:osc_clk" \
	    > $(FULL)/diag$(SEED)/cdc.log || status=1; \
	grep "^check_cdc" $(FULL)/diag$(SEED)/cdc.log; \
	exit $$status

# HOLD
# nextpnr prints its hold result only when it finds a violation, so the
# timing check must be seen failing on a probe that has one. PATH=1 launches
# on a clock delayed through a LUT chain and captures on the pad clock, which
# nextpnr reports as a hold violation, and PATH=0 has no path between them.
HOLD_BUILD := build/hold
HOLD_CLOCKS := 'clk$$TRELLIS_IO_IN=50' late_clk=50

.PHONY: hold route-split carry-out

$(HOLD_BUILD)/path%/report.json: tests/cases/hold/hold_probe.v tests/cases/hold/hold_probe.lpf
	mkdir -p $(@D)
	TMPDIR=/tmp yosys -q -p "read_verilog $<; chparam -set PATH $* hold_probe; synth_ecp5 -top hold_probe \
	    -json $(@D)/netlist.json"
	nextpnr-ecp5 --85k --package CABGA554 --speed 7 --seed 1 --json $(@D)/netlist.json \
	    --lpf tests/cases/hold/hold_probe.lpf --timing-allow-fail --report $@ --log $(@D)/pnr.log \
	    > $(@D)/pnr.out 2>&1 || { tail -20 $(@D)/pnr.out; exit 1; }

hold: $(HOLD_BUILD)/path0/report.json $(HOLD_BUILD)/path1/report.json
	python3 flow/check_timing.py $(HOLD_BUILD)/path0/report.json $(HOLD_CLOCKS)
	python3 flow/check_timing.py $(HOLD_BUILD)/path1/report.json $(HOLD_CLOCKS) > $(HOLD_BUILD)/path1/check.log; \
	    test $$? -eq 1
	grep -q "^FAIL clk\$$TRELLIS_IO_IN *hold: 1 violations listed, worst hold slack -" $(HOLD_BUILD)/path1/check.log
	@echo "pass  hold violation between related clocks fails the timing check"
	! nextpnr-ecp5 --85k --package CABGA554 --speed 7 --seed 1 --json $(HOLD_BUILD)/path1/netlist.json \
	    --lpf tests/cases/hold/hold_probe.lpf --log $(HOLD_BUILD)/path1/signoff.log > /dev/null 2>&1
	grep -q "^ERROR: Hold/min time violation for path" $(HOLD_BUILD)/path1/signoff.log
	@echo "pass  nextpnr without --timing-allow-fail stops on the same violation"
	sed -n '1,/Routing complete/p' $(HOLD_BUILD)/path0/pnr.log > $(HOLD_BUILD)/path0/cut.log
	python3 flow/check_timing.py $(HOLD_BUILD)/path0/report.json --log $(HOLD_BUILD)/path0/cut.log $(HOLD_CLOCKS) \
	    > $(HOLD_BUILD)/path0/cut.txt; test $$? -eq 2
	grep -q "ends before 'Program finished normally'" $(HOLD_BUILD)/path0/cut.txt
	@echo "pass  a log cut short after routing is refused"
	sed -e '/Hold\/min time violations/a Info: an unexpected line' $(HOLD_BUILD)/path1/pnr.log > $(HOLD_BUILD)/path1/odd.log
	python3 flow/check_timing.py $(HOLD_BUILD)/path1/report.json --log $(HOLD_BUILD)/path1/odd.log $(HOLD_CLOCKS) \
	    > $(HOLD_BUILD)/path1/odd.txt; test $$? -eq 2
	grep -q "unparsed line in the hold section" $(HOLD_BUILD)/path1/odd.txt
	@echo "pass  an unparsed line in the hold section is refused"

# SPLIT ROUTING
# The whole design is placed and routed in two nextpnr runs. The routing run
# must keep every clock's figure and must stop on a violation that the
# placement run allowed, and routing without route_setup.py must be seen
# failing the timing check with its constraints lost.
SPLIT_ARGS := --85k --package CABGA554 --speed 7 --seed 1
SPLIT_ROUTE := nextpnr-ecp5 $(SPLIT_ARGS) --no-pack --no-place

$(HOLD_BUILD)/path%/placed.json: $(HOLD_BUILD)/path%/report.json
	nextpnr-ecp5 $(SPLIT_ARGS) --json $(@D)/netlist.json --lpf tests/cases/hold/hold_probe.lpf --no-route \
	    --timing-allow-fail --write $@.tmp --log $(@D)/place.log > /dev/null 2>&1 || { tail -20 $(@D)/place.log; exit 1; }
	mv $@.tmp $@

route-split: $(HOLD_BUILD)/path0/placed.json $(HOLD_BUILD)/path1/placed.json flow/route_setup.py flow/check_timing.py
	python3 flow/route_setup.py $(HOLD_BUILD)/path0/place.log $(HOLD_BUILD)/path0/placed.json \
	    $(HOLD_BUILD)/path0/route.json $(HOLD_BUILD)/path0/route.lpf --router router1
	$(SPLIT_ROUTE) --json $(HOLD_BUILD)/path0/route.json --lpf $(HOLD_BUILD)/path0/route.lpf \
	    --report $(HOLD_BUILD)/path0/split.json --log $(HOLD_BUILD)/path0/split.log > /dev/null 2>&1
	python3 flow/check_timing.py $(HOLD_BUILD)/path0/split.json --log $(HOLD_BUILD)/path0/split.log $(HOLD_CLOCKS)
	@echo "pass  a routing run of its own keeps every clock's figure"
	$(SPLIT_ROUTE) --json $(HOLD_BUILD)/path0/placed.json --lpf tests/cases/hold/hold_probe.lpf \
	    --report $(HOLD_BUILD)/path0/lost.json --log $(HOLD_BUILD)/path0/lost.log > /dev/null 2>&1
	python3 flow/check_timing.py $(HOLD_BUILD)/path0/lost.json --log $(HOLD_BUILD)/path0/lost.log $(HOLD_CLOCKS) \
	    > $(HOLD_BUILD)/path0/lost.txt; test $$? -eq 1
	grep -q "^FAIL clk\$$TRELLIS_IO_IN *constrained at 12.00 MHz, the specification gives 50.00 MHz" $(HOLD_BUILD)/path0/lost.txt
	@echo "pass  routing without route_setup.py loses a clock's figure and fails the timing check"
	python3 flow/route_setup.py $(HOLD_BUILD)/path1/place.log $(HOLD_BUILD)/path1/placed.json \
	    $(HOLD_BUILD)/path1/route.json $(HOLD_BUILD)/path1/route.lpf --router router1
	! $(SPLIT_ROUTE) --json $(HOLD_BUILD)/path1/route.json --lpf $(HOLD_BUILD)/path1/route.lpf \
	    --log $(HOLD_BUILD)/path1/split.log > /dev/null 2>&1
	grep -q "^ERROR: Hold/min time violation for path" $(HOLD_BUILD)/path1/split.log
	@echo "pass  a routing run of its own stops on a violation that its placement allowed"
	! python3 flow/route_setup.py /dev/null $(HOLD_BUILD)/path0/placed.json $(HOLD_BUILD)/path0/none.json \
	    $(HOLD_BUILD)/path0/none.lpf --router router1 2> $(HOLD_BUILD)/path0/none.txt
	grep -q "constrains no clock" $(HOLD_BUILD)/path0/none.txt
	@echo "pass  a placement log without clocks is refused"

# Synthesis runs once before the seeds start side by side.
pnr-seeds: synth
	$(MAKE) -f flow/full.mk -j4 $(foreach seed,$(SEEDS),pnr-seed-$(seed))

pnr-seed-%:
	$(MAKE) -f flow/full.mk pnr SEED=$*
