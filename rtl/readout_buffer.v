// Readout buffer of eight columns of seven blocks, its MAC port and scrubber.
module readout_buffer #(
    parameter COLUMNS = 8,
    parameter BLOCKS = 7
) (
    input  wire                  clk,
    input  wire                  reset,

    // COLUMN WRITES
    input  wire [COLUMNS-1:0]    write_request,
    input  wire [COLUMNS-1:0]    write_joined,
    input  wire [5*COLUMNS-1:0]  write_slot,
    input  wire [8*COLUMNS-1:0]  write_index,
    input  wire [16*COLUMNS-1:0] write_word,
    output wire [COLUMNS-1:0]    write_stall,

    // MAC
    input  wire                  word_read,
    input  wire [4:0]            word_slot,
    input  wire [2:0]            word_column,
    input  wire [7:0]            word_index,
    output reg                   word_valid = 1'b0,
    output reg  [15:0]           word_data = 16'd0,
    output reg                   word_error = 1'b0,

    // COUNTS
    output reg                   count_read_corrected = 1'b0,
    output reg                   count_read_uncorrectable = 1'b0,
    output reg                   count_scrub_fixed = 1'b0,
    output reg                   count_scrub_error = 1'b0,
    output reg                   count_scrub_pass = 1'b0
);
    localparam [11:0] LAST_WORD = 12'd3583;
    localparam [1:0] ISSUE = 2'd0, READ = 2'd1, CHECK = 2'd2, WRITE = 2'd3;

    genvar c, b;

    // Word address of a slot's word. Words 0 to 127 of slot s are at
    // 128 s, words 128 to 159 at 2,816 + 32 s, which fills words 0 to
    // 3,519 without a multiplier in the address.
    function [11:0] word_address(input [4:0] slot, input [7:0] index);
        word_address = index[7] ? {4'hB + {2'd0, slot[4:3]}, slot[2:0], index[4:0]}
                                 : {slot, index[6:0]};
    endfunction

    // SCRUBBER STATE
    // {phase, read stage, column, address, cancelled}
    wire [1:0]  scrub_phase;
    wire        scrub_stage;
    wire [2:0]  scrub_column;
    wire [11:0] scrub_address;
    wire        scrub_cancel;
    reg  [1:0]  scrub_phase_next;
    reg         scrub_step;

    // READ PORT
    // The MAC has the read port first. The blocks read in the request
    // cycle, stage 1 registers the block output of each column, and stage 2
    // registers the decoded word. The block output has no register of its
    // own, so nothing but the block select lies between it and stage 1.
    wire        scrub_issue = scrub_phase == ISSUE && !word_read && !reset;
    wire [11:0] mac_address = word_address(word_slot, word_index);
    wire [11:0] read_address = word_read ? mac_address : scrub_address;
    wire [2:0]  read_column = word_read ? word_column : scrub_column;
    wire        read_now = !reset && (word_read || scrub_issue);
    reg        stage1_valid = 1'b0, stage1_mac = 1'b0;
    reg [2:0]  stage1_column = 3'd0;
    reg [2:0]  stage1_block = 3'd0;
    reg        stage2_valid = 1'b0, stage2_mac = 1'b0;
    reg [2:0]  stage2_column = 3'd0;

    always @(posedge clk) begin
        stage1_valid <= read_now;
        stage1_mac <= word_read;
        stage1_column <= read_column;
        stage1_block <= read_address[11:9];
        stage2_valid <= !reset && stage1_valid;
        stage2_mac <= stage1_mac;
        stage2_column <= stage1_column;
    end

    // COLUMN WRITE ADDRESSES
    // The scrubber's write-back takes the write port of its column and
    // stalls that column for the cycle, unless the column writes the very
    // word in this cycle, which cancels the write-back.
    wire [11:0] column_address [0:COLUMNS-1];
    wire [COLUMNS-1:0] column_writes;
    wire [COLUMNS-1:0] column_hits;
    wire write_back_here = scrub_phase == WRITE && !scrub_cancel;
    wire read_conflict = word_read && word_column == scrub_column && mac_address == scrub_address;

    generate
        for (c = 0; c < COLUMNS; c = c + 1) begin : address
            assign column_address[c] = word_address(write_slot[5*c +: 5], write_index[8*c +: 8]);
            assign column_hits[c] = write_request[c] && write_joined[c] && scrub_column == c
                                    && column_address[c] == scrub_address;
            assign write_stall[c] = write_back_here && scrub_column == c && !column_hits[c]
                                    && !read_conflict;
            assign column_writes[c] = write_request[c] && write_joined[c] && !write_stall[c];
        end
    endgenerate

    wire column_hit = |column_hits;
    wire write_back = write_back_here && !column_hit && !read_conflict;

    // STORAGE
    // A raw word fills code positions 0 to 21 only. The higher data bits
    // and check bit 32 are always zero, so they are not stored.
    wire [28:0] corrected_kept;
    wire [35:0] write_back_code;
    reg  [21:0] column_out [0:COLUMNS-1];

    secded_encode write_back_encoder (.data(corrected_kept), .code(write_back_code));

    generate
        for (c = 0; c < COLUMNS; c = c + 1) begin : column
            wire [35:0] column_code;
            wire        scrub_here = write_back && scrub_column == c;
            wire [11:0] write_address = column_writes[c] ? column_address[c] : scrub_address;
            wire [21:0] write_data = column_writes[c] ? column_code[21:0] : write_back_code[21:0];
            wire [21:0] read_code [0:BLOCKS-1];

            always @(posedge clk)
                column_out[c] <= read_code[stage1_block];

            secded_encode encoder (
                .data({13'd0, write_word[16*c +: 16]}),
                .code(column_code)
            );

            for (b = 0; b < BLOCKS; b = b + 1) begin : block
                ram_sdp #(
                    .ADDR_WIDTH(9),
                    .DATA_WIDTH(22)
                ) storage (
                    .clk(clk),
                    .write_enable((column_writes[c] || scrub_here) && write_address[11:9] == b),
                    .write_address(write_address[8:0]),
                    .write_data(write_data),
                    .read_enable(read_now && read_column == c && read_address[11:9] == b),
                    .read_address(read_address[8:0]),
                    .read_data(read_code[b])
                );
            end
        end
    endgenerate

    // CORRECTION
    wire [21:0] code_out = column_out[stage2_column];
    wire [28:0] decoded;
    wire        fixed, broken;

    secded_decode decoder (
        .code({14'd0, code_out}),
        .data(decoded),
        .corrected(fixed),
        .uncorrectable(broken)
    );

    reg        result_scrub = 1'b0;
    reg        result_fixed = 1'b0, result_broken = 1'b0;
    reg [15:0] result_data = 16'd0;

    always @(posedge clk) begin
        word_valid <= stage2_valid && stage2_mac;
        word_data <= decoded[15:0];
        word_error <= broken;
        count_read_corrected <= stage2_valid && stage2_mac && fixed;
        count_read_uncorrectable <= stage2_valid && stage2_mac && broken;
        result_scrub <= stage2_valid && !stage2_mac;
        result_fixed <= fixed;
        result_broken <= broken;
        result_data <= decoded[15:0];
    end

    // SCRUBBER
    // ISSUE reads the word when the MAC leaves the port free, READ waits for
    // the two stages, CHECK looks at the result and WRITE writes back a
    // corrected word. A column write to the word from the read on cancels
    // the scrub, also one in the cycle of the read itself, whose data is
    // then undefined.
    reg [15:0] kept = 16'd0;

    always @(posedge clk)
        if (scrub_phase == CHECK)
            kept <= result_data;

    assign corrected_kept = {13'd0, kept};

    always @* begin
        scrub_phase_next = scrub_phase;
        scrub_step = 1'b0;
        case (scrub_phase)
            ISSUE:
                if (scrub_issue)
                    scrub_phase_next = READ;
            READ:
                if (scrub_stage)
                    scrub_phase_next = CHECK;
            CHECK:
                if (!scrub_cancel && !column_hit && result_fixed && !result_broken)
                    scrub_phase_next = WRITE;
                else begin
                    scrub_phase_next = ISSUE;
                    scrub_step = 1'b1;
                end
            WRITE:
                if (scrub_cancel || column_hit || write_back) begin
                    scrub_phase_next = ISSUE;
                    scrub_step = 1'b1;
                end
        endcase
    end

    wire        last_word = scrub_address == LAST_WORD;
    wire [2:0]  column_next = last_word ? scrub_column + 3'd1 : scrub_column;
    wire [11:0] address_next = last_word ? 12'd0 : scrub_address + 12'd1;

    tmr_reg #(.WIDTH(19)) scrub_register (
        .clk(clk),
        .reset(reset),
        .load(1'b1),
        .next({scrub_phase_next,
               scrub_phase == READ && !scrub_stage,
               scrub_step ? column_next : scrub_column,
               scrub_step ? address_next : scrub_address,
               !scrub_step && (scrub_phase == ISSUE ? scrub_issue && column_hit : scrub_cancel || column_hit)}),
        .value({scrub_phase, scrub_stage, scrub_column, scrub_address, scrub_cancel})
    );

    always @(posedge clk) begin
        count_scrub_fixed <= !reset && write_back;
        count_scrub_error <= !reset && scrub_phase == CHECK && !scrub_cancel && !column_hit && result_broken;
        count_scrub_pass <= !reset && scrub_step && last_word && scrub_column == COLUMNS[2:0] - 3'd1;
    end
endmodule
