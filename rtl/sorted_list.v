// Best sixteen object words of one event by sort key, with the previous event's list held for the merge.
module sorted_list #(
    parameter WIDTH = 32,
    parameter HIGH_LSB = 12,            // the key is {word[WIDTH-1:HIGH_LSB], ~word[HIGH_LSB-1:1]}
    parameter ORDERED = 0               // 1 when word[HIGH_LSB-1:1] rises with every insert of an event
) (
    input  wire             clk,
    input  wire             reset,
    input  wire             insert,
    input  wire [WIDTH-1:0] insert_word,
    input  wire             swap,           // publish the collected list, head valid two cycles later
    input  wire             pop,
    output reg  [WIDTH-1:0] head            // zero when the list is exhausted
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
    reg             compared = 1'b0;
    reg [WIDTH-1:0] compared_word = {WIDTH{1'b0}};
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

    always @(posedge clk) begin
        compared <= !reset && !swap && insert;
        compared_word <= insert_word;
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
    // full its slot belongs to the list being published.
    reg             collecting_bank = 1'b0;
    reg [WIDTH-1:0] store [0:2*DEPTH-1];

    always @(posedge clk) begin
        if (swap)
            collecting_bank <= !collecting_bank;
        if (accept && !swap)
            store[{collecting_bank, target_index}] <= compared_word;
    end

    // PUBLISHED LIST
    // The head is the published slot whose rank equals the number of pops
    // so far. The slot for the next rank is kept ready so that a pop only
    // has to read the store. The first head is read the same way in the
    // cycle after swap.
    reg [4*DEPTH-1:0] published_rank = {4*DEPTH{1'b0}};
    reg [DEPTH-1:0]   published_filled = {DEPTH{1'b0}};
    reg               loading = 1'b0;
    reg [4:0]         next_rank = 5'd0;        // 16 and above once the list is used up
    reg [3:0]         next_slot = 4'd0;
    reg               next_valid = 1'b0;

    always @(posedge clk)
        if (swap)
            published_rank <= rank;

    wire [DEPTH-1:0] best_slot, following_slot;
    generate
        for (slot = 0; slot < DEPTH; slot = slot + 1) begin : match
            assign best_slot[slot] = filled[slot] && rank[4*slot +: 4] == 4'd0;
            assign following_slot[slot] = published_filled[slot] && !next_rank[4] &&
                                          published_rank[4*slot +: 4] == next_rank[3:0];
        end
    endgenerate

    wire [WIDTH-1:0] next_word = store[{!collecting_bank, next_slot}];

    initial head = {WIDTH{1'b0}};

    always @(posedge clk) begin
        if (reset) begin
            published_filled <= {DEPTH{1'b0}};
            loading <= 1'b0;
            next_valid <= 1'b0;
            head <= {WIDTH{1'b0}};
        end else if (swap) begin
            published_filled <= filled;
            loading <= 1'b1;
            next_rank <= 5'd1;
            next_slot <= index_of(best_slot);
            next_valid <= |best_slot;
        end else if (loading || pop) begin
            loading <= 1'b0;
            head <= next_valid ? next_word : {WIDTH{1'b0}};
            if (!next_rank[4])
                next_rank <= next_rank + 5'd1;
            next_slot <= index_of(following_slot);
            next_valid <= |following_slot;
        end
    end
endmodule
