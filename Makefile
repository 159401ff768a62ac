# Top-level targets. make test is what CI runs.

.PHONY: test lint unit unit-skeleton unit-link unit-map unit-lane unit-control unit-cdc unit-eth top-test full-checks mutants \
    model ooc pnr pnr-diagnostic pnr-seeds

# The longest targets come first, so that make starts them first.
test:
	$(MAKE) -k -j6 mutants full-checks unit-map unit-link top-test lint unit-skeleton unit-lane unit-control \
	    unit-cdc unit-eth
	@echo "make test: all checks passed"

lint:
	verilator --lint-only -Wno-fatal -Wno-lint -Wno-style --timing --top-module sorter_top \
	    -f rtl/files.f sim/*.v

# The planted faults need the same unit tests on the unplanted tree. In a
# clean checkout each runs once per commit, for whichever asks first, and its
# exit status is kept in build/checks (delete it to run them again).
unit: unit-skeleton unit-link unit-map unit-lane unit-control unit-cdc unit-eth

unit-skeleton:
	python3 flow/mutants.py check skeleton-test

unit-link:
	python3 flow/mutants.py check link-test

unit-map:
	python3 flow/mutants.py check map-test

unit-lane:
	python3 flow/mutants.py check lane-test

unit-control:
	python3 flow/mutants.py check control-test

unit-cdc:
	$(MAKE) -f flow/cdc.mk cdc-selftest
	python3 flow/mutants.py check monitor-test

# The MAC's own bench decodes every byte it sends. The readout bench
# (make -f flow/readout.mk readout-test) takes about 31 minutes with two
# jobs and runs outside CI; the top-level cases cover the readout in CI.
unit-eth:
	$(MAKE) -f flow/eth.mk eth-test

top-test:
	$(MAKE) -f flow/top.mk runner-selftest
	python3 flow/mutants.py check top-test
	$(MAKE) -f flow/top.mk top-4state top-4state-bad

# The planted faults run beside the other checks. Their shared netlist is
# this checkout's, synthesized by whichever of the two takes the lock first.
full-checks:
	mkdir -p build/full
	flock build/full/synth.lock $(MAKE) -f flow/full.mk synth
	$(MAKE) -f flow/full.mk tmr-placement tmr-placement-bad hold route-split carry-out pins pins-bad pack

mutants:
	$(MAKE) -f flow/mutants.mk mutants

# FULL-SIZE RUNS, outside CI
model:
	$(MAKE) -f flow/model.mk model

ooc:
	$(MAKE) -f flow/link.mk link-ooc
	$(MAKE) -f flow/map.mk map-ooc
	$(MAKE) -f flow/lane.mk lane-ooc
	$(MAKE) -f flow/control.mk control-ooc

pnr:
	$(MAKE) -f flow/full.mk pnr

pnr-diagnostic:
	$(MAKE) -f flow/full.mk pnr-diagnostic

pnr-seeds:
	$(MAKE) -f flow/full.mk pnr-seeds
