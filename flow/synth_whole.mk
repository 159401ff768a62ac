# Whole-design mapping, shared by the build, the area report and the netlist
# run. Compares against constants and carry chains of up to eight bits go
# into LUTs, because the packer gives every chain a feed-in cell for its
# constant carry and a feed-out for a carry that the fabric reads, two logic
# cells each (runs/full, run 33). $(1) takes further options, $(2) the output.
SYNTH_WHOLE = synth_ecp5 -top sorter_top -nowidelut -cmp2softlogic
synth_whole = $(SYNTH_WHOLE) $(1) -run begin:map_gates; techmap -map +/techmap.v t:\$$alu r:Y_WIDTH<=8 %i; \
    $(SYNTH_WHOLE) $(1) -run map_gates: $(2)
