`timescale 1ps / 1ps

// Testbench of the readout datapath: both side crossings and the buffer with
// its scrubber, driven from raw taps and read back through the MAC port.
module tb_readout_datapath;
    localparam SLOTS = 22;

    // CLOCKS
    reg clk_link_l = 0, clk_link_r = 0, clk_eth = 0;
    always #5000 clk_link_l = !clk_link_l;
    initial #3700 forever #5000 clk_link_r = !clk_link_r;
    initial #1300 forever #4000 clk_eth = !clk_eth;

    reg reset_link_l = 1, reset_link_r = 1, reset_eth = 1;

    reg [8*24-1:0] test_case;
    integer errors = 0;
    integer checked_words = 0;

    task fail(input [8*80-1:0] text);
        begin
            $display("FAIL %0t ns: %0s", $time / 1000, text);
            errors = errors + 1;
        end
    endtask

    // TOWER CONTENT
    function [7:0] tower_byte(input integer event_number, input integer side, input integer pair,
                              input integer tower);
        tower_byte = event_number * 37 + side * 101 + pair * 13 + tower * 7 + (event_number >> 8) + 1;
    endfunction

    // LINK TAPS
    // A frame per 200 link cycles. Link j has its head at its own skew and
    // tower n 2 + 2n cycles later, as the link receiver presents them.
    reg  [15:0]  frame_start_l = 0, frame_start_r = 0, valid_l = 0, valid_r = 0;
    reg  [127:0] tower_l = 0, tower_r = 0;
    reg  [15:0]  enable_l = 16'hFFFF, enable_r = 16'hFFFF;
    integer      cycle_l = -30, cycle_r = -30, number_l = 0, number_r = 0;
    integer      skew_l [0:15];
    integer      skew_r [0:15];
    reg  [15:0]  enabled_l [0:255];         // links with a head, by event
    reg  [15:0]  enabled_r [0:255];
    integer      last_event = 0;
    integer      j;

    initial
        for (j = 0; j < 16; j = j + 1) begin
            skew_l[j] = (j * 37) % 53;           // the full window
            skew_r[j] = (j * 5) % 17 + 2;
        end

    // A frame runs on into the next period when its link's skew is above
    // 38, so each link follows the event of its own last head.
    integer position_l, frame_l, position_r, frame_r;

    always @(posedge clk_link_l) begin
        for (j = 0; j < 16; j = j + 1) begin
            position_l = cycle_l - skew_l[j];
            frame_l = number_l;
            if (position_l < 0) begin
                position_l = position_l + 200;
                frame_l = number_l - 1;
            end
            frame_start_l[j] <= enable_l[j] && frame_l >= 0 && frame_l <= last_event && position_l == 0;
            valid_l[j] <= enable_l[j] && frame_l >= 0 && frame_l <= last_event && position_l >= 2
                          && position_l < 162 && position_l % 2 == 0;
            tower_l[8*j +: 8] <= tower_byte(frame_l, 0, j, (position_l - 2) / 2);
        end
        if (cycle_l == 30)
            enabled_l[number_l % 256] <= enable_l;
        if (cycle_l == 199) begin
            cycle_l <= 0;
            number_l <= number_l + 1;
        end else
            cycle_l <= cycle_l + 1;
    end

    always @(posedge clk_link_r) begin
        for (j = 0; j < 16; j = j + 1) begin
            position_r = cycle_r - skew_r[j];
            frame_r = number_r;
            if (position_r < 0) begin
                position_r = position_r + 200;
                frame_r = number_r - 1;
            end
            frame_start_r[j] <= enable_r[j] && frame_r >= 0 && frame_r <= last_event && position_r == 0;
            valid_r[j] <= enable_r[j] && frame_r >= 0 && frame_r <= last_event && position_r >= 2
                          && position_r < 162 && position_r % 2 == 0;
            tower_r[8*j +: 8] <= tower_byte(frame_r, 1, j, (position_r - 2) / 2);
        end
        if (cycle_r == 30)
            enabled_r[number_r % 256] <= enable_r;
        if (cycle_r == 199) begin
            cycle_r <= 0;
            number_r <= number_r + 1;
        end else
            cycle_r <= cycle_r + 1;
    end

    // DEVICE UNDER TEST
    wire [7:0]   start_request, done_request;
    wire [127:0] start_event;
    reg  [7:0]   start_ack = 0, done_ack = 0;
    reg  [7:0]   write_joined = 0;
    reg  [39:0]  write_slot = 0;
    wire [1:0]   side_write, write_hold;
    wire [15:0]  side_index;
    wire [175:0] write_code, write_back;
    reg          word_read = 0;
    reg  [4:0]   word_slot = 0;
    reg  [2:0]   word_column = 0;
    reg  [7:0]   word_index = 0;
    wire         word_valid, word_error;
    wire [15:0]  word_data;
    wire         count_read_corrected, count_read_uncorrectable;
    wire         count_scrub_fixed, count_scrub_error, count_scrub_pass;

    // ALGORITHM DOMAIN COUNT
    // The number of the event before, stepped in mid period, as the
    // algorithm domain's read steps it between two first heads
    reg [15:0] alg_count = 16'hFFFF;

    always @(posedge clk_link_l)
        if (cycle_l == 100)
            alg_count <= number_l;

    readout_crossing left (
        .clk_link(clk_link_l), .reset_link(reset_link_l), .frame_start(frame_start_l),
        .tower_valid(valid_l), .tower(tower_l), .numbering_copies({3{2'b01, alg_count}}), .clk_eth(clk_eth), .reset_eth(reset_eth),
        .start_request(start_request[3:0]), .start_event(start_event[15:0]), .start_ack(start_ack[3:0]),
        .done_request(done_request[3:0]), .done_ack(done_ack[3:0]), .write_hold(write_hold[0]),
        .write_back(write_back[87:0]), .write_enable(side_write[0]), .write_index(side_index[7:0]),
        .write_code(write_code[87:0])
    );

    readout_crossing right (
        .clk_link(clk_link_r), .reset_link(reset_link_r), .frame_start(frame_start_r),
        .tower_valid(valid_r), .tower(tower_r), .numbering_copies({3{2'b01, alg_count}}), .clk_eth(clk_eth), .reset_eth(reset_eth),
        .start_request(start_request[7:4]), .start_event(start_event[79:64]), .start_ack(start_ack[7:4]),
        .done_request(done_request[7:4]), .done_ack(done_ack[7:4]), .write_hold(write_hold[1]),
        .write_back(write_back[175:88]), .write_enable(side_write[1]), .write_index(side_index[15:8]),
        .write_code(write_code[175:88])
    );

    assign start_event[63:16] = {3{start_event[15:0]}};
    assign start_event[127:80] = {3{start_event[79:64]}};

    readout_buffer buffer (
        .clk(clk_eth), .reset(reset_eth), .side_write(side_write), .side_index(side_index),
        .write_joined(write_joined), .write_slot(write_slot), .write_code(write_code), .write_back(write_back),
        .write_hold(write_hold), .word_read(word_read), .word_slot(word_slot), .word_column(word_column),
        .word_index(word_index), .word_valid(word_valid), .word_data(word_data), .word_error(word_error),
        .count_read_corrected(count_read_corrected), .count_read_uncorrectable(count_read_uncorrectable),
        .count_scrub_fixed(count_scrub_fixed), .count_scrub_error(count_scrub_error),
        .count_scrub_pass(count_scrub_pass)
    );

    // BUFFER ACCESS
    // The blocks start at zero as the device's block RAM does. The upset
    // task flips chosen bits of one stored word.
    function integer buffer_address(input integer slot, input integer index);
        buffer_address = index < 128 ? slot * 128 + index : 2816 + slot * 32 + index - 128;
    endfunction

    reg  [21:0] upset_mask = 0, peek_word;
    integer     upset_column = 0, upset_address = 0;
    reg         upset_strobe = 0;
    genvar gc, gb;

    generate
        for (gc = 0; gc < 8; gc = gc + 1) begin : buffer_column
            for (gb = 0; gb < 7; gb = gb + 1) begin : buffer_block
                integer a;
                initial
                    for (a = 0; a < 512; a = a + 1)
                        buffer.column[gc].block[gb].storage.memory[a] = 22'd0;
                always @(posedge upset_strobe)
                    if (upset_column == gc && upset_address / 512 == gb)
                        buffer.column[gc].block[gb].storage.memory[upset_address % 512] =
                            buffer.column[gc].block[gb].storage.memory[upset_address % 512] ^ upset_mask;
                always @(negedge upset_strobe)
                    if (upset_column == gc && upset_address / 512 == gb)
                        peek_word = buffer.column[gc].block[gb].storage.memory[upset_address % 512];
            end
        end
    endgenerate

    task upset_buffer(input integer column, input integer address, input [21:0] mask);
        begin
            upset_column = column; upset_address = address; upset_mask = mask;
            upset_strobe = 1; #1 upset_strobe = 0; #1;
        end
    endtask

    task peek_buffer(input integer column, input integer address);
        begin
            upset_column = column; upset_address = address; upset_mask = 0;
            upset_strobe = 1; #1 upset_strobe = 0; #1;
        end
    endtask

    // Moves the scrubber to a word, all three copies of its state at once,
    // so that a case need not wait most of a pass to reach it. The pass time
    // is measured without this.
    task move_scrubber(input integer column, input integer address);
        begin
            @(negedge clk_eth);
            buffer.scrub_register.copy_a = {3'd0, 1'b0, column[2:0], address[11:0], 1'b0};
            buffer.scrub_register.copy_b = {3'd0, 1'b0, column[2:0], address[11:0], 1'b0};
            buffer.scrub_register.copy_c = {3'd0, 1'b0, column[2:0], address[11:0], 1'b0};
        end
    endtask

    // Code of a stored word, as the buffer must hold it: Hamming positions
    // 1 to 21 with check bits at the powers of two, parity at position 0
    function [21:0] stored_code(input [15:0] data);
        integer position, index, bit_index;
        begin
            stored_code = 22'd0;
            index = 0;
            for (position = 3; position < 22; position = position + 1)
                if ((position & (position - 1)) != 0) begin
                    stored_code[position] = data[index];
                    index = index + 1;
                end
            for (bit_index = 0; bit_index < 5; bit_index = bit_index + 1)
                for (position = 3; position < 22; position = position + 1)
                    if (position[bit_index] && (position & (position - 1)) != 0)
                        stored_code[1 << bit_index] = stored_code[1 << bit_index] ^ stored_code[position];
            stored_code[0] = ^stored_code[21:1];
        end
    endfunction

    // Expected word of a column. Index 2n + q holds the EM byte of pair
    // 2k + q and the hadronic byte of pair 2k + q + 8, tower n.
    function [15:0] expected_word(input integer event_number, input integer column, input integer index);
        integer side, k, n, q;
        reg [15:0] links;
        begin
            side = column / 4;
            k = column % 4;
            n = index / 2;
            q = index % 2;
            links = side == 0 ? enabled_l[event_number % 256] : enabled_r[event_number % 256];
            expected_word[15:8] = links[2*k+q] ? tower_byte(event_number, side, 2*k + q, n) : 8'd0;
            expected_word[7:0] = links[2*k+q+8] ? tower_byte(event_number, side, 2*k + q + 8, n) : 8'd0;
        end
    endfunction

    // SLOT CONTROLLER STAND-IN
    // A frame start joins the slot of its event or takes the next slot in
    // turn, one request every other cycle, and the done releases the join.
    // A slot is complete when all eight columns are done.
    integer slot_event [0:SLOTS-1];
    reg     [7:0] slot_done [0:SLOTS-1];
    reg     slot_complete [0:SLOTS-1];
    integer next_slot = 0, s, c, slot_index, column_index, search;

    // A column reports its done only when its four links had a head
    function [7:0] columns_whole(input integer event_number);
        integer column;
        reg [15:0] links;
        begin
            for (column = 0; column < 8; column = column + 1) begin
                links = column < 4 ? enabled_l[event_number % 256] : enabled_r[event_number % 256];
                columns_whole[column] = links[2*(column%4)] && links[2*(column%4)+1] && links[2*(column%4)+8]
                                        && links[2*(column%4)+9];
            end
        end
    endfunction
    reg     granted;
    integer grants = 0;

    initial
        for (s = 0; s < SLOTS; s = s + 1) begin
            slot_event[s] = -1;
            slot_done[s] = 0;
            slot_complete[s] = 0;
        end

    always @(posedge clk_eth) begin
        start_ack <= 0;
        done_ack <= 0;
        granted = 0;
        if (!reset_eth && start_ack == 0 && done_ack == 0) begin
            for (column_index = 0; column_index < 8; column_index = column_index + 1)
                if (!granted && start_request[column_index]) begin
                    granted = 1;
                    slot_index = -1;
                    for (search = 0; search < SLOTS; search = search + 1)
                        if (slot_event[search] == start_event[16*column_index +: 16])
                            slot_index = search;
                    if (slot_index < 0) begin
                        slot_index = next_slot;
                        next_slot = (next_slot + 1) % SLOTS;
                        slot_event[slot_index] = start_event[16*column_index +: 16];
                        slot_done[slot_index] = 0;
                        slot_complete[slot_index] = 0;
                    end
                    write_joined[column_index] <= 1;
                    write_slot[5*column_index +: 5] <= slot_index;
                    start_ack[column_index] <= 1;
                    grants = grants + 1;
                end
            for (column_index = 0; column_index < 8; column_index = column_index + 1)
                if (!granted && done_request[column_index]) begin
                    granted = 1;
                    slot_index = write_slot[5*column_index +: 5];
                    write_joined[column_index] <= 0;
                    done_ack[column_index] <= 1;
                    slot_done[slot_index] = slot_done[slot_index] | (8'd1 << column_index);
                    if ((slot_done[slot_index] | (8'd1 << column_index)) == columns_whole(slot_event[slot_index]))
                        slot_complete[slot_index] = 1;
                end
        end
    end

    // MAC STAND-IN
    // Reads a word every other cycle and checks it six cycles later
    reg  [15:0] expected [0:3];
    reg         expect_error [0:3];
    reg         expect_check [0:3];
    integer     issue = 0, arrive = 0, word_errors = 0, corrections = 0, uncorrectables = 0;
    integer     scrub_fixes = 0, scrub_errors = 0, passes = 0;
    integer     read_cycle [0:3];
    integer     reads = 0, eth_cycle = 0;

    always @(posedge clk_eth) begin
        eth_cycle = eth_cycle + 1;
        if (word_read) begin
            read_cycle[reads % 4] = eth_cycle;
            reads = reads + 1;
        end
        if (word_valid) begin
            if (eth_cycle - read_cycle[arrive % 4] != 6)
                fail("word_valid not six cycles after word_read");
            if (word_error)
                word_errors = word_errors + 1;
            if (word_error !== expect_error[arrive % 4])
                fail("word error flag not as expected");
            else if (expect_check[arrive % 4] && !word_error && word_data !== expected[arrive % 4]) begin
                $display("FAIL %0t ns: word %h, expected %h", $time / 1000, word_data, expected[arrive % 4]);
                errors = errors + 1;
            end else if (expect_check[arrive % 4])
                checked_words = checked_words + 1;
            arrive = arrive + 1;
        end
        corrections = corrections + count_read_corrected;
        uncorrectables = uncorrectables + count_read_uncorrectable;
        scrub_fixes = scrub_fixes + count_scrub_fixed;
        scrub_errors = scrub_errors + count_scrub_error;
        passes = passes + count_scrub_pass;
    end

    task mac_read(input integer slot, input integer column, input integer index, input [15:0] data,
                  input error, input check);
        begin
            @(posedge clk_eth);
            word_read <= 1; word_slot <= slot; word_column <= column; word_index <= index;
            expected[issue % 4] = data;
            expect_error[issue % 4] = error;
            expect_check[issue % 4] = check;
            issue = issue + 1;
            @(posedge clk_eth);
            word_read <= 0;
        end
    endtask

    // Reads every word of a slot. The word of one column and index may be
    // named as corrupted by a double upset, so its error flag is expected.
    integer bad_column = -1, bad_index = -1;

    task read_slot(input integer slot);
        integer column, index;
        begin
            for (column = 0; column < 8; column = column + 1)
                for (index = 0; index < 160; index = index + 1)
                    mac_read(slot, column, index, expected_word(slot_event[slot], column, index),
                             column == bad_column && index == bad_index, 1'b1);
            repeat (7) @(posedge clk_eth);
        end
    endtask

    // Waits until the slot of an event is complete, and returns the slot
    integer found;

    task wait_event(input integer event_number);
        integer waited;
        begin
            found = -1;
            waited = 0;
            while (found < 0 && waited < 20000) begin
                @(posedge clk_eth);
                waited = waited + 1;
                for (s = 0; s < SLOTS; s = s + 1)
                    if (slot_event[s] == event_number && slot_complete[s])
                        found = s;
            end
            if (found < 0)
                fail("event never completed its slot");
        end
    endtask

    // MONITORS
    // The scrubber writes back only into an idle, drained column, and never
    // into a slot that its column had joined in the cycle before.
    integer watched, dropped = 0;
    reg [7:0]  joined_before = 0;
    reg [39:0] slot_before = 0;

    always @(posedge clk_eth) begin
        for (watched = 0; watched < 8; watched = watched + 1) begin
            if (write_back[22*watched +: 22] != 0 && side_write[watched / 4])
                fail("write-back presented while the side writes");
            if (buffer.scrub_fire && buffer.scrub_column == watched && joined_before[watched]
                && slot_before[5*watched +: 5] == buffer.scrub_slot)
                fail("write-back into a slot its column has joined");
        end
        if (buffer.scrub_phase == 3'd2 && buffer.result_fixed && buffer.lost)
            dropped = dropped + 1;
        joined_before <= write_joined;
        slot_before <= write_slot;
    end

    // CASES
    integer victim, before, start_time, pass_cycles, cycle_count = 0;
    integer tower_upset_link, k;

    always @(posedge clk_eth)
        cycle_count = cycle_count + 1;

    initial begin
        if (!$value$plusargs("case=%s", test_case))
            test_case = "normal";
        $display("case %0s", test_case);
        repeat (10) @(posedge clk_eth);
        reset_eth <= 0;
        reset_link_l <= 0;
        reset_link_r <= 0;

        // Events with skewed links, one link of each side absent in event 3,
        // every word of every event read back
        if (test_case == "normal") begin
            last_event = 8;
            fork
                begin
                    @(number_l == 3);
                    enable_l[5] = 0;
                    @(number_l == 4);
                    enable_l[5] = 1;
                end
                begin
                    @(number_r == 3);
                    enable_r[12] = 0;
                    @(number_r == 4);
                    enable_r[12] = 1;
                end
            join
            for (k = 1; k <= 8; k = k + 1) begin
                wait_event(k);
                if (found >= 0)
                    read_slot(found);
            end
            if (checked_words != 8 * 1280)
                fail("not every word was read back");
            if (corrections != 0 || uncorrectables != 0 || word_errors != 0)
                fail("a clean word was corrected or flagged");
            $display("     %0d words checked, %0d grants", checked_words, grants);
        end

        // Single and double upsets in buffer words of a stored event: the
        // MAC port corrects one and flags the other, the scrubber repairs the
        // single and counts the double
        if (test_case == "buffer_upset") begin
            last_event = 3;
            wait_event(3);
            victim = found;
            repeat (400) @(posedge clk_eth);
            upset_buffer(2, buffer_address(victim, 17), 22'h000400);
            upset_buffer(6, buffer_address(victim, 141), 22'h000041);
            bad_column = 6;
            bad_index = 141;
            read_slot(victim);
            if (corrections != 1 || uncorrectables != 1 || word_errors != 1)
                fail("upsets not corrected and flagged once each on the MAC port");
            move_scrubber(2, buffer_address(victim, 17) - 2);
            repeat (100) @(posedge clk_eth);
            if (scrub_fixes != 1)
                fail("single-bit word not written back once");
            peek_buffer(2, buffer_address(victim, 17));
            if (peek_word !== stored_code(expected_word(3, 2, 17)))
                fail("scrubbed word not repaired");
            for (k = 1; k <= 2; k = k + 1) begin
                move_scrubber(6, buffer_address(victim, 141) - 2);
                repeat (100) @(posedge clk_eth);
                if (scrub_errors != k)
                    fail("double-bit word not counted at each visit");
            end
            peek_buffer(6, buffer_address(victim, 141));
            if (peek_word !== (stored_code(expected_word(3, 6, 141)) ^ 22'h000041))
                fail("double-bit word written back");
            if (scrub_fixes != 1)
                fail("a write-back beside the single-bit word");
            bad_column = -1;
            bad_index = -1;
            $display("     fixed %0d, errors %0d", scrub_fixes, scrub_errors);
        end

        // Upsets in a tower file entry between its write and its read reach
        // the buffer word as a single or double error of its code
        if (test_case == "file_upset") begin
            last_event = 4;
            // single: left pair 3, tower 5 of event 2
            @(number_l == 2);
            wait (left.count[5*3 +: 5] == 5'd7);
            @(negedge clk_link_l);
            left.file[3].memory[5] = left.file[3].memory[5] ^ 14'h0004;
            // double: right pair 10 (column 5, word 2n + 0 of hadronic), tower 9 of event 3
            @(number_r == 3);
            wait (right.count[5*10 +: 5] == 5'd11);
            @(negedge clk_link_r);
            right.file[10].memory[9] = right.file[10].memory[9] ^ 14'h0202;
            wait_event(2);
            victim = found;
            read_slot(victim);
            if (corrections != 1 || uncorrectables != 0)
                fail("single upset in a tower file not corrected once");
            move_scrubber(1, buffer_address(victim, 2 * 5 + 1) - 2);
            repeat (100) @(posedge clk_eth);
            peek_buffer(1, buffer_address(victim, 2 * 5 + 1));
            if (peek_word !== stored_code(expected_word(2, 1, 11)))
                fail("word from an upset tower file entry not repaired");
            if (scrub_fixes != 1)
                fail("word from an upset tower file entry not written back once");
            wait_event(3);
            victim = found;
            bad_column = 5;
            bad_index = 18;
            read_slot(victim);
            if (uncorrectables != 1)
                fail("double upset in a tower file not flagged");
            bad_column = -1;
            bad_index = -1;
        end

        // A corrected word of a slot that its column has joined is not
        // written back while the column may still write it. Event 1 streams
        // into slot 0 while the scrubber walks that slot in column 0, so
        // upsets just ahead of the scrubber are read while joined.
        if (test_case == "joined_word") begin
            last_event = 2;
            while (!write_joined[0])
                @(posedge clk_eth);
            victim = write_slot[4:0];
            if (buffer.scrub_column != 0 || buffer.scrub_address > 100 || victim != 0)
                fail("scrubber not in the joined slot, case set up wrongly");
            for (k = 1; k <= 3; k = k + 1)
                upset_buffer(0, buffer.scrub_address + 6 * k, 22'h000010);
            while (write_joined[0])
                @(posedge clk_eth);
            $display("     %0d write-backs dropped while joined", dropped);
            if (dropped == 0)
                fail("no write-back met a joined slot");
            wait_event(slot_event[victim]);
            read_slot(found);
            move_scrubber(0, 0);
            repeat (128 * 4 + 50) @(posedge clk_eth);
            move_scrubber(0, buffer_address(0, 128));
            repeat (32 * 4 + 50) @(posedge clk_eth);
            for (k = 0; k < 160; k = k + 1) begin
                peek_buffer(0, buffer_address(0, k));
                if (peek_word !== stored_code(expected_word(slot_event[victim], 0, k)))
                    fail("word of the joined slot not clean after two passes");
            end
        end

        // A clean pass with the MAC idle and no traffic: 8 columns of 3,584
        // words, seven cycles each
        if (test_case == "pass_time") begin
            last_event = 0;
            before = passes;
            while (passes == before)
                @(posedge clk_eth);
            start_time = cycle_count;
            while (passes == before + 1)
                @(posedge clk_eth);
            pass_cycles = cycle_count - start_time;
            $display("     pass of %0d cycles", pass_cycles);
            if (pass_cycles != 8 * 3584 * 7)
                fail("pass time not 200,704 cycles");
        end

        #100000;
        if (errors == 0)
            $display("PASS tb_readout_datapath");
        else
            $display("FAIL tb_readout_datapath: %0d errors", errors);
        $finish;
    end

    // WATCHDOG
    initial begin
        #4000000000;
        $display("FAIL tb_readout_datapath: time limit");
        $finish;
    end
endmodule
