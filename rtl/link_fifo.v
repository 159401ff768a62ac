// Link FIFO from a link clock into the algorithm clock, held in one block RAM.
module link_fifo #(
    parameter WIDTH = 18
) (
    input  wire             clk_write,
    input  wire             reset_write,
    input  wire             write_enable,
    input  wire [WIDTH-1:0] write_data,

    input  wire             clk_read,
    input  wire             reset_read,
    input  wire             read_enable,
    output wire [WIDTH-1:0] read_data,
    output wire             empty,
    output wire             read_corrected,      // one pulse per entry fixed
    output wire             read_uncorrectable   // one pulse per entry beyond repair
);

    // RESET BRIDGES
    wire any_reset = reset_write | reset_read;
    wire [2:0] write_release, read_release;

    link_fifo_bridge write_bridge (
        .clk(clk_write),
        .set(any_reset),
        .release_copies(write_release)
    );

    link_fifo_bridge read_bridge (
        .clk(clk_read),
        .set(any_reset),
        .release_copies(read_release)
    );

    link_fifo_core #(
        .WIDTH(WIDTH)
    ) core (
        .clk_write(clk_write),
        .write_set(any_reset),
        .write_release(write_release),
        .write_enable(write_enable),
        .write_data(write_data),
        .clk_read(clk_read),
        .read_set(any_reset),
        .read_release(read_release),
        .read_enable(read_enable),
        .read_data(read_data),
        .empty(empty),
        .read_corrected(read_corrected),
        .read_uncorrectable(read_uncorrectable)
    );

endmodule

