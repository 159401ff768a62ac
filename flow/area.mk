AREA_BUILD ?= build/area
AREA_RTL := $(shell sed -e 's/\#.*//' rtl/files.f)

include flow/synth_whole.mk

.PHONY: area area-bad

# SYNTHESIS
$(AREA_BUILD)/hier/sorter.json: $(AREA_RTL) rtl/files.f flow/synth_whole.mk
	mkdir -p $(dir $@)
	TMPDIR=/tmp yosys -q -l $(dir $@)synth.log -p "read_verilog $(AREA_RTL); \
	    $(call synth_whole,-noflatten,-json $@.tmp); tee -q -o $(dir $@)synth_stat.txt stat -top sorter_top"
	mv $@.tmp $@

$(AREA_BUILD)/flat/sorter.json: $(AREA_RTL) rtl/files.f flow/synth_whole.mk
	mkdir -p $(dir $@)
	TMPDIR=/tmp yosys -q -l $(dir $@)synth.log -p "read_verilog $(AREA_RTL); \
	    $(call synth_whole,,-json $@.tmp); tee -q -o $(dir $@)synth_stat.txt stat"
	mv $@.tmp $@

# REPORT
# Instance names of a unit left out of the top level, for example
# AREA_ABSENT="readout mac management"
AREA_ABSENT ?=

area: $(AREA_BUILD)/hier/sorter.json $(AREA_BUILD)/flat/sorter.json flow/unit_area.py
	python3 flow/unit_area.py --hier $(AREA_BUILD)/hier/sorter.json --flat $(AREA_BUILD)/flat/sorter.json \
	    --rams $(AREA_BUILD)/rams.txt $(foreach name,$(AREA_ABSENT),--absent $(name))

# A unit rule that names no instance must stop the report.
area-bad: $(AREA_BUILD)/hier/sorter.json $(AREA_BUILD)/flat/sorter.json flow/unit_area.py
	! python3 flow/unit_area.py --hier $(AREA_BUILD)/hier/sorter.json --flat $(AREA_BUILD)/flat/sorter.json \
	    --extra-rule 'Top-16 merge=no_such_instance'
