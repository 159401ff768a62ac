// Raw towers of one link side into clk_eth for its four buffer columns.
// Column k takes pairs 2k and 2k+1 with their hadronic partners 2k+8 and
// 2k+9, so the side's links are its four columns' links in pair order.
module readout_crossing #(
    parameter WINDOW = 53,                  // link cycles from the first head to the last that joins
    parameter SAFE_TOWERS = 26,             // towers a link may have written before the window ends
    parameter GATE = 90,                    // link cycles after a window end before a head opens the next
    parameter SPACING = 172,                // link cycles between window ends at least
    parameter GRANT_AFTER = 144             // link cycles after a window end that the next grant may need
) (
    input  wire         clk_link,
    input  wire         reset_link,
    input  wire [15:0]  frame_start,
    input  wire [15:0]  tower_valid,
    input  wire [127:0] tower,
    input  wire [53:0]  numbering_copies,   // clk_alg, {wait, known, number} per copy

    input  wire         clk_eth,
    input  wire         reset_eth,
    output wire [3:0]   start_request,
    output reg  [15:0]  start_event = 16'd0,
    input  wire [3:0]   start_ack,
    output wire [3:0]   done_request,
    input  wire [3:0]   done_ack,
    input  wire         write_hold,         // take no tower, the scrubber waits for this side
    input  wire [87:0]  write_back,         // scrubber's codeword per column, zero otherwise
    output wire         write_enable,       // a word is presented in every column
    output wire [7:0]   write_index,        // word 0 to 159
    output wire [87:0]  write_code          // 22-bit codeword per column
);
    localparam [7:0] LAST_PUBLISH = 8'd161;
    localparam [1:0] WAIT = 2'd0, REQUEST = 2'd1, READ = 2'd2, DONE = 2'd3;

    genvar g;

    // RESET BRIDGES
    wire any_reset = reset_link | reset_eth;
    wire [2:0] link_release, eth_release;
    wire link_hold, eth_hold;

    link_fifo_bridge link_bridge (.clk(clk_link), .set(any_reset), .release_copies(link_release));
    link_fifo_bridge eth_bridge (.clk(clk_eth), .set(any_reset), .release_copies(eth_release));
    link_fifo_hold link_hold_end (.clk(clk_link), .set(any_reset), .release_copies(link_release), .hold(link_hold));
    link_fifo_hold eth_hold_end (.clk(clk_eth), .set(any_reset), .release_copies(eth_release), .hold(eth_hold));

    // EVENT STATE
    // The first head opens the join window and the window end fixes the
    // event. Tower n of a link that headed by the end is in its file in
    // cycle 3 + 2n after the end, when it is published. The end waits for
    // SPACING cycles after the last one, so the previous event has been
    // published and taken before the links of this one are read.
    // The compares of the counts are registered as flags a cycle ahead.
    wire        window, publish, opened, spaced, full;
    wire [5:0]  window_cycle;               // cycles since the first head
    wire [7:0]  since;                      // cycles since the window end, held at 255
    wire [15:0] joined;                     // headed in this window
    wire        first_head = !link_hold && !window && opened && |frame_start;
    wire        window_end = window && spaced && (&(joined | frame_start) || full);

    tmr_reg #(.WIDTH(19), .RESET_VALUE(19'h180FF)) event_register (
        .clk(clk_link),
        .reset(link_hold),
        .load(1'b1),
        .next({first_head || (window && !window_end),
               !window_end && !since[0] && since >= 8'd2 && since < LAST_PUBLISH,
               !window_end && since >= GATE - 1,
               !window_end && since >= SPACING - 1,
               !first_head && window_cycle >= WINDOW - 2,
               first_head ? 6'd1 : window_cycle == 6'd63 ? window_cycle : window_cycle + 6'd1,
               window_end ? 8'd1 : since == 8'd255 ? since : since + 8'd1}),
        .value({window, publish, opened, spaced, full, window_cycle, since})
    );

    // LINKS
    // A link that heads inside a window captures its towers, each into its
    // own file at its own count, until its next head. It is present in the
    // event when it headed in the window and has not yet written so many
    // towers that the earliest of them would be overwritten before their
    // publish. A link that is not present is read as zero, and its column
    // reports no done.
    wire [15:0] capturing, wrapped, safe, present;
    reg  [4:0]  safe_towers = SAFE_TOWERS;
    wire [79:0] count;
    wire [15:0] capture = tower_valid & capturing;
    wire        opening = first_head || window;

    generate
        for (g = 0; g < 16; g = g + 1) begin : link
            wire       head = frame_start[g];
            wire       joins = head && opening;
            wire [4:0] counted = count[5*g +: 5];

            assign safe[g] = head || (!wrapped[g] && counted < safe_towers);

            tmr_reg #(.WIDTH(8)) link_register (
                .clk(clk_link),
                .reset(link_hold),
                .load(1'b1),
                .next({head ? joins : capturing[g],
                       first_head ? head : joined[g] || joins,
                       !head && (wrapped[g] || (capture[g] && counted == 5'd31)),
                       head ? 5'd0 : counted ^ carry_in(counted, capture[g])}),
                .value({capturing[g], joined[g], wrapped[g], count[5*g +: 5]})
            );
        end
    endgenerate

    // Tower count step in LUTs, which at five bits is smaller than a carry chain
    function [4:0] carry_in(input [4:0] value, input enable);
        integer position;
        begin
            carry_in[0] = enable;
            for (position = 1; position < 5; position = position + 1)
                carry_in[position] = carry_in[position - 1] && value[position - 1];
        end
    endfunction

    // A window that ends early after the last one leaves the next grant
    // less time, because the Ethernet side finishes the previous event
    // first. Only links that headed GRANT_AFTER cycles or more after the
    // last window end are then safe, one tower for two cycles.
    wire [7:0] grant_margin = since - GRANT_AFTER;

    always @(posedge clk_link)
        safe_towers <= since >= GRANT_AFTER + 2 * SAFE_TOWERS ? SAFE_TOWERS[4:0] : grant_margin[5:1];

    tmr_reg #(.WIDTH(16)) present_register (
        .clk(clk_link),
        .reset(link_hold),
        .load(window_end),
        .next((joined | (frame_start & {16{window}})) & safe),
        .value(present)
    );

    // EVENT NUMBER
    // The side numbers its events itself, one up from the last. It takes the
    // algorithm domain's number instead after it has lost its count (a reset
    // or a period without a head), at every first head while that domain
    // waits for a new offset, and at its first head after the wait, so that
    // its number agrees with that domain's after every measurement. The
    // frames' own numbers never set it. Until a number is found the events
    // are not offered for storing.
    // The algorithm domain's number steps at each read, so at a first head it
    // is that of the event before, and the side numbers the event one above
    // it. Every first head of a side inside the arrival band falls between
    // two reads. The count is lost when 255 link cycles or more have passed
    // since the last window end, which inside the band is never the case (at
    // most 252). The counter is held at 255 through a reset, so a reset loses
    // the count as well. While no number is known the side keeps its own.
    wire [15:0] number, number_before;      // number_before is the next number less one
    wire [15:0] count_seen;
    wire        number_valid, next_valid, next_taken;
    wire        renumbering, count_known, retake, settled;

    sync_copies #(.WIDTH(18)) numbering_sync (.clk(clk_link), .copies(numbering_copies),
                                               .out({renumbering, count_known, count_seen}));

    wire lost = since == 8'd255;
    wire take_count = count_known && (lost || !number_valid || retake || renumbering);

    // Set while the algorithm domain waits, cleared by the first head after
    // it that takes the count
    tmr_reg #(.WIDTH(1), .RESET_VALUE(1'b1)) retake_register (
        .clk(clk_link),
        .reset(link_hold),
        .load(renumbering || first_head),
        .next(renumbering || (retake && !next_taken)),
        .value(retake)
    );

    tmr_reg #(.WIDTH(1), .RESET_VALUE(1'b1)) settled_register (
        .clk(clk_link),
        .reset(link_hold),
        .load(window_end || first_head),
        .next(!first_head),
        .value(settled)
    );

    // The next number is held less one, so a single incrementer sits after
    // the choice and off its path. The reset value of all ones gives a head
    // in the first cycle after a reset the number zero.
    tmr_reg #(.WIDTH(18), .RESET_VALUE(18'h0FFFF)) number_next_register (
        .clk(clk_link),
        .reset(link_hold),
        .load(settled),
        .next(take_count ? {1'b1, 1'b1, count_seen} : {1'b0, number_valid && !lost, number}),
        .value({next_taken, next_valid, number_before})
    );

    tmr_reg #(.WIDTH(17)) number_register (
        .clk(clk_link),
        .reset(link_hold),
        .load(first_head),
        .next({next_valid, number_before + 16'd1}),
        .value({number_valid, number})
    );

    // Codeword of a 16-bit word in positions 0 to 21 of the (36,29) code,
    // as secded_encode forms it: check bits at the powers of two, data in
    // order in the other positions from 3, overall parity at 0
    function [21:0] share(input [15:0] data);
        integer position, index, bit_index;
        begin
            share = 22'd0;
            index = 0;
            for (position = 3; position < 22; position = position + 1)
                if ((position & (position - 1)) != 0) begin
                    share[position] = data[index];
                    index = index + 1;
                end
            for (bit_index = 0; bit_index < 5; bit_index = bit_index + 1)
                for (position = 3; position < 22; position = position + 1)
                    if (position[bit_index] && (position & (position - 1)) != 0)
                        share[1 << bit_index] = share[1 << bit_index] ^ share[position];
            share[0] = ^share[21:1];
        end
    endfunction

    // TOWER FILES
    // Each entry holds the byte and its share of the SECDED check bits of the
    // buffer word it goes to. The code is linear, so the two shares of a word
    // XOR to its check bits, and an upset in an entry reaches the buffer as
    // a single-bit error that the MAC port and the scrubber correct.
    wire [4:0]   entry;                     // tower read on clk_eth
    wire [223:0] file_out;

    generate
        for (g = 0; g < 16; g = g + 1) begin : file
            wire [7:0]  byte_in = tower[8*g +: 8];
            wire [21:0] share_code = share(g < 8 ? {byte_in, 8'd0} : {8'd0, byte_in});
            (* no_rw_check *) reg [13:0] memory [0:31];

            always @(posedge clk_link)
                if (capture[g])
                    memory[count[5*g +: 5]] <= {share_code[16], share_code[8], share_code[4], share_code[2],
                                                share_code[1], share_code[0], byte_in};

            assign file_out[14*g +: 14] = memory[entry];
        end
    endgenerate

    // POINTERS
    // The head pointer steps with the event number register at the first
    // head, and the tower pointer a cycle after the latest link's byte was
    // written.
    wire [1:0]  head_gray;
    wire [4:0]  tower_gray;
    wire [20:0] pointer_copies;

    tmr_reg_copies #(.WIDTH(7)) pointer_register (
        .clk(clk_link),
        .reset(link_hold),
        .load(1'b1),
        .next({first_head ? {head_gray[0], !head_gray[1]} : head_gray,
               publish ? gray_next(tower_gray) : tower_gray}),
        .value({head_gray, tower_gray}),
        .copies(pointer_copies)
    );

    // Gray increment without a carry: even parity flips bit 0, odd parity
    // flips the bit above the lowest one set, and bit 4 wraps
    function [4:0] gray_next(input [4:0] gray);
        reg parity;
        begin
            parity = ^gray;
            gray_next = gray ^ {parity && gray[2:0] == 3'd0 && gray[4:3] != 2'd0,
                                parity && gray[1:0] == 2'd0 && gray[2],
                                parity && !gray[0] && gray[1],
                                parity && gray[0],
                                !parity};
        end
    endfunction

    // ETHERNET SIDE
    wire [6:0] pointers_seen;
    wire [1:0] phase;
    wire [3:0] pending;                     // columns still to be acknowledged
    wire [6:0] taken;                       // towers taken in this event
    wire       holding, second;
    wire [1:0] head_read;
    wire [4:0] tower_read;

    sync_copies #(.WIDTH(7)) pointer_sync (.clk(clk_eth), .copies(pointer_copies), .out(pointers_seen));

    // A tower is ready when it was published and not yet taken in the cycle
    // before. Takes are at least two cycles apart, so the flag is never
    // stale after a take, only a cycle late after a publish.
    wire ready;
    wire new_event = phase == WAIT && head_read != pointers_seen[6:5];
    wire release_word = holding && second;
    wire take = ready && !write_hold && (!holding || release_word);
    wire all_taken = phase == READ && taken == 7'd80 && !holding;
    wire [3:0] acknowledged = phase == REQUEST ? start_ack : phase == DONE ? done_ack : 4'd0;
    wire [3:0] pending_left = pending & ~acknowledged;

    // A column with a link that is not present reports no done, so its
    // store closes at the age limit with the column missing. An event
    // without a number is read through and offered to no slot.
    wire [3:0] complete;
    wire       skipping;

    generate
        for (g = 0; g < 4; g = g + 1) begin : column_complete
            assign complete[g] = present[2*g] && present[2*g+1] && present[2*g+8] && present[2*g+9];
        end
    endgenerate

    wire [1:0] phase_next = new_event ? REQUEST :
                            phase == REQUEST && pending_left == 4'd0 ? READ :
                            all_taken ? DONE :
                            phase == DONE && pending_left == 4'd0 ? WAIT : phase;

    tmr_reg #(.WIDTH(24)) eth_register (
        .clk(clk_eth),
        .reset(eth_hold),
        .load(1'b1),
        .next({phase == READ && tower_read != pointers_seen[4:0] && taken < 7'd80,
               new_event ? !number_valid : skipping,
               phase_next,
               new_event ? {4{number_valid}} : all_taken ? complete & {4{!skipping}} : pending_left,
               phase == REQUEST ? 7'd0 : take ? taken + 7'd1 : taken,
               take || (holding && !release_word),
               holding && !second,
               new_event ? {head_read[0], !head_read[1]} : head_read,
               take ? gray_next(tower_read) : tower_read}),
        .value({ready, skipping, phase, pending, taken, holding, second, head_read, tower_read})
    );

    assign entry = taken[4:0];

    always @(posedge clk_eth)
        if (new_event)
            start_event <= number;

    assign start_request = phase == REQUEST ? pending : 4'd0;
    assign done_request = phase == DONE ? pending : 4'd0;
    assign write_enable = holding && !skipping;
    assign write_index = {taken - 7'd1, second};

    // COLUMN WORDS
    // The words of a tower are registered at its take. A link that is not
    // present is held at zero, and while the scrubber holds the side idle
    // every word is cleared, so that its write-back can be ORed in.
    wire clear = eth_hold || (write_hold && !holding);

    generate
        for (g = 0; g < 4; g = g + 1) begin : column
            reg  [31:0] bytes = 32'd0;      // links 2k, 2k+1, 2k+8, 2k+9
            reg  [5:0]  check_first = 6'd0, check_second = 6'd0;
            wire [3:0]  linked = {present[2*g+9], present[2*g+8], present[2*g+1], present[2*g]};
            wire [13:0] em_first = file_out[14*(2*g) +: 14];
            wire [13:0] em_second = file_out[14*(2*g+1) +: 14];
            wire [13:0] hadronic_first = file_out[14*(2*g+8) +: 14];
            wire [13:0] hadronic_second = file_out[14*(2*g+9) +: 14];
            wire [15:0] write_word;
            wire [5:0]  check;
            integer l;

            always @(posedge clk_eth) begin
                for (l = 0; l < 4; l = l + 1)
                    if (clear || !linked[l])
                        bytes[8*l +: 8] <= 8'd0;
                    else if (take)
                        bytes[8*l +: 8] <= l == 0 ? em_first[7:0] : l == 1 ? em_second[7:0] :
                                           l == 2 ? hadronic_first[7:0] : hadronic_second[7:0];
                if (clear) begin
                    check_first <= 6'd0;
                    check_second <= 6'd0;
                end else if (take) begin
                    check_first <= (em_first[13:8] & {6{linked[0]}}) ^ (hadronic_first[13:8] & {6{linked[2]}});
                    check_second <= (em_second[13:8] & {6{linked[1]}}) ^ (hadronic_second[13:8] & {6{linked[3]}});
                end
            end

            assign write_word = second ? {bytes[15:8], bytes[31:24]} : {bytes[7:0], bytes[23:16]};
            assign check = second ? check_second : check_first;

            // Check bits at positions 0, 1, 2, 4, 8 and 16, data in the others
            assign write_code[22*g +: 22] = write_back[22*g +: 22]
                | {write_word[15:11], check[5], write_word[10:4], check[4], write_word[3:1], check[3],
                   write_word[0], check[2], check[1], check[0]};
        end
    endgenerate
endmodule
