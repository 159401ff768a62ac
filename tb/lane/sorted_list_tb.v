// Sorted list testbench: random insertions per event, the swap at the shortest drain, and interleaved pops.
module sorted_list_tb;
    reg         clk = 1'b0;
    reg         reset = 1'b1;
    reg         insert = 1'b0;
    reg  [31:0] insert_word = 32'd0;
    reg         swap = 1'b0;
    reg         pop = 1'b0;
    wire [31:0] head;
    wire        corrected, uncorrectable;

    // A word that cannot be corrected leaves with bit 25 cleared
    localparam [31:0] FAULT_MASK = 32'h0200_0000;

    sorted_list #(.FAULT_MASK(FAULT_MASK)) dut (
        .clk(clk),
        .reset(reset),
        .insert(insert),
        .insert_word(insert_word),
        .swap(swap),
        .pop(pop),
        .head(head),
        .corrected(corrected),
        .uncorrectable(uncorrectable)
    );

    // A second list that relies on ordered inserts gets the same words with
    // the position replaced by the insert count of the event
    reg  [31:0] ordered_word = 32'd0;
    wire [31:0] ordered_head;
    wire        ordered_corrected, ordered_uncorrectable;

    sorted_list #(.ORDERED(1), .FAULT_MASK(FAULT_MASK)) ordered_dut (
        .clk(clk),
        .reset(reset),
        .insert(insert),
        .insert_word(ordered_word),
        .swap(swap),
        .pop(pop),
        .head(ordered_head),
        .corrected(ordered_corrected),
        .uncorrectable(ordered_uncorrectable)
    );

    always #5 clk = !clk;

    // Cycles from the last insertion to swap. The list needs 2.
`ifdef DRAIN
    localparam DRAIN = `DRAIN;
