`timescale 1ps / 1ps

// Readout unit testbench. One case per run, chosen by +case=NAME.
module tb_readout;
    localparam SLOTS = 22;
    localparam [2:0] FREE = 3'd0, STORING = 3'd1, AWAITING = 3'd2, QUEUED = 3'd3, SENDING = 3'd4;

    // CLOCKS
    reg clk_link_l = 0, clk_link_r = 0, clk_alg = 0, clk_eth = 0, clk_hk = 0;
    always #5000 clk_link_l = !clk_link_l;
    initial #3700 forever #5000 clk_link_r = !clk_link_r;
    always #6667 clk_alg = !clk_alg;
    initial #1300 forever #4000 clk_eth = !clk_eth;
    always #10000 clk_hk = !clk_hk;

    reg reset_link_l = 1, reset_link_r = 1, reset_alg = 1, reset_eth = 1, reset_hk = 1;
    wire latency_settled, readout_busy;

    // CASE SETUP
    reg [8*24-1:0] test_case;
    integer accept_ratio;                   // one event in this many is wanted
    integer last_event;                     // last event sent on the links
    integer errors = 0;
    reg     mac_enable = 1;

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

    function [31:0] link_status(input integer event_number);
        link_status = {event_number[15:0] ^ 16'hA5C3, event_number[15:0]};
    endfunction

    integer burst_first = -1, burst_length = 0;  // events all wanted

    function wanted(input integer event_number);
        wanted = (event_number * 7 + 3) % accept_ratio == 0
                 || (event_number >= burst_first && event_number < burst_first + burst_length);
    endfunction

    // LINK TAPS
    // Each side sends a frame per 200 link cycles. Link j of a side has its
    // head at its own skew and tower n 2 + 2n cycles later.
    reg  [15:0]  frame_start_l = 0, frame_start_r = 0, valid_l = 0, valid_r = 0;
    reg  [127:0] tower_l = 0, tower_r = 0;
    reg  [15:0]  enable_l = 16'hFFFF, enable_r = 16'hFFFF;
    integer      cycle_l = -30, cycle_r = -30, number_l = 0, number_r = 0;
    integer      skew_l [0:15];
    integer      skew_r [0:15];
    integer      j;
    reg          links_on = 1;
    integer      late_head_event = -1;       // number of a stale right frame start
    integer      late_from = -1;
    reg  [15:0]  enabled_l [0:4095];        // links with a head, by event
    reg  [15:0]  enabled_r [0:4095];

    // The wide spread puts both sides' first heads in cycle 0 and their
    // last in cycle 52, the most the specification allows over 32 links
    reg wide_spread = 0;

    initial begin
        if ($test$plusargs("case=spread_absent") || $test$plusargs("case=spread_whole"))
            wide_spread = 1;
        for (j = 0; j < 16; j = j + 1) begin
            skew_l[j] = wide_spread ? (j * 37) % 53 : (j * 3) % 11;
            skew_r[j] = wide_spread ? 52 - (15 - j) * 37 % 53 : (j * 5) % 17 + 2;
        end
        if ($test$plusargs("case=late_link"))
            skew_l[3] = 60;
    end

    // A frame runs on into the next period when its link's skew is above
    // 38, so each link follows the event of its own last head
    integer position_l, frame_l, position_r, frame_r;

    always @(posedge clk_link_l) begin
        for (j = 0; j < 16; j = j + 1) begin
            position_l = cycle_l - skew_l[j];
            frame_l = number_l;
            if (position_l < 0) begin
                position_l = position_l + 200;
                frame_l = number_l - 1;
            end
            frame_start_l[j] <= links_on && enable_l[j] && frame_l >= 0 && frame_l <= last_event && position_l == 0;
            valid_l[j] <= links_on && enable_l[j] && frame_l >= 0 && frame_l <= last_event && position_l >= 2
                          && position_l < 162 && position_l % 2 == 0;
            tower_l[8*j +: 8] <= tower_byte(frame_l, 0, j, (position_l - 2) / 2);
        end
        if (cycle_l == 40)
            enabled_l[number_l % 4096] <= enable_l;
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
            frame_start_r[j] <= links_on && enable_r[j] && frame_r >= 0 && frame_r <= last_event && position_r == 0;
            valid_r[j] <= links_on && enable_r[j] && frame_r >= 0 && frame_r <= last_event && position_r >= 2
                          && position_r < 162 && position_r % 2 == 0;
            tower_r[8*j +: 8] <= tower_byte(frame_r, 1, j, (position_r - 2) / 2);
        end
        if (cycle_r == 40)
            enabled_r[number_r % 4096] <= enable_r;
        if (cycle_r == 199) begin
            cycle_r <= 0;
            number_r <= number_r + 1;
        end else
            cycle_r <= cycle_r + 1;
    end

    // ALGORITHM DOMAIN AND TRIGGER
    // Period a shows the scan of event a - 1 in cycle 10 and its output
    // frame in cycle 100. The trigger answers each frame m with the wish
    // for event m - L, held from 0.5 us to 1.5 us after the frame start.
    reg         frame_start = 0, scan_start = 0, accept = 0;
    reg  [15:0] frame_event = 0, scan_event = 0, alg_number = 0;
    reg  [31:0] scan_status = 0;
    integer     cycle_a = 0, number_a = 0;
    reg         number_held = 0;            // the number the crossings see stops
    reg         offset_waiting = 1;         // cleared at the first read, of event 0
    reg         waiting_known = 0;          // the wait follows a majority of wrong heads, its number known
    integer     offset_until = 1;           // period that clears it
    reg         alg_on = 1;
    integer     alg_jump = -1;              // first event numbered 222 higher by the algorithm domain
    reg         waiting_check = 1;
    integer     last_frame = 1000000;
    integer     trigger_latency = 4, trigger_old = 4, trigger_target = -1;
    reg         rejected [0:4095];
    reg         frame_seen [0:4095];
    reg         withheld [0:4095];
    integer     answer;

    initial
        for (j = 0; j < 4096; j = j + 1) begin
            rejected[j] = 0;
            frame_seen[j] = 0;
            withheld[j] = 0;
        end

    // BUSY AS THE TRIGGER SEES IT
    // With honour_busy set, an accept is withheld for an event whose frames
    // began when busy had been high for two event periods or more.
    reg         honour_busy = 0;
    integer     busy_since = -1, withheld_count = 0;

    always @(readout_busy)
        busy_since = readout_busy ? $time / 1000 : -1;

    always @(posedge clk_link_l)
        if (honour_busy && cycle_l == 0 && busy_since >= 0 && $time / 1000 - busy_since >= 4000) begin
            withheld[number_l % 4096] = 1;
            rejected[number_l % 4096] = 1;
            withheld_count = withheld_count + 1;
        end

    always @(posedge clk_alg) begin
        scan_start <= alg_on && cycle_a == 10 && number_a >= 2;
        scan_event <= number_a - 1 + (alg_jump >= 0 && number_a - 1 >= alg_jump ? 222 : 0);
        scan_status <= link_status(number_a - 1);
        frame_start <= alg_on && cycle_a == 100 && number_a >= 2 && number_a - 1 <= last_frame;
        frame_event <= number_a - 1 + (alg_jump >= 0 && number_a - 1 >= alg_jump ? 222 : 0);
        if (number_a == offset_until)
            offset_waiting <= 0;
        if (!number_held)
            alg_number <= number_a - 1 + (alg_jump >= 0 && number_a - 1 >= alg_jump ? 222 : 0);
        if (cycle_a == 149) begin
            cycle_a <= 0;
            number_a <= number_a + 1;
        end else
            cycle_a <= cycle_a + 1;
    end

    always @(posedge frame_start) begin : trigger
        integer m, old_due, new_due;
        // The trigger counts events, so a move of the numbering does not
        // move its answers
        m = frame_event - (alg_jump >= 0 && number_a - 1 >= alg_jump ? 222 : 0);
        frame_seen[m % 4096] = 1;
        answer = -1;
        if (trigger_target >= 0 && m - trigger_old <= trigger_target - 1) begin
            answer = m - trigger_old;
            if (m - trigger_latency >= trigger_target)
                rejected[(m - trigger_latency) % 4096] = 1;
        end else if (trigger_target < 0 || m - trigger_latency >= trigger_target)
            answer = m - trigger_latency;
        #500000;
        accept = answer >= 0 && wanted(answer) && !withheld[answer % 4096];
        #1000000;
        accept = $random;
    end

    // REGISTER FILE STAND-IN
    reg         ext_request = 0, ext_write = 0;
    reg  [14:0] ext_address = 0;
    reg  [31:0] ext_write_data = 0;
    wire        ext_read_valid;
    wire [31:0] ext_read_data;
    reg  [31:0] read_value;
    reg  [3:0]  staged_latency = 4;
    reg  [15:0] target_event = 0;
    reg         config_pending = 0;

    task register_write(input [14:0] address, input [31:0] data);
        begin
            @(posedge clk_hk);
            ext_request <= 1; ext_write <= 1; ext_address <= address; ext_write_data <= data;
            @(posedge clk_hk);
            ext_request <= 0; ext_write <= 0;
        end
    endtask

    task register_read(input [14:0] address);
        integer wait_cycles;
        begin
            @(posedge clk_hk);
            ext_request <= 1; ext_write <= 0; ext_address <= address;
            @(posedge clk_hk);
            ext_request <= 0;
            wait_cycles = 0;
            while (!ext_read_valid && wait_cycles < 32) begin
                @(posedge clk_hk);
                wait_cycles = wait_cycles + 1;
            end
            if (ext_read_valid)
                read_value = ext_read_data;
            else begin
                read_value = 32'hFFFF_FFFF;
                fail("register read not answered");
            end
        end
    endtask

    task expect_register(input [14:0] address, input [31:0] value, input [8*24-1:0] name);
        begin
            register_read(address);
            if (read_value !== value) begin
                $display("FAIL %0t ns: %0s reads %0d, expected %0d", $time / 1000, name, read_value, value);
                errors = errors + 1;
            end else
                $display("     %0s = %0d", name, read_value);
        end
    endtask

    // MAC STAND-IN
    // Takes the head of the queue, reads every word of the event one per
    // two cycles, checks each against the towers sent, and frees the slot.
    reg         queue_take = 0, send_done = 0, word_read = 0, packet_sent = 0;
    reg  [4:0]  word_slot = 0;
    reg  [2:0]  word_column = 0;
    reg  [7:0]  word_index = 0;
    wire        queue_valid, word_valid, word_error;
    wire [4:0]  queue_slot;
    wire [15:0] queue_event, word_data;
    wire [7:0]  queue_missing;
    wire [31:0] queue_status;
    integer     sent_count [0:4095];
    integer     packets = 0, events_sent = 0, word_errors = 0, last_sent = -1;
    integer     read_time [0:3];
    integer     eth_cycle = 0;
    reg  [15:0] expected_word [0:3];
    reg  [10:0] read_where [0:3];
    reg         expected_check [0:3];
    integer     issue = 0, arrive = 0;
    reg         mac_busy = 0;
    integer     mac_pause = 0;                  // extra cycles per event, 164 for the wire rate
    integer     expected_missing = -1;          // missing columns of every sent event, if set

    initial
        for (j = 0; j < 4096; j = j + 1)
            sent_count[j] = 0;

    always @(posedge clk_eth)
        eth_cycle <= eth_cycle + 1;

    always @(posedge clk_eth)
        if (reset_eth)
            arrive = issue;
        else if (word_valid) begin
            // The read is driven after one edge and the valid sampled at the
            // edge that ends its cycle, so six cycles show as seven counts
            if (eth_cycle - read_time[arrive % 4] != 7)
                fail("word_valid not six cycles after word_read");
            if (word_error)
                word_errors = word_errors + 1;
            else if (expected_check[arrive % 4] && word_data !== expected_word[arrive % 4]) begin
                $display("FAIL %0t ns: word %h, expected %h (column %0d, word %0d)", $time / 1000, word_data,
                         expected_word[arrive % 4], read_where[arrive % 4] >> 8, read_where[arrive % 4] & 255);
                errors = errors + 1;
            end
            arrive = arrive + 1;
        end

    task mac_read(input [4:0] slot, input [2:0] column, input [7:0] index, input [15:0] expected,
                  input check);
        begin
            word_read <= 1; word_slot <= slot; word_column <= column; word_index <= index;
            read_time[issue % 4] = eth_cycle;
            expected_word[issue % 4] = expected;
            read_where[issue % 4] = {column, index};
            expected_check[issue % 4] = check;
            issue = issue + 1;
            @(posedge clk_eth);
            word_read <= 0;
            @(posedge clk_eth);
        end
    endtask

    always @(posedge clk_eth) begin : mac
        integer e, c, w, side, k, pair, tower;
        reg [7:0] missing;
        reg [4:0] slot;
        reg aborted;
        if (!reset_eth && mac_enable && queue_valid && !queue_take) begin
            e = queue_event;
            slot = queue_slot;
            missing = queue_missing;
            queue_take <= 1;
            mac_busy = 1;
            if (queue_status !== link_status(e))
                fail("queue_status is not the event's link status");
            if (expected_missing >= 0 && missing !== expected_missing[7:0])
                fail("queue_missing is not the columns without a head");
            if (e <= last_sent)
                fail("events leave out of order");
            last_sent = e;
            sent_count[e % 4096] = sent_count[e % 4096] + 1;
            if (sent_count[e % 4096] > 1)
                fail("event sent twice");
            if (!wanted(e) || rejected[e % 4096])
                fail("event sent without an accept");
            @(posedge clk_eth);
            queue_take <= 0;
            aborted = 0;
            for (c = 0; c < 8; c = c + 1) begin
                side = c / 4;
                k = c % 4;
                for (w = 0; w < 160 && !aborted; w = w + 1) begin
                    aborted = aborted | reset_eth;
                    pair = 2 * k + w % 2;
                    tower = w / 2;
                    mac_read(slot, c, w,
                             {(side ? enabled_r[e % 4096][pair] : enabled_l[e % 4096][pair])
                                  ? tower_byte(e, side, pair, tower) : 8'd0,
                              (side ? enabled_r[e % 4096][pair+8] : enabled_l[e % 4096][pair+8])
                                  ? tower_byte(e, side, pair + 8, tower) : 8'd0},
                             !missing[c]);
                end
                if (k == 3 && !aborted) begin
                    packet_sent <= 1;
                    packets = packets + 1;
                    @(posedge clk_eth);
                    packet_sent <= 0;
                end
            end
            @(posedge clk_eth);
            @(posedge clk_eth);
            @(posedge clk_eth);
            repeat (mac_pause) @(posedge clk_eth);
            if (!aborted) begin
                send_done <= 1;
                events_sent = events_sent + 1;
                $display("     sent event %0d from slot %0d, missing %b", e, slot, missing);
            end
            @(posedge clk_eth);
            send_done <= 0;
            mac_busy = 0;
        end
    end

    // DEVICE
    wire [47:0] mac_source, mac_dest;
    wire [31:0] ip_source, ip_dest;
    wire [15:0] udp_source, udp_dest, mdio_write_data;
    wire        phy_reset_n, mdio_start, mdio_read;
    wire [4:0]  mdio_phy, mdio_register;

    readout dut (
        .clk_link_l(clk_link_l), .reset_link_l(reset_link_l),
        .raw_frame_start_l(frame_start_l), .raw_valid_l(valid_l), .raw_tower_l(tower_l),
        .clk_link_r(clk_link_r), .reset_link_r(reset_link_r),
        .raw_frame_start_r(frame_start_r), .raw_valid_r(valid_r), .raw_tower_r(tower_r),
        .clk_alg(clk_alg), .reset_alg(reset_alg), .accept(accept),
        .frame_start(frame_start), .frame_event(frame_event),
        .scan_start(scan_start), .scan_event(scan_event), .scan_link_status(scan_status),
        .numbering({offset_waiting, !offset_waiting || waiting_known, alg_number}),
        .staged_accept_latency(staged_latency), .target_event(target_event), .config_pending(config_pending),
        .latency_settled(latency_settled),
        .clk_eth(clk_eth), .reset_eth(reset_eth),
        .queue_valid(queue_valid), .queue_slot(queue_slot), .queue_event(queue_event),
        .queue_missing(queue_missing), .queue_status(queue_status), .queue_take(queue_take),
        .send_done(send_done), .word_read(word_read), .word_slot(word_slot), .word_column(word_column),
        .word_index(word_index), .word_valid(word_valid), .word_data(word_data), .word_error(word_error),
        .packet_sent(packet_sent),
        .clk_hk(clk_hk), .reset_hk(reset_hk),
        .ext_request(ext_request), .ext_write(ext_write), .ext_address(ext_address),
        .ext_write_data(ext_write_data), .ext_read_valid(ext_read_valid), .ext_read_data(ext_read_data),
        .readout_busy(readout_busy),
        .mac_source(mac_source), .mac_dest(mac_dest), .ip_source(ip_source), .ip_dest(ip_dest),
        .udp_source(udp_source), .udp_dest(udp_dest), .phy_reset_n(phy_reset_n),
        .mdio_start(mdio_start), .mdio_read(mdio_read), .mdio_phy(mdio_phy), .mdio_register(mdio_register),
        .mdio_write_data(mdio_write_data), .mdio_busy(1'b0), .mdio_read_data(16'h1234)
    );

    function integer buffer_address(input integer slot, input integer index);
        buffer_address = index < 128 ? slot * 128 + index : 2816 + slot * 32 + index - 128;
    endfunction

    // BUFFER ACCESS
    // The blocks start at zero, as the device's block RAM does, and a
    // strobe flips chosen bits of one stored word.
    reg         upset_strobe = 0;
    integer     upset_column = 0, upset_address = 0;
    reg  [21:0] upset_mask = 0;
    reg  [21:0] peek_word;
    genvar gc, gb, gs;

    generate
        for (gc = 0; gc < 8; gc = gc + 1) begin : buffer_column
            for (gb = 0; gb < 7; gb = gb + 1) begin : buffer_block
                integer a;
                initial
                    for (a = 0; a < 512; a = a + 1)
                        dut.buffer.column[gc].block[gb].storage.memory[a] = 22'd0;
                always @(posedge upset_strobe)
                    if (upset_column == gc && upset_address / 512 == gb)
                        dut.buffer.column[gc].block[gb].storage.memory[upset_address % 512] =
                            dut.buffer.column[gc].block[gb].storage.memory[upset_address % 512] ^ upset_mask;
                always @(negedge upset_strobe)
                    if (upset_column == gc && upset_address / 512 == gb)
                        peek_word = dut.buffer.column[gc].block[gb].storage.memory[upset_address % 512];
            end
        end
    endgenerate

    // SLOT MONITOR
    // Checks the protocol's invariants every clk_eth cycle and that no slot
    // waits for a decision longer than the longest latency allows.
    wire [2:0]  slot_state [0:SLOTS-1];
    wire [1:0]  slot_verdict [0:SLOTS-1];
    wire [15:0] slot_tag [0:SLOTS-1];
    integer     waiting [0:SLOTS-1];
    integer     free_now, queued_now, sending_now, s, t;

    // The controller keeps a noted verdict in the state (5 accept, 4
    // reject while storing, 6 sending) and the event number as tag
    generate
        for (gs = 0; gs < SLOTS; gs = gs + 1) begin : probe
            wire [2:0] raw = dut.slots.state[gs];
            assign slot_state[gs] = raw == 3'd4 || raw == 3'd5 ? STORING : raw == 3'd6 ? SENDING : raw;
            assign slot_verdict[gs] = raw == 3'd5 ? 2'd1 : raw == 3'd4 ? 2'd2 : 2'd0;
            assign slot_tag[gs] = dut.slots.tag[gs];
        end
    endgenerate

    initial
        for (s = 0; s < SLOTS; s = s + 1)
            waiting[s] = 0;

    always @(posedge clk_eth)
        if (!reset_eth) begin
            free_now = 0; queued_now = 0; sending_now = 0;
            for (s = 0; s < SLOTS; s = s + 1) begin
                free_now = free_now + (slot_state[s] == FREE);
                queued_now = queued_now + (slot_state[s] == QUEUED);
                sending_now = sending_now + (slot_state[s] == SENDING);
                if (slot_state[s] > SENDING)
                    fail("slot in no state");
                if (slot_state[s] == STORING || slot_state[s] == AWAITING)
                    waiting[s] = waiting[s] + 1;
                else
                    waiting[s] = 0;
                // 12 event periods of 250 cycles, or 18 when no decision
                // matches and only the age releases the slots
                if (waiting_check && waiting[s] == (alg_jump >= 0 ? 4500 : 3000))
                    fail("slot waits longer than the longest latency allows");
                if (eth_cycle % 8 == 0)
                for (t = s + 1; t < SLOTS; t = t + 1)
                    if ((slot_state[s] == AWAITING || (slot_state[s] == STORING && slot_verdict[s] == 0))
                        && (slot_state[t] == AWAITING || (slot_state[t] == STORING && slot_verdict[t] == 0))
                        && slot_tag[s] == slot_tag[t])
                        fail("two undecided slots hold one event");
            end
            if (queued_now != dut.slots.queue_count)
                fail("queued slots and MAC queue disagree");
            if (sending_now > 1)
                fail("two slots sending");
        end

    // LATENCY SETTLED TRACE
    integer settled_low_at = -1, settled_high_at = -1;
    always @(posedge clk_alg) begin
        if (!latency_settled && settled_low_at < 0)
            settled_low_at = number_a;
        if (latency_settled && settled_low_at >= 0 && settled_high_at < 0)
            settled_high_at = number_a;
    end

    // LATE HEAD
    reg     late_handled = 0, late_joined = 0, closed_joined = 0;
    integer closed_slot = -1;
    always @(posedge clk_eth) begin
        if (dut.slots.deciding_start && dut.slots.operand == late_head_event && late_head_event >= 0
            && number_r >= late_from) begin
            late_handled = 1;
            late_joined = late_joined | dut.slots.start_joins | dut.slots.start_takes;
        end
        for (j = 0; j < 8; j = j + 1)
            if (closed_slot >= 0 && dut.slots.joined[j] && dut.slots.slot_of[j] == closed_slot)
                closed_joined = 1;
    end

    // SCRUB PASS TIME
    integer pass_start = -1;
    always @(posedge clk_eth)
        if (dut.count_scrub_pass) begin
            if (pass_start >= 0)
                $display("     scrub pass %0d clk_eth cycles, %0d us", eth_cycle - pass_start,
                         (eth_cycle - pass_start) * 8 / 1000);
            pass_start = eth_cycle;
        end

    // GRANT TIME
    // clk_eth edges from a side's first head to the edge after which all
    // four of its columns are granted. The bound is derived in the readout
    // note (Slot controller) and holds while no reset is in progress.
    localparam GRANT_LIMIT = 74;
    integer head_time [0:1];
    integer grant_worst [0:1];
    integer grant_event [0:1];
    integer grants = 0;
    reg [1:0] phase_before_l = 0, phase_before_r = 0;

    initial begin
        head_time[0] = -1; head_time[1] = -1;
        grant_worst[0] = 0; grant_worst[1] = 0;
    end

    // A hold on either side of a crossing forgets its head
    always @(posedge clk_link_l)
        if (dut.left.link_hold || dut.left.eth_hold)
            head_time[0] = -1;
        else if (dut.left.first_head)
            head_time[0] = $time;

    always @(posedge clk_link_r)
        if (dut.right.link_hold || dut.right.eth_hold)
            head_time[1] = -1;
        else if (dut.right.first_head)
            head_time[1] = $time;

    task grant_seen(input integer side, input integer edge_time);
        integer cycles;
        begin
            cycles = (edge_time - head_time[side] + 7999) / 8000;
            grants = grants + 1;
            if (cycles > grant_worst[side]) begin
                grant_worst[side] = cycles;
                grant_event[side] = side ? number_r : number_l;
            end
            if (cycles > GRANT_LIMIT) begin
                $display("FAIL %0t ns: side %0d granted %0d clk_eth cycles after its first head", $time / 1000,
                         side, cycles);
                errors = errors + 1;
            end
        end
    endtask

    // Sampled at the falling edge, after the rising edge that moved the phase
    always @(negedge clk_eth) begin
        if (dut.left.phase == 2 && phase_before_l == 1 && head_time[0] >= 0)
            grant_seen(0, $time - 4000);
        if (dut.right.phase == 2 && phase_before_r == 1 && head_time[1] >= 0)
            grant_seen(1, $time - 4000);
        phase_before_l = dut.left.phase;
        phase_before_r = dut.right.phase;
    end

    // STEPS
    task wait_event(input integer event_number);
        while (number_l < event_number)
            @(posedge clk_link_l);
    endtask

    task wait_events(input integer count);
        integer target;
        begin
            target = number_l + count;
            wait_event(target);
        end
    endtask

    task start_all;
        begin
            #100000;
            reset_hk = 0;
            #50000;
            reset_eth = 0;
            reset_link_l = 0;
            reset_link_r = 0;
            #20000;
            @(posedge clk_alg);
            reset_alg <= 0;
        end
    endtask

    // Sends events up to last_event, lets every decision and packet
    // through, then checks that every slot is free and the wanted events
    // in the given range were sent once.
    task finish_traffic(input integer first_checked, input integer last_checked);
        integer e;
        begin
            last_frame = last_event + trigger_latency;
            wait_event(last_event + 12);
            while (queue_valid || dut.slots.queue_count != 0 || sending_now != 0 || mac_busy)
                @(posedge clk_eth);
            repeat (20) @(posedge clk_eth);
            for (s = 0; s < SLOTS; s = s + 1)
                if (slot_state[s] != FREE) begin
                    $display("FAIL slot %0d in state %0d with event %0d after the traffic", s, slot_state[s], slot_tag[s]);
                    errors = errors + 1;
                end
            for (e = first_checked; e <= last_checked; e = e + 1)
                if (wanted(e) && !rejected[e % 4096] && sent_count[e % 4096] != 1) begin
                    $display("FAIL event %0d wanted but sent %0d times", e, sent_count[e % 4096]);
                    errors = errors + 1;
                end
        end
    endtask

    task commit_latency(input integer latency);
        integer now;
        begin
            now = frame_event;
            @(posedge clk_hk);
            staged_latency <= latency;
            target_event <= now + 4;
            config_pending <= 1;
            trigger_old = trigger_latency;
            trigger_target = now + 4;
            trigger_latency = latency;
            settled_low_at = -1;
            settled_high_at = -1;
            $display("     commit latency %0d at target %0d", latency, now + 4);
            while (frame_event < now + 4 + trigger_old + 3)
                @(posedge clk_hk);
            // Low from the frame of T, one period on, until the sample that
            // decides T - 1, which falls in the period two after its frame
            if (settled_low_at != now + 5 || settled_high_at != now + 4 - 1 + trigger_old + 2)
                fail("latency_settled not low from the frame of T to the decision of T - 1");
            $display("     latency_settled low from period %0d to %0d", settled_low_at, settled_high_at);
            config_pending <= 0;
        end
    endtask

    reg     watch_busy = 0;
    integer busy_rises = 0;

    always @(posedge readout_busy)
        if (watch_busy)
            busy_rises = busy_rises + 1;

    integer e, before, free_slot_found, victim, orphans_before;
    reg     awaiting_before [0:SLOTS-1];
    reg     seen_reset;

    initial begin
        if (!$value$plusargs("case=%s", test_case))
            test_case = "normal";
        accept_ratio = 3;
        last_event = 40;
        $display("case %0s", test_case);
        start_all;

        if (test_case == "normal") begin
            last_event = 40;
            finish_traffic(1, 40);
            expect_register(15'h00B0, 0, "READOUT_DROPS");
            expect_register(15'h00B1, 0, "READOUT_ORPHANS");
            expect_register(15'h00B2, 0, "DECISIONS_DROPPED");
            expect_register(15'h00B7, 0, "COLUMNS_MISSING");
            expect_register(15'h00B8, events_sent, "ACCEPTS");
            expect_register(15'h00B4, packets, "PACKETS_SENT");
            expect_register(15'h00B5, 0, "READOUT_CORRECTED");
            register_read(15'h003A);
            $display("     READOUT_STATUS %h", read_value);
            if (read_value[4:0] != 22 || read_value[12:8] > 12)
                fail("READOUT_STATUS not 22 free with a lower minimum");
            expect_register(15'h003A, 22 | (22 << 8), "READOUT_STATUS again");
            register_write(15'h00B4, 0);
            expect_register(15'h00B4, 0, "PACKETS_SENT cleared");
            expect_register(15'h0036, 32'hC0A8_0002, "SOURCE_IP");
            register_write(15'h0033, 32'h1234_5678);
            expect_register(15'h0033, 32'h1234_5678, "SOURCE_MAC_LOW");
            if (mac_source !== 48'h0200_1234_5678)
                fail("mac_source does not follow its registers");
            register_write(15'h0039, 32'h8000_0000 | (5'd3 << 21) | (5'd1 << 16));
            repeat (3) @(posedge clk_hk);
            if (mdio_phy !== 3 || mdio_register !== 1 || !mdio_read)
                fail("MDIO command not passed on");
            if (events_sent < 8)
                fail("too few events sent");
        end

        if (test_case == "drops") begin
            // Every event is wanted and the MAC is held, so slots run out
            accept_ratio = 1;
            mac_enable = 0;
            last_event = 40;
            wait_event(28);
            if (!readout_busy)
                fail("busy not raised with the slots full");
            register_read(15'h003A);
            $display("     READOUT_STATUS %h", read_value);
            if (read_value[12:8] != 0)
                fail("fewest free slots is not zero");
            mac_enable = 1;
            finish_traffic(0, -1);
            register_read(15'h00B0);
            before = read_value;
            $display("     READOUT_DROPS = %0d", before);
            if (before == 0)
                fail("no event dropped");
            expect_register(15'h00B8, events_sent, "ACCEPTS");
            if (events_sent + before != last_event)
                fail("stored and dropped events do not add up to the events sent");
            expect_register(15'h00B2, before, "DECISIONS_DROPPED");
            if (readout_busy)
                fail("busy still high with every slot free");
        end

        if (test_case == "latency") begin
            accept_ratio = 3;
            last_event = 45;
            wait_event(8);
            commit_latency(7);
            expect_register(15'h00B3, 0, "LATENCY_REJECTS");
            wait_event(26);
            commit_latency(3);
            finish_traffic(1, 45);
            expect_register(15'h00B3, 4, "LATENCY_REJECTS");
            expect_register(15'h00B0, 0, "READOUT_DROPS");
            expect_register(15'h00B2, 0, "DECISIONS_DROPPED");
        end

        // Lowering the latency from 8 to 2 rejects six events at the target
        // and must leave every other decision in event order
        if (test_case == "latency_lower") begin
            accept_ratio = 3;
            last_event = 50;
            wait_event(6);
            commit_latency(8);
            wait_event(24);
            commit_latency(2);
            finish_traffic(1, 50);
            expect_register(15'h00B3, 6, "LATENCY_REJECTS");
            expect_register(15'h00B1, 0, "READOUT_ORPHANS");
            expect_register(15'h00B0, 0, "READOUT_DROPS");
            expect_register(15'h00B2, 0, "DECISIONS_DROPPED");
        end

        // A burst of wanted events fills the slots while the MAC sends at
        // the wire rate. The trigger honours busy two event periods after it
        // rises, so no event may be dropped.
        if (test_case == "busy_burst") begin
            accept_ratio = 1000;
            burst_first = 6;
            burst_length = 24;
            honour_busy = 1;
            mac_pause = 164;
            last_event = 50;
            if ($value$plusargs("busy_level=%d", before))
                register_write(15'h0031, before);
            finish_traffic(1, 50);
            $display("     %0d accepts withheld for busy", withheld_count);
            if (withheld_count == 0)
                fail("busy never made the trigger withhold an accept");
            expect_register(15'h00B0, 0, "READOUT_DROPS");
            expect_register(15'h00B2, 0, "DECISIONS_DROPPED");
        end

        if (test_case == "reset_alg") begin
            accept_ratio = 2;
            last_event = 40;
            wait_event(20);
            repeat (37) @(posedge clk_link_l);
            @(posedge clk_alg);
            reset_alg <= 1;
            repeat (5) @(posedge clk_alg);
            // Released so that a frame start falls in the first cycle after
            while (cycle_a != 99)
                @(posedge clk_alg);
            reset_alg <= 0;
            finish_traffic(24, 40);
            register_read(15'h00B1);
            $display("     READOUT_ORPHANS = %0d", read_value);
            if (read_value > 6)
                fail("orphans after the algorithm reset out of range");
        end

        if (test_case == "reset_eth") begin
            accept_ratio = 2;
            last_event = 40;
            wait_event(12);
            while (sending_now == 0)
                @(posedge clk_eth);
            repeat (400) @(posedge clk_eth);
            if (readout_busy)
                fail("busy already high before the Ethernet reset");
            busy_rises = 0;
            watch_busy = 1;
            reset_eth <= 1;
            repeat (3) @(posedge clk_eth);
            reset_eth <= 0;
            // A MAC read in the first cycle after the reset
            mac_read(0, 0, 0, 0, 0);
            repeat (7) @(posedge clk_eth);
            if (arrive != issue)
                fail("read after the Ethernet reset not answered");
            // Every slot is free after the reset, so busy has no cause
            #2000000;
            watch_busy = 0;
            if (busy_rises != 0)
                fail("busy rose for a clk_eth reset");
            finish_traffic(16, 40);
            register_read(15'h00B2);
            $display("     DECISIONS_DROPPED = %0d", read_value);
        end

        // One side's link reset in event 15 with its links silent until
        // event 19. Events 15 to 18 close with that side missing, and 19 is
        // stored whole under the algorithm domain's count.
        if (test_case == "reset_left" || test_case == "reset_right") begin
            accept_ratio = 3;
            last_event = 30;
            wait_event(15);
            repeat (90) @(posedge clk_link_l);
            if (test_case == "reset_left") begin
                reset_link_l <= 1; enable_l <= 0;
                repeat (10) @(posedge clk_link_l);
                reset_link_l <= 0;
                wait_event(18);
                repeat (100) @(posedge clk_link_l);
                enable_l <= 16'hFFFF;
            end else begin
                @(posedge clk_link_r);
                reset_link_r <= 1; enable_r <= 0;
                repeat (10) @(posedge clk_link_r);
                reset_link_r <= 0;
                wait_event(18);
                repeat (100) @(posedge clk_link_l);
                enable_r <= 16'hFFFF;
            end
            finish_traffic(19, 30);
            register_read(15'h00B7);
            $display("     COLUMNS_MISSING = %0d", read_value);
            if (read_value != 4)
                fail("stores closed with a column missing out of range");
        end

        // A housekeeping reset in mid-traffic, with a register read in the
        // first cycle after it
        if (test_case == "reset_hk") begin
            last_event = 20;
            wait_event(6);
            register_write(15'h0031, 12);
            @(posedge clk_hk);
            reset_hk <= 1;
            before = packets;
            repeat (3) @(posedge clk_hk);
            reset_hk <= 0;
            ext_request <= 1; ext_write <= 0; ext_address <= 15'h0031;
            @(posedge clk_hk);
            ext_request <= 0;
            @(posedge clk_hk);
            if (!ext_read_valid || ext_read_data !== 9)
                fail("BUSY_LEVEL not back at 9 in the first read after the reset");
            finish_traffic(8, 20);
            expect_register(15'h00B4, packets - before, "PACKETS_SENT since the reset");
        end

        // One link of each side never has a head, so its column reports no
        // done and is flagged missing in every event
        if (test_case == "absent_link") begin
            enable_l[3] = 0;
            enable_r[12] = 0;
            expected_missing = 8'b0100_0010;
            last_event = 24;
            finish_traffic(1, 24);
            expect_register(15'h00B7, 24, "COLUMNS_MISSING");
            expect_register(15'h00B0, 0, "READOUT_DROPS");
        end

        // As absent_link, with the heads spread over 52 link cycles and
        // both sides' first heads together, so the dones and frame starts
        // of the two sides meet in the slot controller
        if (test_case == "spread_absent") begin
            enable_l[3] = 0;
            enable_r[12] = 0;
            expected_missing = 8'b0100_0010;
            last_event = 24;
            finish_traffic(1, 24);
            expect_register(15'h00B7, 24, "COLUMNS_MISSING");
            expect_register(15'h00B0, 0, "READOUT_DROPS");
        end

        // Every link of both sides heads within the widest spread, so every
        // event is sent whole
        if (test_case == "spread_whole") begin
            expected_missing = 8'b0000_0000;
            last_event = 24;
            finish_traffic(1, 24);
            expect_register(15'h00B7, 0, "COLUMNS_MISSING");
            expect_register(15'h00B0, 0, "READOUT_DROPS");
        end

        // Left link 3 heads 60 link cycles after the first, outside the
        // window, so its column is flagged missing in every event
        if (test_case == "late_link") begin
            expected_missing = 8'b0000_0010;
            last_event = 24;
            finish_traffic(1, 24);
            expect_register(15'h00B7, 24, "COLUMNS_MISSING");
            expect_register(15'h00B0, 0, "READOUT_DROPS");
        end

        // The algorithm domain's numbering moves 222 up at event 12 while
        // the links keep theirs. The events before 12 are decided under
        // their own numbers, later decisions match no slot, and those slots
        // are released by age without being sent.
        if (test_case == "number_jump") begin
            alg_jump = 12;
            last_event = 60;
            // The slots of the last 16 events stay until newer events come
            wait_event(last_event + 1);
            waiting_check = 0;
            wait_event(last_event + 4);
            for (e = 1; e <= last_event; e = e + 1)
                if (sent_count[e % 4096] != (e < 12 && wanted(e))) begin
                    $display("FAIL event %0d sent %0d times", e, sent_count[e % 4096]);
                    errors = errors + 1;
                end
            // Events 12 to 44 get no decision and are 16 events old by event 60
            register_read(15'h00B1);
            $display("     READOUT_ORPHANS = %0d", read_value);
            if (read_value < 33)
                fail("slots left undecided by the jump not released");
        end

        // No link of left column 1 has a head. The column still gets its
        // frame start but reports no done, so every store closes at its age
        // limit with that column missing.
        if (test_case == "absent_column") begin
            enable_l[2] = 0; enable_l[3] = 0; enable_l[10] = 0; enable_l[11] = 0;
            expected_missing = 8'b0000_0010;
            last_event = 24;
            finish_traffic(1, 24);
            expect_register(15'h00B7, 24, "COLUMNS_MISSING");
            expect_register(15'h00B0, 0, "READOUT_DROPS");
        end

        if (test_case == "upset") begin
            accept_ratio = 2;
            pass_start = -1;
            last_event = 14;
            mac_enable = 0;
            wait_event(12);
            while (dut.slots.queue_count < 3)
                @(posedge clk_eth);
            victim = dut.slots.queue_entry[dut.slots.queue_head];
            $display("     upsets in slot %0d holding event %0d", victim, slot_tag[victim]);
            // single in a word the MAC reads, double in another
            upset_column = 3; upset_address = buffer_address(victim, 17); upset_mask = 22'h000400;
            upset_strobe = 1; #1 upset_strobe = 0;
            upset_column = 5; upset_address = buffer_address(victim, 140); upset_mask = 22'h000041;
            upset_strobe = 1; #1 upset_strobe = 0;
            // one bit of the victim's event number, missing columns and link
            // status in the slot data, corrected when the queue head is read
            dut.slots.event_memory.memory[victim] = dut.slots.event_memory.memory[victim] ^ 22'h000008;
            dut.slots.missing_memory.memory[victim] = dut.slots.missing_memory.memory[victim] ^ 13'h0040;
            dut.slots.status_memory.memory[victim] = dut.slots.status_memory.memory[victim] ^ 44'h000_0000_0020;
            // the queue head's data is registered twice after the RAM
            repeat (4) @(posedge clk_eth);
            // single and double in unused words
            upset_column = 1; upset_address = 3550; upset_mask = 22'h000008;
            upset_strobe = 1; #1 upset_strobe = 0;
            upset_column = 6; upset_address = 3560; upset_mask = 22'h000030;
            upset_strobe = 1; #1 upset_strobe = 0;
            mac_enable = 1;
            finish_traffic(0, -1);
            if (word_errors != 1)
                fail("double-bit word not flagged to the MAC once");
            expect_register(15'h00B5, 1, "READOUT_CORRECTED");
            expect_register(15'h00B6, 1, "READOUT_UNCORRECTABLE");
            // two whole passes, with the links and the trigger quiet
            links_on = 0;
            alg_on = 0;
            register_read(15'h00C5);
            before = read_value;
            while (read_value < before + 2) begin
                repeat (2000) @(posedge clk_hk);
                register_read(15'h00C5);
            end
            expect_register(15'h00C3, 2, "SCRUB_BUFFER_FIXED");
            register_read(15'h00C4);
            $display("     SCRUB_BUFFER_ERRORS = %0d", read_value);
            if (read_value < 2)
                fail("double-bit word not found by the scrubber");
            upset_column = 1; upset_address = 3550; upset_mask = 0;
            upset_strobe = 1; #1 upset_strobe = 0; #1;
            if (peek_word !== 0)
                fail("scrubbed word not restored");
        end

        if (test_case == "pass_time") begin
            accept_ratio = 1;
            last_event = 60;
            register_read(15'h00C5);
            before = read_value;
            while (read_value < before + 2) begin
                repeat (2000) @(posedge clk_hk);
                register_read(15'h00C5);
            end
        end

        // MODEL FINDINGS

        // A frame start just before clk_eth sees an algorithm reset takes a
        // slot, which must get a reject verdict and be freed.
        if (test_case == "replay_reset_storing") begin
            last_event = 24;
            wait_event(10);
            while (!(number_l == 10 && dut.slots.deciding_start && dut.slots.start_takes))
                @(posedge clk_eth);
            victim = dut.slots.free_number;
            @(posedge clk_alg);
            reset_alg <= 1;
            while (!dut.alg_reset_seen)
                @(posedge clk_eth);
            // The controller takes the reset as its next request
            repeat (12) @(posedge clk_eth);
            if (slot_state[victim] == STORING && slot_verdict[victim] != 2)
                fail("storing slot not given a reject verdict");
            repeat (20) @(posedge clk_alg);
            reset_alg <= 0;
            finish_traffic(16, 24);
        end

        // An event stored just before the first marker after an algorithm
        // reset has no decision and is released by a newer one.
        if (test_case == "replay_orphan") begin
            accept_ratio = 3;
            last_event = 30;
            wait_event(10);
            repeat (50) @(posedge clk_alg);
            reset_alg <= 1;
            repeat (300) @(posedge clk_alg);
            // The event control shows no output frame for a few events
            // after its reset, as while the read point is measured again
            alg_on = 0;
            reset_alg <= 0;
            repeat (450) @(posedge clk_alg);
            alg_on = 1;
            register_read(15'h00B1);
            orphans_before = read_value;
            finish_traffic(18, 30);
            register_read(15'h00B1);
            $display("     READOUT_ORPHANS = %0d, %0d before the release", read_value, orphans_before);
            if (read_value <= orphans_before)
                fail("no slot released by a newer decision");
        end

        // An algorithm reset of one cycle, shorter than the clk_eth
        // synchronizer, must still free the slots awaiting decisions.
        if (test_case == "replay_short_reset") begin
            last_event = 20;
            wait_event(10);
            repeat (150) @(posedge clk_link_l);
            before = 0;
            for (s = 0; s < SLOTS; s = s + 1) begin
                awaiting_before[s] = slot_state[s] == AWAITING;
                before = before + awaiting_before[s];
            end
            $display("     %0d slots awaiting", before);
            if (before == 0)
                fail("no slot awaiting before the reset");
            @(posedge clk_alg);
            reset_alg <= 1;
            @(posedge clk_alg);
            reset_alg <= 0;
            seen_reset = 0;
            repeat (20) begin
                @(posedge clk_eth);
                seen_reset = seen_reset | dut.alg_reset_seen;
            end
            if (!seen_reset)
                fail("one-cycle algorithm reset not seen by clk_eth");
            for (s = 0; s < SLOTS; s = s + 1)
                if (awaiting_before[s] && slot_state[s] == AWAITING)
                    fail("slot still awaiting after the algorithm reset");
            finish_traffic(16, 20);
        end

        // A column that presents the frame start of an event whose slot has
        // closed must not join that slot or take a new one. The right links
        // are silent in events 8 to 10, and the number that the crossings
        // see stays at event 7 meanwhile, so in event 11 the right side
        // takes it up and presents event 8, whose store has closed. A wait
        // for a new offset after a majority of wrong heads then renumbers the
        // side from the reference link's number.
        if (test_case == "replay_join") begin
            accept_ratio = 1000;
            last_event = 12;
            wait_event(8);
            @(posedge clk_link_r);
            enable_r <= 16'h0000;
            number_held <= 1;
            wait_event(11);
            enable_r <= 16'hFFFF;
            @(posedge clk_link_r);
            while (!dut.right.first_head)
                @(posedge clk_link_r);
            @(posedge clk_link_r);
            late_head_event = dut.right.number;
            number_held <= 0;
            offset_waiting <= 1;
            waiting_known <= 1;
            offset_until = 13;
            victim = -1;
            for (s = 0; s < SLOTS; s = s + 1)
                if (slot_state[s] == AWAITING && slot_tag[s] == late_head_event)
                    victim = s;
            if (victim < 0)
                fail("no closed store for the right side's stale event");
            else begin
                $display("     right side presents event %0d, closed in slot %0d", late_head_event, victim);
                closed_slot = victim;
                late_from = 11;
                wait_event(13);
                if (!late_handled)
                    fail("late frame start never reached the slot controller");
                if (late_joined)
                    fail("late frame start was given a slot");
                if (closed_joined)
                    fail("late column joined a closed slot");
                for (s = 0; s < SLOTS; s = s + 1)
                    if (s != victim && slot_tag[s] == late_head_event && slot_state[s] != FREE)
                        fail("late column took a new slot for an old event");
            end
            finish_traffic(0, -1);
            expect_register(15'h00B7, 4, "COLUMNS_MISSING");
        end

        #100000;
        $display("     worst grant %0d clk_eth cycles left (event %0d), %0d right (event %0d), %0d grants",
                 grant_worst[0], grant_event[0], grant_worst[1], grant_event[1], grants);
        if (grants == 0)
            fail("no grant seen");
        if (errors == 0)
            $display("PASS tb_readout");
        else
            $display("FAIL tb_readout: %0d errors", errors);
        $finish;
    end

    // WATCHDOG
    initial begin
        #20000000000;
        $display("FAIL tb_readout: time limit");
        $finish;
    end
endmodule
