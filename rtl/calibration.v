// Pedestal subtraction and gain for one link, with its own coefficient RAM.
module calibration (
    // LINK SIDE
    input  wire        clk_link,
    input  wire        reset_link,
    input  wire        head_next,          // frame_start in the next cycle
    input  wire [15:0] event_next,
    input  wire        frame_start,
    input  wire [15:0] event_number,
    input  wire        tower_valid,        // tower n comes 2 + 2n cycles after frame_start
    input  wire [7:0]  tower_raw,
    input  wire        frame_end,
    input  wire        crc_good,           // held from frame_end until the trailer is written
    input  wire        frame_complete,
    input  wire        bank_new,           // synchronized bank selection
    input  wire [15:0] bank_target,
    input  wire        bank_pending,
    input  wire        frame_quiet,        // receiver, no frame due in the quiet window
    output reg         fifo_write = 1'b0,
    output reg  [17:0] fifo_data = 18'd0,
    output reg         read_corrected = 1'b0,
    output reg         read_uncorrectable = 1'b0,

    // RAW TOWER TAP
    // One cycle behind the receiver's strobes, from the stage 0 registers
    output wire        raw_frame_start,
    output wire [15:0] raw_event,
    output wire        raw_valid,
    output wire [7:0]  raw_tower,

    // SCRUB WINDOW
    output reg         coeff_quiet = 1'b0,
    output wire        bank_in_use,

    // HOST PORT
    // Port B of the coefficient RAM, driven by the side's coeff_sequencer
    input  wire        clk_hk,
    input  wire        host_enable,
    input  wire        host_write,
    input  wire [8:0]  host_address,       // {bank, tower, half}
    input  wire [17:0] host_write_data,
    output wire [17:0] host_read_data
);

    // PORT A ADDRESSING
    // The bank is fixed for the whole frame from the frame's own event number,
    // taken a cycle ahead of the head. Reads start with the head, a cycle
    // early, so that the RAM output has a register of its own next to the
    // block: its 5 ns clock to output left no time for a longer route.
    wire [15:0] since_target = event_next - bank_target;
    wire target_reached = !bank_pending || !since_target[15];  // (n - target) mod 2^16 < 2^15

    reg        bank = 1'b0;
    reg        reading = 1'b0;
    reg [7:0]  read_index = 8'd0;      // {tower, half}
    reg        half0_early = 1'b0;
    reg        half0_ready = 1'b0;
    wire [17:0] read_data_a;

    always @(posedge clk_link) begin
        if (head_next) begin
            bank <= target_reached ? bank_new : !bank_new;
            reading <= 1'b1;
            read_index <= 8'd0;
        end else if (reading) begin
            read_index <= read_index + 8'd1;
            if (read_index == 8'd159)
                reading <= 1'b0;
        end
        half0_early <= reading && !read_index[0];
        half0_ready <= half0_early;
        if (reset_link)
            reading <= 1'b0;
    end

    // A realign can drop the frame grid while the towers of the last head
    // are still being read, so the window also waits for the reads to end.
    always @(posedge clk_link)
        coeff_quiet <= frame_quiet && !reading && !reset_link;

    assign bank_in_use = bank;

    // COEFFICIENT RAM
    // Every entry powers up as pedestal 0 and gain 128, whose SECDED code of
    // 29'h0_8000 is 36'h0_0021_0012.
    ram_tdp #(
        .ADDR_WIDTH(10),
        .DATA_WIDTH(18),
        .POWER_UP(1),
        .POWER_UP_PAIR(36'h0_0021_0012)
    ) coefficients (
        .clk_a(clk_link),
        .enable_a(reading),
        .address_a({1'b0, bank, read_index}),
        .write_a(1'b0),
        .write_data_a(18'd0),
        .read_data_a(read_data_a),
        .clk_b(clk_hk),
        .enable_b(host_enable),
        .write_b(host_write),
        .address_b({1'b0, host_address}),
        .write_data_b(host_write_data),
        .read_data_b(host_read_data)
    );

    // CALIBRATION PIPELINE
    // Stage 1 joins the two halves with the raw byte, stage 2 corrects the
    // entry, stage 3 subtracts the pedestal, stage 4 multiplies and stage 5
    // scales and clips. Heads and trailers wait one cycle like the raw bytes,
    // so that every entry is written the same number of cycles after its
    // last bit.
    localparam [1:0] NONE = 2'b00, TRAILER = 2'b01, HEAD = 2'b10, TOWER = 2'b11;

    reg [1:0]  kind0 = NONE;
    reg [7:0]  raw = 8'd0;
    reg [15:0] head_number = 16'd0;

    // A link reset drops a waiting head or trailer but not a waiting tower
    always @(posedge clk_link) begin
        kind0 <= (frame_start && !reset_link) ? HEAD : (frame_end && !reset_link) ? TRAILER :
                 tower_valid ? TOWER : NONE;
        if (tower_valid)
            raw <= tower_raw;
        if (frame_start)
            head_number <= event_number;
    end

    assign raw_frame_start = (kind0 == HEAD);
    assign raw_event = head_number;
    assign raw_valid = (kind0 == TOWER);
    assign raw_tower = raw;

    // Towers come every other cycle and heads and trailers once a frame, so
    // the raw byte, the gain and the saturation flag are held for two cycles
    // instead of being piped. The head's number waits where it was taken,
    // and the trailer's flags in the receiver.
    reg [1:0]  kind1 = NONE, kind2 = NONE, kind3 = NONE, kind4 = NONE;
    reg [7:0]  raw1 = 8'd0;
    reg [17:0] code0 = 18'd0;         // RAM output
    reg [35:0] code1 = 36'd0;
    reg [7:0]  pedestal2 = 8'd0;      // as read, corrected in stage 3
    reg [9:0]  gain2 = 10'd0;
    reg [5:0]  syndrome2 = 6'd0;
    reg        parity2 = 1'b0;
    reg        syndrome_set2 = 1'b0;   // syndrome not zero
    reg        syndrome_high2 = 1'b0;  // syndrome 36 or more, which names no bit
    reg [7:0]  difference3 = 8'd0;
    reg [9:0]  gain3 = 10'd0;
    reg        full3 = 1'b0;
    reg [17:0] product4 = 18'd0;

    // The entry is corrected a stage after its syndrome is taken, in front
    // of the subtraction and the gain register. The whole decode in one
    // stage was seven LUTs and limited clk_link.
    wire [17:0] entry1;
    wire [5:0]  syndrome1;
    wire        parity1;
    wire [17:0] entry3;

    coeff_syndrome link_syndrome (
        .code(code1),
        .entry(entry1),
        .syndrome(syndrome1),
        .parity(parity1)
    );

    coeff_correct link_correct (
        .entry({gain2, pedestal2}),
        .syndrome(syndrome2),
        .parity(parity2),
        .corrected(entry3)
    );

    // The error flags are decided a cycle after the data, from the registered
    // parity and two short syndrome tests.
    wire       checked2 = (kind2 == TOWER);
    wire [7:0] pedestal3 = entry3[7:0];

    // A raw byte below its pedestal borrows, and the borrow clears the
    // difference through the register's synchronous reset.
    wire [8:0] difference = {1'b0, raw1} - {1'b0, pedestal3};

    wire [15:0] tower_word = {5'd0, full3 || product4[17], product4[17] ? 10'd1023 : product4[16:7]};

    always @(posedge clk_link) begin
        kind1 <= kind0;
        if (kind0 == TOWER)
            raw1 <= raw;
        // The low half is caught as it leaves the RAM and the high half a
        // cycle later, so the word is whole in the one cycle that stage 2 reads it
        code0 <= read_data_a;
        if (half0_ready)
            code1[17:0] <= code0;
        code1[35:18] <= code0;

        kind2 <= kind1;
        if (kind1 == TOWER) begin
            pedestal2 <= entry1[7:0];
            gain2 <= entry1[17:8];
        end
        syndrome2 <= syndrome1;
        syndrome_set2 <= (syndrome1 != 6'd0);
        syndrome_high2 <= syndrome1[5] && (syndrome1[4:2] != 3'd0);
        parity2 <= parity1;

        read_corrected <= checked2 && parity2 && !syndrome_high2;
        read_uncorrectable <= checked2 && (parity2 ? syndrome_high2 : syndrome_set2);

        kind3 <= kind2;
        difference3 <= difference[8] ? 8'd0 : difference[7:0];
        if (kind2 == TOWER) begin
            gain3 <= entry3[17:8];
            full3 <= (raw1 == 8'd255);
        end

        kind4 <= kind3;
        product4 <= difference3 * gain3;

        // A trailer clears the payload through the register's synchronous
        // reset, which leaves one LUT per bit to choose tower or head
        fifo_write <= (kind4 != NONE);
        if (kind4 != NONE) begin
            fifo_data[17:16] <= (kind4 == TOWER) ? 2'b00 : kind4;
            fifo_data[15:2] <= (kind4 == TRAILER) ? 14'd0 : kind4[0] ? tower_word[15:2] : head_number[15:2];
            fifo_data[1:0] <= (kind4 == TRAILER) ? {frame_complete, crc_good} :
                              kind4[0] ? tower_word[1:0] : head_number[1:0];
        end

        if (reset_link) begin
            kind1 <= NONE;
            kind2 <= NONE;
            kind3 <= NONE;
            kind4 <= NONE;
            fifo_write <= 1'b0;
            read_corrected <= 1'b0;
            read_uncorrectable <= 1'b0;
        end
    end

endmodule

// Syndrome, parity and the uncorrected pedestal and gain of a coefficient codeword.
module coeff_syndrome (
    input  wire [35:0] code,
    output reg  [17:0] entry,         // data bits 17:0 as read
    output reg  [5:0]  syndrome,
    output wire        parity
);
    integer position, bit_index, data_index;

    always @* begin
        syndrome = 6'd0;
        for (position = 1; position < 36; position = position + 1)
            for (bit_index = 0; bit_index < 6; bit_index = bit_index + 1)
                if (position[bit_index])
                    syndrome[bit_index] = syndrome[bit_index] ^ code[position];

        entry = 18'd0;
        data_index = 0;
        for (position = 3; position < 36; position = position + 1)
            if ((position & (position - 1)) != 0) begin
                if (data_index < 18)
                    entry[data_index] = code[position];
                data_index = data_index + 1;
            end
    end

    assign parity = ^code;
endmodule

// Single-bit correction of data bits 17:0 from a registered syndrome and
// parity. The syndrome is decoded in two groups of lines, which each data
// bit then combines in one LUT.
module coeff_correct (
    input  wire [17:0] entry,
    input  wire [5:0]  syndrome,
    input  wire        parity,
    output reg  [17:0] corrected
);
    integer position, data_index;
    reg [7:0] low_match;                // parity odd and syndrome[2:0] equal to the index
    reg [2:0] high_match;               // syndrome[5:3] equal to the index

    always @* begin
        for (position = 0; position < 8; position = position + 1)
            low_match[position] = parity && syndrome[2:0] == position[2:0];
        for (position = 0; position < 3; position = position + 1)
            high_match[position] = syndrome[5:3] == position[2:0];

        corrected = entry;
        data_index = 0;
        for (position = 3; position < 24; position = position + 1)
            if ((position & (position - 1)) != 0) begin
                corrected[data_index] = entry[data_index] ^ (low_match[position % 8] && high_match[position / 8]);
                data_index = data_index + 1;
            end
    end
endmodule

// Port B sequencer of the coefficient RAMs of one side, with the reply
// register. Codewords travel whole, so that one encoder and decoder in the
// coefficient port serve every unit.
module coeff_sequencer #(
    parameter UNITS = 16
) (
    input  wire                clk_hk,
    input  wire                reset_hk,

    // HOST PORT
    input  wire [UNITS-1:0]    host_request,      // one unit at a time, held until done
    input  wire                host_write,
    input  wire                host_bank,
    input  wire [6:0]          host_tower,
    input  wire [35:0]         host_write_code,
    output wire                host_done,

    // SCRUB PORT
    input  wire                scrub_request,
    input  wire [UNITS-1:0]    scrub_unit,        // one-hot, held until done
    input  wire                scrub_write,
    input  wire                scrub_bank,
    input  wire [6:0]          scrub_tower,
    input  wire [35:0]         scrub_write_code,
    output wire                scrub_done,

    // UNITS
    output wire [UNITS-1:0]    unit_enable,
    output wire                unit_write,
    output wire [8:0]          unit_address,      // {bank, tower, half}
    output wire [17:0]         unit_write_data,
    input  wire [18*UNITS-1:0] unit_read_data,
    output reg  [35:0]         read_code = 36'd0  // codeword read, zero outside the done cycle and the next
);

    // PORT B SEQUENCER
    localparam [2:0] IDLE = 3'd0, WRITE0 = 3'd1, WRITE1 = 3'd2, READ0 = 3'd3,
                     READ1 = 3'd4, READ2 = 3'd5, DONE = 3'd6;

    wire [3:0] port_state;
    reg  [3:0] port_state_next;
    wire [2:0] step = port_state[2:0];
    wire       scrub_owner = port_state[3];

    always @* begin
        port_state_next = port_state;
        case (step)
            IDLE:
                if (|host_request)
                    port_state_next = {1'b0, host_write ? WRITE0 : READ0};
                else if (scrub_request)
                    port_state_next = {1'b1, scrub_write ? WRITE0 : READ0};
            WRITE0: port_state_next[2:0] = WRITE1;
            WRITE1: port_state_next[2:0] = DONE;
            READ0:  port_state_next[2:0] = READ1;
            READ1:  port_state_next[2:0] = READ2;
            READ2:  port_state_next[2:0] = DONE;
            default: port_state_next = {1'b0, IDLE};
        endcase
    end

    tmr_reg #(
        .WIDTH(4)
    ) port_state_reg (
        .clk(clk_hk),
        .reset(reset_hk),
        .load(1'b1),
        .next(port_state_next),
        .value(port_state)
    );

    // RAM PORT
    wire [UNITS-1:0] owner      = scrub_owner ? scrub_unit : host_request;
    wire             owner_bank  = scrub_owner ? scrub_bank : host_bank;
    wire [6:0]       owner_tower = scrub_owner ? scrub_tower : host_tower;
    wire [35:0]      write_code  = scrub_owner ? scrub_write_code : host_write_code;
    wire             upper_half  = (step == WRITE1) || (step == READ1);
    wire             active      = (step == WRITE0) || (step == WRITE1) || (step == READ0) || (step == READ1);

    assign unit_enable     = active ? owner : {UNITS{1'b0}};
    assign unit_write      = (step == WRITE0) || (step == WRITE1);
    assign unit_address    = {owner_bank, owner_tower, upper_half};
    assign unit_write_data = upper_half ? write_code[35:18] : write_code[17:0];

    // REPLY
    // Each RAM output holds its last read, so the owner's word is picked out
    // with its request bit.
    integer unit;
    reg [17:0] picked;
    reg [17:0] half0 = 18'd0;

    always @* begin
        picked = 18'd0;
        for (unit = 0; unit < UNITS; unit = unit + 1)
            picked = picked | (unit_read_data[18*unit +: 18] & {18{owner[unit]}});
    end

    always @(posedge clk_hk) begin
        if (step == READ1)
            half0 <= picked;
        if (step == READ2)
            read_code <= {picked, half0};
        else if (step != DONE)
            read_code <= 36'd0;
    end

    assign host_done  = (step == DONE) && !scrub_owner;
    assign scrub_done = (step == DONE) && scrub_owner;

endmodule