// FIFO storage, pointers and read stages, with the last stage of each
// reset bridge. The bridges before it can be shared by many FIFOs.
module link_fifo_core #(
    parameter WIDTH = 18
) (
    input  wire             clk_write,
    input  wire             write_set,
    input  wire [2:0]       write_release,
    input  wire             write_enable,
    input  wire [WIDTH-1:0] write_data,

    input  wire             clk_read,
    input  wire             read_set,
    input  wire [2:0]       read_release,
    input  wire             read_enable,
    output wire [WIDTH-1:0] read_data,
    output wire             empty,
    output reg              read_corrected = 1'b0,
    output reg              read_uncorrectable = 1'b0
);

    // RESET HOLDS
    // Either reset holds both sides at once and each side leaves reset four
    // of its own cycles after both resets have gone. The hold is set
    // asynchronously, so the far side stops before this side's pointer jumps.
    wire write_hold, read_hold;

    link_fifo_hold write_hold_end (
        .clk(clk_write),
        .set(write_set),
        .release_copies(write_release),
        .hold(write_hold)
    );

    link_fifo_hold read_hold_end (
        .clk(clk_read),
        .set(read_set),
        .release_copies(read_release),
        .hold(read_hold)
    );

    // WRITE SIDE
    wire [5:0] write_gray, read_gray_seen;
    wire [5:0] fetch_gray, write_gray_seen;
    wire [17:0] write_copies, fetch_copies;
    wire [23:0] write_code;

    // The full flag is registered and rises one entry early, which keeps the
    // pointer compare off the push path. A write in each of two cycles in a
    // row can still fill the last word, and the link writes every other cycle.
    wire [5:0] write_gray_ahead;
    wire [5:0] blocked = {~read_gray_seen[5:4], read_gray_seen[3:0]};
    reg full = 1'b0;
    wire push = write_enable && !full && !write_hold;

    always @(posedge clk_write)
        full <= !write_hold && (write_gray == blocked || write_gray_ahead == blocked);

    wire [17:0] entry = write_data;

    link_fifo_encode encoder (
        .data(entry),
        .code(write_code)
    );

    link_fifo_pointer write_pointer (
        .clk(clk_write),
        .reset(write_hold),
        .advance(push),
        .gray(write_gray),
        .ahead(write_gray_ahead),
        .copies(write_copies)
    );

    link_fifo_sync read_pointer_sync (
        .clk(clk_write),
        .copies(fetch_copies),
        .seen(read_gray_seen)
    );

    // STORAGE
    // The RAM is addressed by the Gray pointers themselves. Their 64 values
    // are distinct words, so no binary pointer is needed.
    wire fetch;
    wire [23:0] stored_code;

    ram_sdp_dual #(
        .ADDR_WIDTH(9),
        .DATA_WIDTH(24)
    ) storage (
        .clk_write(clk_write),
        .write_enable(push),
        .write_address({3'd0, write_gray}),
        .write_data(write_code),
        .clk_read(clk_read),
        .read_enable(fetch),
        .read_address({3'd0, fetch_gray}),
        .read_data(stored_code)
    );

    // READ SIDE
    // Four places follow the RAM: its own output register, a code register,
    // and the corrected head and second entry. An entry moves up whenever the
    // place ahead is free or emptying, and a place that cannot move holds.
    // A fetch is judged from the registered places alone and waits only
    // while all four are full, so the reader's pop reaches the place enables
    // but never the fetch pointer. With that one-cycle lag four places are
    // needed to deliver an entry every cycle.
    wire [3:0] place_valid;                 // {second, head, code, RAM output}
    wire ram_valid = place_valid[0];
    wire code_valid = place_valid[1];
    wire head_valid = place_valid[2];
    wire second_valid = place_valid[3];

    assign fetch = (fetch_gray != write_gray_seen) && !(&place_valid) && !read_hold;

    // The RAM output holds an entry only while all four places are full, and
    // a fetch then waits, so a held entry is never overwritten. Every place
    // flag and enable is chosen by the pop from two terms of the registered
    // places, so the pop, which comes from the reader across the die, meets
    // one LUT before each flip-flop.
    wire pop = read_enable && head_valid && !read_hold;
    wire shift = pop && second_valid;
    wire code_move = pop ? code_valid : code_valid && !second_valid;
    wire ram_move = pop ? ram_valid : ram_valid && (!code_valid || !second_valid);
    wire land_head = pop ? code_valid && !second_valid : code_valid && !head_valid;
    wire land_second = pop ? code_valid && second_valid : code_valid && head_valid && !second_valid;

    tmr_reg #(
        .WIDTH(4)
    ) place_reg (
        .clk(clk_read),
        .reset(read_hold),
        .load(1'b1),
        .next(pop ? {code_valid && second_valid, code_valid || second_valid, ram_valid, fetch}
                  : {second_valid || (code_valid && head_valid), head_valid || code_valid,
                     (code_valid && second_valid) || (ram_valid && !(code_valid && second_valid)),
                     fetch || (ram_valid && code_valid && second_valid)}),
        .value(place_valid)
    );

    link_fifo_pointer fetch_pointer (
        .clk(clk_read),
        .reset(read_hold),
        .advance(fetch),
        .gray(fetch_gray),
        .ahead(),
        .copies(fetch_copies)
    );

    link_fifo_sync write_pointer_sync (
        .clk(clk_read),
        .copies(write_copies),
        .seen(write_gray_seen)
    );

    // CORRECTION AND QUEUE
    reg [23:0] code = 24'd0;
    reg [17:0] head = 18'd0;
    reg [17:0] second = 18'd0;
    wire [17:0] corrected_data;
    wire fixed, broken;

    link_fifo_decode decoder (
        .code(code),
        .data(corrected_data),
        .corrected(fixed),
        .uncorrectable(broken)
    );

    always @(posedge clk_read) begin
        if (ram_move)
            code <= stored_code;
        if (land_head || shift)
            head <= shift ? second : corrected_data;
        if (land_second)
            second <= corrected_data;
        read_corrected <= code_move && fixed;
        read_uncorrectable <= code_move && broken;
    end

    assign read_data = head[WIDTH-1:0];
    assign empty = read_hold || !head_valid;

endmodule

// Shortened SECDED code of an 18-bit entry. Codeword bit i is Hamming
// position i as in the shared (36,29) code, and positions 24 to 35 are
// left out because an 18-bit entry leaves them zero.
module link_fifo_encode (
    input  wire [17:0] data,
    output reg  [23:0] code
);
    integer position, data_index, bit_index;
    reg [4:0] check;

    always @* begin
        code = 24'd0;
        data_index = 0;
        for (position = 3; position < 24; position = position + 1)
            if ((position & (position - 1)) != 0) begin
                code[position] = data[data_index];
                data_index = data_index + 1;
            end

        check = 5'd0;
        for (position = 3; position < 24; position = position + 1)
            for (bit_index = 0; bit_index < 5; bit_index = bit_index + 1)
                if (position[bit_index])
                    check[bit_index] = check[bit_index] ^ code[position];
        for (bit_index = 0; bit_index < 5; bit_index = bit_index + 1)
            code[1 << bit_index] = check[bit_index];

        code[0] = ^code[23:1];
    end
endmodule

// Odd parity always counts as a corrected error. The syndrome's sixth bit
// is zero here, so no syndrome reaches the positions from 36 up that the
// shared decoder reports as uncorrectable. The syndrome is decoded in two
// groups of lines, which each data bit then combines in one LUT.
module link_fifo_decode (
    input  wire [23:0] code,
    output reg  [17:0] data,
    output wire        corrected,
    output wire        uncorrectable
);
    integer position, data_index, bit_index;
    reg [4:0] syndrome;
    reg [7:0] low_match;                // parity odd and syndrome[2:0] equal to the index
    reg [2:0] high_match;               // syndrome[4:3] equal to the index
    wire parity = ^code;

    always @* begin
        syndrome = 5'd0;
        for (position = 1; position < 24; position = position + 1)
            for (bit_index = 0; bit_index < 5; bit_index = bit_index + 1)
                if (position[bit_index])
                    syndrome[bit_index] = syndrome[bit_index] ^ code[position];

        for (position = 0; position < 8; position = position + 1)
            low_match[position] = parity && syndrome[2:0] == position[2:0];
        for (position = 0; position < 3; position = position + 1)
            high_match[position] = syndrome[4:3] == position[1:0];

        data = 18'd0;
        data_index = 0;
        for (position = 3; position < 24; position = position + 1)
            if ((position & (position - 1)) != 0) begin
                data[data_index] = code[position] ^ (low_match[position % 8] && high_match[position / 8]);
                data_index = data_index + 1;
            end
    end

    assign corrected = parity;
    assign uncorrectable = !parity && syndrome != 5'd0;
endmodule

// First three stages of a triplicated reset bridge, set asynchronously.
module link_fifo_bridge (
    input  wire       clk,
    input  wire       set,
    output wire [2:0] release_copies
);
    (* async_reg *) reg [2:0] copy_a = 3'b111;
    (* async_reg *) reg [2:0] copy_b = 3'b111;
    (* async_reg *) reg [2:0] copy_c = 3'b111;

    (* keep, tmr_copy = "a" *) always @(posedge clk or posedge set)
        if (set) copy_a <= 3'b111; else copy_a <= {copy_a[1:0], 1'b0};
    (* keep, tmr_copy = "b" *) always @(posedge clk or posedge set)
        if (set) copy_b <= 3'b111; else copy_b <= {copy_b[1:0], 1'b0};
    (* keep, tmr_copy = "c" *) always @(posedge clk or posedge set)
        if (set) copy_c <= 3'b111; else copy_c <= {copy_c[1:0], 1'b0};

    assign release_copies = {copy_c[2], copy_b[2], copy_a[2]};
endmodule

// Fourth stage of the bridge, voted. The hold is released four cycles after
// the set has gone.
module link_fifo_hold (
    input  wire       clk,
    input  wire       set,
    input  wire [2:0] release_copies,
    output wire       hold
);
    (* async_reg *) reg last_a = 1'b1, last_b = 1'b1, last_c = 1'b1;

    (* keep, tmr_copy = "a" *) always @(posedge clk or posedge set)
        if (set) last_a <= 1'b1; else last_a <= release_copies[0];
    (* keep, tmr_copy = "b" *) always @(posedge clk or posedge set)
        if (set) last_b <= 1'b1; else last_b <= release_copies[1];
    (* keep, tmr_copy = "c" *) always @(posedge clk or posedge set)
        if (set) last_c <= 1'b1; else last_c <= release_copies[2];

    assign hold = (last_a & last_b) | (last_b & last_c) | (last_a & last_c);
endmodule

// Triplicated six-bit Gray pointer, each copy reloaded from the vote. The
// copies leave the module separately so that each crosses on its own
// synchronizer.
module link_fifo_pointer (
    input  wire        clk,
    input  wire        reset,
    input  wire        advance,
    output wire [5:0]  gray,
    output wire [5:0]  ahead,           // the pointer after one more advance
    output wire [17:0] copies
);
    reg [5:0] copy_a = 6'd0;
    reg [5:0] copy_b = 6'd0;
    reg [5:0] copy_c = 6'd0;

    assign gray = (copy_a & copy_b) | (copy_b & copy_c) | (copy_a & copy_c);
    assign copies = {copy_c, copy_b, copy_a};

    // Gray increment in logic, without a carry chain. Even parity flips bit
    // 0, odd parity flips the bit above the lowest one set, and bit 5 wraps.
    wire parity = ^gray;
    wire [5:0] flip = {parity && gray[3:0] == 4'b0000 && gray[5:4] != 2'b00,
                       parity && gray[2:0] == 3'b000 && gray[3],
                       parity && gray[1:0] == 2'b00 && gray[2],
                       parity && !gray[0] && gray[1],
                       parity && gray[0],
                       !parity};
    assign ahead = gray ^ flip;
    wire [5:0] next = reset ? 6'd0 : advance ? ahead : gray;

    (* keep, tmr_copy = "a" *) always @(posedge clk) copy_a <= next;
    (* keep, tmr_copy = "b" *) always @(posedge clk) copy_b <= next;
    (* keep, tmr_copy = "c" *) always @(posedge clk) copy_c <= next;
endmodule

module link_fifo_binary (
    input  wire [5:0] gray,
    output wire [5:0] binary
);
    assign binary = {gray[5], ^gray[5:4], ^gray[5:3], ^gray[5:2], ^gray[5:1], ^gray};
endmodule

// Each copy of a pointer on its own two-flop synchronizer, voted after the
// second flop. The copies can resolve a changing bit differently, but they
// differ in that one bit only, so the vote is either the old or the new pointer.
module link_fifo_sync (
    input  wire        clk,
    input  wire [17:0] copies,
    output wire [5:0]  seen
);
    (* async_reg *) reg [5:0] meta_a = 6'd0, meta_b = 6'd0, meta_c = 6'd0;
    (* async_reg *) reg [5:0] sync_a = 6'd0, sync_b = 6'd0, sync_c = 6'd0;

    (* keep, tmr_copy = "a" *) always @(posedge clk) begin
        meta_a <= copies[5:0];
        sync_a <= meta_a;
    end
    (* keep, tmr_copy = "b" *) always @(posedge clk) begin
        meta_b <= copies[11:6];
        sync_b <= meta_b;
    end
    (* keep, tmr_copy = "c" *) always @(posedge clk) begin
        meta_c <= copies[17:12];
        sync_c <= meta_c;
    end

    assign seen = (sync_a & sync_b) | (sync_b & sync_c) | (sync_a & sync_c);
endmodule
