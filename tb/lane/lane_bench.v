// Lane array with every lane's object word and list store traffic brought out for the testbench.
module lane_bench (
    input  wire          clk,
    input  wire          reset,
    input  wire [7:0]    column_valid,
    input  wire [1511:0] column_towers,
    input  wire          scan_start,
    input  wire [15:0]   scan_event,
    input  wire [31:0]   scan_link_status,
    input  wire [83:0]   threshold,
    input  wire [29:0]   ring_fraction,
    input  wire [29:0]   had_fraction,
    output wire          lists_ready,
    output wire [15:0]   lists_event,
    output wire [255:0]  list_head,
    input  wire [7:0]    list_pop,
    output wire [3:0]    list_corrected_count,
    output wire [3:0]    list_uncorrectable_count,
    output wire [255:0]  object_words,
    output wire [7:0]    store_write,           // lane k writes its list store at address 5k+4 to 5k
    output wire [39:0]   store_write_address,
    output wire [7:0]    store_read,            // lane k reads the word of its next head
    output wire [39:0]   store_read_address,
    output wire [7:0]    swap,
    output wire [7:0]    head_load,             // lane k decodes that word into its head
    output wire [7:0]    published_bank
);
    lane_array dut (
        .clk(clk),
        .reset(reset),
        .column_valid(column_valid),
        .column_towers(column_towers),
        .scan_start(scan_start),
        .scan_event(scan_event),
        .scan_link_status(scan_link_status),
        .threshold(threshold),
        .ring_fraction(ring_fraction),
        .had_fraction(had_fraction),
        .lists_ready(lists_ready),
        .lists_event(lists_event),
        .list_head(list_head),
        .list_pop(list_pop),
        .list_corrected_count(list_corrected_count),
        .list_uncorrectable_count(list_uncorrectable_count)
    );

    genvar k;
    generate
        for (k = 0; k < 8; k = k + 1) begin : probes
            assign object_words[32*k +: 32] = dut.lanes[k].object_word;
            assign store_write[k] = dut.lanes[k].list.accept && !dut.lanes[k].list.swap;
            assign store_write_address[5*k +: 5] = {dut.lanes[k].list.collecting_bank, dut.lanes[k].list.target_index};
            assign swap[k] = dut.lanes[k].list.swap;
            assign store_read[k] = !reset && (dut.lanes[k].list.swap ? dut.lanes[k].list.best_valid :
                                   dut.lanes[k].list.next_valid && (dut.lanes[k].list.loading || dut.lanes[k].list.pop));
            assign store_read_address[5*k +: 5] = {dut.lanes[k].list.read_bank, dut.lanes[k].list.read_slot};
            assign head_load[k] = !reset && !dut.lanes[k].list.swap && dut.lanes[k].list.code_valid &&
                                  (dut.lanes[k].list.loading || dut.lanes[k].list.pop);
            assign published_bank[k] = !dut.lanes[k].list.collecting_bank;
        end
    endgenerate
endmodule
