// Best sixteen object words of one event by sort key, with the previous event's list held for the merge.
module sorted_list #(
    parameter WIDTH = 32,
    parameter HIGH_LSB = 12,            // the key is {word[WIDTH-1:HIGH_LSB], ~word[HIGH_LSB-1:1]}
    parameter ORDERED = 0,              // 1 when word[HIGH_LSB-1:1] rises with every insert of an event
    parameter [WIDTH-1:0] FAULT_MASK = {WIDTH{1'b0}}    // head bits cleared when a stored word cannot be corrected
) (
    input  wire             clk,
    input  wire             reset,
    input  wire             insert,
    input  wire [WIDTH-1:0] insert_word,
    input  wire             swap,           // publish the collected list, head valid two cycles later
    input  wire             pop,
    output reg  [WIDTH-1:0] head,           // zero when the list is exhausted
    output reg              corrected,      // the head now shown was read with a single-bit error
    output reg              uncorrectable   // the head now shown was read with a double-bit error
);
    localparam DEPTH = 16;

    // With ordered inserts the low field of a new word is below that of every
    // word already held, so a tie on the high field always goes to the word
    // already held and only the high field is kept in the slots.
    localparam KEY_LSB = ORDERED ? HIGH_LSB : 1;
    localparam KEY_WIDTH = WIDTH - KEY_LSB;

    // Larger key, with the lower field compared the other way round.
    // {a_high, ~a_low} > {b_high, ~b_low} exactly when {a_high, b_low} >
    // {b_high, a_low}, which needs no inverters in front of the carry chain.
    function wins;
        input [WIDTH-1:1] challenger;
        input [WIDTH-1:1] holder;
        reg [WIDTH-1:0] difference;
        begin
            difference = {1'b0, holder[WIDTH-1:HIGH_LSB], challenger[HIGH_LSB-1:1]} -
                         {1'b0, challenger[WIDTH-1:HIGH_LSB], holder[HIGH_LSB-1:1]};
            wins = difference[WIDTH-1];
        end
    endfunction

    // COLLECTING SLOTS
    // Words stay in the slot they were written to, and each slot carries its
    // rank, 0 for the best. A new word takes the next free slot, or the slot
    // of rank 15 once all are full, and every slot it beats moves down one
    // rank. The comparisons are registered, so the word written in the cycle
    // before is compared separately and patched in. The slots keep only the
    // key, and the whole word goes to the word store.
    reg [KEY_WIDTH*DEPTH-1:0] key = {KEY_WIDTH*DEPTH{1'b0}};
    reg [4*DEPTH-1:0]         rank = {4*DEPTH{1'b0}};
    reg [DEPTH-1:0]           filled = {DEPTH{1'b0}};
    reg [4:0]                 fill_count = 5'd0;

    // Compare stage
    // Hamming bits for the width, and the overall parity
    localparam CHECKS = (WIDTH <= 4 ? 3 : WIDTH <= 11 ? 4 : WIDTH <= 26 ? 5 : WIDTH <= 57 ? 6 : 7) + 1;

    reg              compared = 1'b0;
    reg [WIDTH-1:0]  compared_word = {WIDTH{1'b0}};
    reg [CHECKS-1:0] compared_check = {CHECKS{1'b0}};
    wire [CHECKS-1:0] insert_check;
    reg [DEPTH-1:0] beaten_by = {DEPTH{1'b0}};     // slot i ranks above the compared word
    reg             beaten_by_last = 1'b0;         // the word written last cycle ranks above it

    // Write stage
    reg [DEPTH-1:0] last_slot = {DEPTH{1'b0}};
    reg             last_written = 1'b0;

    wire [KEY_WIDTH-1:0] insert_key = insert_word[WIDTH-1:KEY_LSB];
    wire [KEY_WIDTH-1:0] compared_key = compared_word[WIDTH-1:KEY_LSB];
    wire [DEPTH-1:0]     above_now;
    wire                 last_above_now;

    genvar slot;
    generate
        if (ORDERED) begin : ordered
            for (slot = 0; slot < DEPTH; slot = slot + 1) begin : compare
                assign above_now[slot] = filled[slot] && key[KEY_WIDTH*slot +: KEY_WIDTH] >= insert_key;
            end
            assign last_above_now = compared_key >= insert_key;
        end else begin : any_order
            for (slot = 0; slot < DEPTH; slot = slot + 1) begin : compare
                assign above_now[slot] = filled[slot] && wins(key[KEY_WIDTH*slot +: KEY_WIDTH], insert_key);
            end
            assign last_above_now = wins(compared_key, insert_key);
        end
    endgenerate

    list_code_encode #(.WIDTH(WIDTH), .CHECKS(CHECKS)) encoder (
        .data(insert_word),
        .check(insert_check)
    );

    always @(posedge clk) begin
        compared <= !reset && !swap && insert;
        compared_word <= insert_word;
        compared_check <= insert_check;
        beaten_by <= above_now;
        beaten_by_last <= last_above_now;
    end

    wire [DEPTH-1:0] above = last_written ? (beaten_by & ~last_slot) | (last_slot & {DEPTH{beaten_by_last}})
                                          : beaten_by;

    // Number of slots above the word, which is its rank, as an adder tree
    wire [15:0] pair_sum;
    wire [11:0] quad_sum;
    wire [7:0]  octet_sum;
    wire [3:0]  above_count = octet_sum[3:0] + octet_sum[7:4];   // wraps only for a dropped word

    generate
        for (slot = 0; slot < 8; slot = slot + 1) begin : pairs
            assign pair_sum[2*slot +: 2] = above[2*slot] + above[2*slot+1];
        end
        for (slot = 0; slot < 4; slot = slot + 1) begin : quads
            assign quad_sum[3*slot +: 3] = pair_sum[4*slot +: 2] + pair_sum[4*slot+2 +: 2];
        end
        for (slot = 0; slot < 2; slot = slot + 1) begin : octets
            assign octet_sum[4*slot +: 4] = quad_sum[6*slot +: 3] + quad_sum[6*slot+3 +: 3];
        end
    endgenerate

    // A word is dropped only when the list is full and every slot ranks
    // above it. Testing that directly keeps the adder tree out of the
    // write enables.
    wire full = fill_count[4];
    wire accept = compared && !(full && &above);

    function [3:0] index_of;
        input [DEPTH-1:0] one_hot;
        integer n;
        begin
            index_of = 4'd0;
            for (n = 0; n < DEPTH; n = n + 1)
                index_of = index_of | (n[3:0] & {4{one_hot[n]}});
        end
    endfunction

    wire [DEPTH-1:0] target;
    wire [3:0]       target_index = index_of(target);
    generate
        for (slot = 0; slot < DEPTH; slot = slot + 1) begin : choose
            assign target[slot] = full ? rank[4*slot +: 4] == 4'd15 : fill_count[3:0] == slot;
        end
    endgenerate

    generate
        for (slot = 0; slot < DEPTH; slot = slot + 1) begin : slots
            always @(posedge clk) begin
                if (accept && target[slot]) begin
                    key[KEY_WIDTH*slot +: KEY_WIDTH] <= compared_key;
                    rank[4*slot +: 4] <= above_count;
                end else if (accept && filled[slot] && !above[slot]) begin
                    rank[4*slot +: 4] <= rank[4*slot +: 4] + 4'd1;
                end

                if (reset || swap)
                    filled[slot] <= 1'b0;
                else if (accept && target[slot])
                    filled[slot] <= 1'b1;
            end
        end
    endgenerate

    // The best slot follows every write, so that the swap can read the
    // best word without searching the ranks. A full list replaces its
    // rank 15 slot, which is never the best.
    reg [3:0] best_index = 4'd0;
    reg       best_valid = 1'b0;

    always @(posedge clk) begin
        if (reset || swap)
            best_valid <= 1'b0;
        else if (accept && !(|above)) begin
            best_index <= target_index;
            best_valid <= 1'b1;
        end
    end

    always @(posedge clk) begin
        if (reset || swap)
            fill_count <= 5'd0;
        else if (accept && !full)
            fill_count <= fill_count + 5'd1;

        last_slot <= target;
        last_written <= accept && !reset && !swap;
    end

    // WORD STORE
    // Distributed RAM with one bank per event parity. The collecting list
    // writes its bank at the slot it fills, and the head reads the other
    // bank. A write in the swap cycle is dropped, because once the list is
    // full its slot belongs to the list being published. Each word is kept
    // with its SECDED check bits above the data.
    reg                    collecting_bank = 1'b0;
    reg [CHECKS+WIDTH-1:0] store [0:2*DEPTH-1];

    always @(posedge clk) begin
        if (swap)
            collecting_bank <= !collecting_bank;
        if (accept && !swap)
            store[{collecting_bank, target_index}] <= {compared_check, compared_word};
    end

    // PUBLISHED LIST
    // The head is the published slot whose rank equals the number of pops
    // so far. The store is read one rank ahead of the head into a register,
    // so that a head load only has to decode that register. The slot of the
    // rank after that is kept ready, and a pop in every cycle is allowed.
    // The best word is read from the bank being published in the swap
    // cycle, at the slot kept by best_index, and the second rank's slot is
    // found from the collecting ranks in the same cycle.
    reg [4*DEPTH-1:0]      published_rank = {4*DEPTH{1'b0}};
    reg [DEPTH-1:0]        published_filled = {DEPTH{1'b0}};
    reg                    loading = 1'b0;
    reg [4:0]              next_rank = 5'd0;        // 16 and above once the list is used up
    reg [3:0]              next_slot = 4'd0;
    reg                    next_valid = 1'b0;
    reg [CHECKS+WIDTH-1:0] next_code = {CHECKS+WIDTH{1'b0}};
    reg                    code_valid = 1'b0;

    always @(posedge clk)
        if (swap)
            published_rank <= rank;

    wire [DEPTH-1:0] second_slot, following_slot;
    generate
        for (slot = 0; slot < DEPTH; slot = slot + 1) begin : match
            assign second_slot[slot] = filled[slot] && rank[4*slot +: 4] == 4'd1;
            assign following_slot[slot] = published_filled[slot] && !next_rank[4] &&
                                          published_rank[4*slot +: 4] == next_rank[3:0];
        end
    endgenerate

    wire [3:0] read_slot = swap ? best_index : next_slot;
    wire       read_bank = swap ? collecting_bank : !collecting_bank;

    wire [WIDTH-1:0] next_word;
    wire             next_corrected, next_uncorrectable;

    list_code_decode #(.WIDTH(WIDTH), .CHECKS(CHECKS)) decoder (
        .data(next_code[WIDTH-1:0]),
        .check(next_code[CHECKS+WIDTH-1:WIDTH]),
        .corrected_data(next_word),
        .corrected(next_corrected),
        .uncorrectable(next_uncorrectable)
    );

    initial begin
        head = {WIDTH{1'b0}};
        corrected = 1'b0;
        uncorrectable = 1'b0;
    end

    // Read flags
    // They mark only the cycle in which a new head appears, so a word
    // read once is counted once however long it stays at the head.
    always @(posedge clk) begin
        corrected <= !reset && !swap && (loading || pop) && code_valid && next_corrected;
        uncorrectable <= !reset && !swap && (loading || pop) && code_valid && next_uncorrectable;
    end

    always @(posedge clk) begin
        if (reset) begin
            published_filled <= {DEPTH{1'b0}};
            loading <= 1'b0;
            next_valid <= 1'b0;
            code_valid <= 1'b0;
            head <= {WIDTH{1'b0}};
        end else if (swap) begin
            published_filled <= filled;
            loading <= 1'b1;
            next_code <= store[{read_bank, read_slot}];
            code_valid <= best_valid;
            next_rank <= 5'd2;
            next_slot <= index_of(second_slot);
            next_valid <= |second_slot;
        end else if (loading || pop) begin
            loading <= 1'b0;
            head <= code_valid ? next_word & ~(FAULT_MASK & {WIDTH{next_uncorrectable}}) : {WIDTH{1'b0}};
            next_code <= store[{read_bank, read_slot}];
            code_valid <= next_valid;
            if (!next_rank[4])
                next_rank <= next_rank + 5'd1;
            next_slot <= index_of(following_slot);
            next_valid <= |following_slot;
        end
    end
endmodule

// SECDED CODE
// The Hamming code of the block RAM words, for any data width. Codeword
// position p (1 and up) holds a check bit where p is a power of two and
// the next data bit otherwise, and the overall parity sits at position 0.
// The check bits are kept apart from the data, parity first.
module list_code_encode #(
    parameter WIDTH = 29,
    parameter CHECKS = 7                    // Hamming bits and the overall parity
) (
    input  wire [WIDTH-1:0]  data,
    output reg  [CHECKS-1:0] check
);
    localparam HAMMING = CHECKS - 1;
    localparam LAST = WIDTH + HAMMING;      // highest codeword position

    integer position, data_index, bit_index;
    reg [HAMMING-1:0] hamming;
    reg               parity;

    always @* begin
        hamming = {HAMMING{1'b0}};
        parity = 1'b0;
        data_index = 0;
        for (position = 3; position <= LAST; position = position + 1) begin
            if ((position & (position - 1)) != 0) begin
                for (bit_index = 0; bit_index < HAMMING; bit_index = bit_index + 1)
                    if (position[bit_index])
                        hamming[bit_index] = hamming[bit_index] ^ data[data_index];
                parity = parity ^ data[data_index];
                data_index = data_index + 1;
            end
        end
        check = {hamming, parity ^ (^hamming)};
    end
endmodule

module list_code_decode #(
    parameter WIDTH = 29,
    parameter CHECKS = 7
) (
    input  wire [WIDTH-1:0]  data,
    input  wire [CHECKS-1:0] check,
    output wire [WIDTH-1:0]  corrected_data,
    output wire              corrected,     // single-bit error fixed
    output wire              uncorrectable  // double error seen, data passed as read
);
    localparam HAMMING = CHECKS - 1;
    localparam LAST = WIDTH + HAMMING;      // highest codeword position

    function integer position_of;
        input integer data_bit;
        integer position, count;
        begin
            position_of = 0;
            count = 0;
            for (position = 3; position <= LAST; position = position + 1)
                if ((position & (position - 1)) != 0) begin
                    if (count == data_bit)
                        position_of = position;
                    count = count + 1;
                end
        end
    endfunction

    // Syndrome and overall parity
    reg [HAMMING-1:0] syndrome;
    reg               parity;
    integer position, data_index, bit_index;

    always @* begin
        syndrome = check[CHECKS-1:1];
        parity = ^check;
        data_index = 0;
        for (position = 3; position <= LAST; position = position + 1) begin
            if ((position & (position - 1)) != 0) begin
                for (bit_index = 0; bit_index < HAMMING; bit_index = bit_index + 1)
                    if (position[bit_index])
                        syndrome[bit_index] = syndrome[bit_index] ^ data[data_index];
                parity = parity ^ data[data_index];
                data_index = data_index + 1;
            end
        end
    end

    // A syndrome above the last position names no bit. The range is looked
    // up in a constant table rather than compared, because a comparison
    // becomes a carry chain at the end of the head's read path.
    function [(1 << HAMMING)-1:0] beyond_table;
        input integer last;
        integer value;
        begin
            for (value = 0; value < (1 << HAMMING); value = value + 1)
                beyond_table[value] = value > last;
        end
    endfunction

    localparam [(1 << HAMMING)-1:0] BEYOND = beyond_table(LAST);

    wire beyond = BEYOND[syndrome];

    assign corrected = parity && !beyond;
    assign uncorrectable = parity ? beyond : syndrome != {HAMMING{1'b0}};

    // Correction
    // The syndrome is split into two one-hot halves, so each data bit flips
    // through an AND of two of them rather than a full compare.
    localparam LOW = 3;
    localparam HIGH = HAMMING - LOW;

    wire [(1 << LOW)-1:0]  low_match;
    wire [(1 << HIGH)-1:0] high_match;

    genvar n;
    generate
        for (n = 0; n < (1 << LOW); n = n + 1) begin : low_decode
            assign low_match[n] = parity && syndrome[LOW-1:0] == n;
        end
        for (n = 0; n < (1 << HIGH); n = n + 1) begin : high_decode
            assign high_match[n] = syndrome[HAMMING-1:LOW] == n;
        end
        for (n = 0; n < WIDTH; n = n + 1) begin : flips
            localparam integer P = position_of(n);
            assign corrected_data[n] = data[n] ^ (low_match[P % (1 << LOW)] && high_match[P >> LOW]);
        end
    endgenerate
endmodule
