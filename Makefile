# Top-level targets. make test is what CI runs.

.PHONY: test lint unit top full model ooc pnr pnr-diagnostic pnr-seeds

test:
	$(MAKE) -k -j4 lint unit top-test full-checks
	@echo "make test: all checks passed"

lint:
	verilator --lint-only -Wno-fatal -Wno-lint -Wno-style --timing --top-module sorter_top \
	    -f rtl/files.f sim/*.v

unit:
	$(MAKE) -f flow/skeleton.mk skeleton-test
	$(MAKE) -f flow/link.mk link-test
	$(MAKE) -f flow/map.mk map-test
	$(MAKE) -f flow/lane.mk lane-test
	$(MAKE) -f flow/control.mk control-test
	$(MAKE) -f flow/cdc.mk cdc-selftest monitor-test

top-test:
	$(MAKE) -f flow/top.mk top-test top-4state top-4state-bad

full-checks:
	$(MAKE) -f flow/full.mk tmr-placement tmr-placement-bad hold synth pins pins-bad pack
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