`else
    localparam DRAIN = 2;
`endif
    localparam EVENTS = 400;

    // REFERENCE
    reg  [31:0] inserted [0:127];
    reg  [31:0] expected [0:16];
    reg  [31:0] ordered_inserted [0:127];
    reg  [31:0] ordered_expected [0:16];
    reg  [127:0] taken;
    integer count, failures, checks;
    integer upset_bits, next_upset_bits, wanted_reads, corrected_reads, uncorrectable_reads;
    integer corrected_total, uncorrectable_total;
    integer event_index, n, slot, gap, seed, popped, limit;
    reg [10:0] position;
    reg [31:0] word;
    reg popping;

    function [30:0] key;
        input [31:0] word;
        key = {word[31:12], ~word[11:1]};
    endfunction

    task build_expected;
        integer n, slot, best;
        begin
            taken = 128'd0;
            for (slot = 0; slot < 17; slot = slot + 1) begin
                best = -1;
                for (n = 0; n < count; n = n + 1)
                    if (!taken[n] && (best < 0 || key(inserted[n]) > key(inserted[best])))
                        best = n;
                if (slot < 16 && best >= 0) begin
                    expected[slot] = inserted[best];
                    taken[best] = 1'b1;
                end else begin
                    expected[slot] = 32'd0;
                end
            end

            taken = 128'd0;
            for (slot = 0; slot < 17; slot = slot + 1) begin
                best = -1;
                for (n = 0; n < count; n = n + 1)
                    if (!taken[n] && (best < 0 || key(ordered_inserted[n]) > key(ordered_inserted[best])))
                        best = n;
                if (slot < 16 && best >= 0) begin
                    ordered_expected[slot] = ordered_inserted[best];
                    taken[best] = 1'b1;
                end else begin
                    ordered_expected[slot] = 32'd0;
                end
            end
        end
    endtask

    // UPSETS
    // One event in four gets a single flipped bit in every filled word of
    // the half being published, and the next one two flipped bits, placed
    // in the swap cycle after the last write. Each list word is 39 bits, the data in
    // bits 31:0. The expected heads follow the words through their slots.
    // UPSET_SWAP plants the other kind of upset than the check expects.
    reg [38:0] upset_mask;

    task upset_word;
        input integer address;
        input integer bits;
        input         ordered;
        reg   [38:0]  stored;
        integer       first, second, r;
        begin
            first = $unsigned($random(seed)) % 39;
            second = (first + 1 + $unsigned($random(seed)) % 38) % 39;
            upset_mask = 39'd1 << first;
            if (bits == 2)
                upset_mask = upset_mask | (39'd1 << second);
            stored = ordered ? ordered_dut.store[address] : dut.store[address];
            for (r = 0; r < 16; r = r + 1) begin
                if (!ordered && expected[r] == stored[31:0] && expected[r] != 32'd0)
                    expected[r] = bits == 2 ? (stored[31:0] ^ upset_mask[31:0]) & ~FAULT_MASK : stored[31:0];
                if (ordered && ordered_expected[r] == stored[31:0] && ordered_expected[r] != 32'd0)
                    ordered_expected[r] = bits == 2 ? (stored[31:0] ^ upset_mask[31:0]) & ~FAULT_MASK : stored[31:0];
            end
`ifdef UPSET_SWAP
            upset_mask = upset_mask ^ (39'd1 << second);
`endif
            if (ordered)
                ordered_dut.store[address] = stored ^ upset_mask;
            else
                dut.store[address] = stored ^ upset_mask;
        end
    endtask

    task plant_upsets;
        integer slot;
        begin
            for (slot = 0; slot < 16; slot = slot + 1) begin
                if (dut.filled[slot])
                    upset_word({dut.collecting_bank, slot[3:0]}, next_upset_bits, 1'b0);
                if (ordered_dut.filled[slot])
                    upset_word({ordered_dut.collecting_bank, slot[3:0]}, next_upset_bits, 1'b1);
            end
        end
    endtask

    // Both lists read every word of an event once, and each read is counted
    // by the flag of its kind
    always @(posedge clk) begin
        corrected_reads = corrected_reads + corrected + ordered_corrected;
        uncorrectable_reads = uncorrectable_reads + uncorrectable + ordered_uncorrectable;
    end

    task check_counts;
        begin
            if (corrected_reads != (upset_bits == 1 ? wanted_reads : 0) ||
                uncorrectable_reads != (upset_bits == 2 ? wanted_reads : 0)) begin
                failures = failures + 1;
                $display("FAIL event %0d: %0d corrected and %0d uncorrectable reads with %0d-bit upsets, %0d words",
                         event_index - 1, corrected_reads, uncorrectable_reads, upset_bits, wanted_reads);
            end
            corrected_total = corrected_total + corrected_reads;
            uncorrectable_total = uncorrectable_total + uncorrectable_reads;
            corrected_reads = 0;
            uncorrectable_reads = 0;
        end
    endtask

    // STIMULUS
    // Each event inserts up to 60 words with distinct positions, at most one
    // per cycle. Words of the published list are popped with random gaps
    // while the next event inserts, so both halves of the double buffer are
    // busy together. The heads are valid from the second cycle after swap.

    initial begin
        seed = 7;
        failures = 0;
        checks = 0;
        popped = 17;
        popping = 1'b0;
        upset_bits = 0;
        wanted_reads = 0;
        corrected_reads = 0;
        uncorrectable_reads = 0;
        corrected_total = 0;
        uncorrectable_total = 0;
        repeat (3) @(posedge clk);
        reset <= 1'b0;

        for (event_index = 0; event_index < EVENTS; event_index = event_index + 1) begin
            count = 0;
            limit = $unsigned($random(seed)) % 61;
            if (event_index % 10 == 3)
                limit = 0;
            position = $random(seed);
            for (n = 0; n < limit; n = n + 1) begin
                gap = $unsigned($random(seed)) % 4;
                if (event_index % 5 == 0)
                    gap = 0;
                repeat (gap) @(posedge clk);
                position = position + 11'd1 + ($unsigned($random(seed)) % 3);
                word = $random(seed);
                if (event_index % 7 == 1)
                    word[23:12] = 12'd500;      // energies tie, position decides
                word[31:29] = word[31:29] == 3'd0 ? 3'd1 : word[31:29];
                word[11:1] = position;
                inserted[count] = word;
                ordered_inserted[count] = {word[31:12], n[10:0], word[0]};
                count = count + 1;
                insert <= 1'b1;
                insert_word <= word;
                ordered_word <= {word[31:12], n[10:0], word[0]};
                @(posedge clk);
                insert <= 1'b0;
                word = $random(seed);           // ignored while insert is low
                insert_word <= word;
                ordered_word <= word;
            end
            if (limit == 0)
                repeat (40) @(posedge clk);
            repeat (DRAIN - 1) @(posedge clk);
            while (popping && popped < 17)
                @(posedge clk);
            swap <= 1'b1;
            #1;
            build_expected;
            next_upset_bits = event_index % 4 == 1 ? 1 : event_index % 4 == 2 ? 2 : 0;
            if (next_upset_bits != 0)
                plant_upsets;
            @(posedge clk);
            swap <= 1'b0;
            #1;
            check_counts;
            upset_bits = next_upset_bits;
            wanted_reads = 0;
            for (n = 0; n < 16; n = n + 1)
                wanted_reads = wanted_reads + (expected[n] != 32'd0) + (ordered_expected[n] != 32'd0);
            @(posedge clk);
            // The previous list must have been read out before this swap
            if (popping && popped != 17) begin
                $display("FAIL event %0d: previous list only popped %0d times", event_index, popped);
                failures = failures + 1;
            end
            popped = 0;
            popping = 1'b1;
        end
        repeat (80) @(posedge clk);
        check_counts;

        $display("%0d events, %0d heads checked, %0d corrected and %0d uncorrectable reads, %0d failures, drain %0d",
                 EVENTS, checks, corrected_total, uncorrectable_total, failures, DRAIN);
        if (failures == 0)
            $display("PASSED");
        else
            $display("FAILED");
        $finish;
    end

    // POPS AND CHECKS
    // The head is checked in the cycle that pops it. Every third event pops
    // back to back, the others with random gaps.
    integer pop_seed = 11;

    always @(posedge clk) begin
        if (pop) begin
            checks = checks + 1;
            if (head !== expected[popped]) begin
                failures = failures + 1;
                if (failures < 10)
                    $display("FAIL event %0d head %0d: got %h, expected %h", event_index - 1, popped, head,
                             expected[popped]);
            end
            if (ordered_head !== ordered_expected[popped]) begin
                failures = failures + 1;
                if (failures < 10)
                    $display("FAIL ordered event %0d head %0d: got %h, expected %h", event_index - 1, popped,
                             ordered_head, ordered_expected[popped]);
            end
            popped = popped + 1;
        end
        pop <= popping && popped + pop < 17 &&
               (event_index % 3 == 0 || $unsigned($random(pop_seed)) % 3 != 0);
    end
endmodule
