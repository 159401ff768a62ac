// Pairs EM and hadronic towers into map words and queues them onto the 16 bank write ports.
module map_writer (
    input  wire          clk,
    input  wire          reset,
    input  wire          tower_step,
    input  wire [6:0]    tower_index,
    input  wire [351:0]  towers,        // link 16s + j at bits 11(16s+j) +: 11
    input  wire [1:0]    write_slot,

    output reg  [15:0]   write_enable = 16'd0,
    output reg  [143:0]  write_address,
    output wire [575:0]  write_data,
    output reg           write_overflow
);

    // WORDS
    // Group 4s + q holds the two towers of side s that share a bank at this
    // step: pairs q and q+8 (phi below 16) and pairs q+4 and q+12 (phi 16 up).
    // Words stay unencoded up to the write register, and each bank encodes its
    // own, because the queue then carries 21 bits a word instead of 28.
    reg [20:0] staged_low [0:7];
    reg [20:0] staged_high [0:7];
    reg [8:0]  staged_base [0:1];              // address of phi below 16, per side
    reg [8:0]  staged_hold_base [0:1];         // and of phi 16 up

    integer g;

    always @(posedge clk) begin
        for (g = 0; g < 8; g = g + 1) begin
            staged_low[g] <= map_word(towers[11*(16*(g/4) + g%4) +: 11], towers[11*(16*(g/4) + g%4 + 8) +: 11]);
            staged_high[g] <= map_word(towers[11*(16*(g/4) + g%4 + 4) +: 11], towers[11*(16*(g/4) + g%4 + 12) +: 11]);
        end
        staged_base[0] <= {write_slot, 7'd0} + {4'd0, tower_index[6:2]};
        staged_base[1] <= {write_slot, 7'd0} + 9'd40 + {4'd0, tower_index[6:2]};
        staged_hold_base[0] <= {write_slot, 7'd0} + 9'd20 + {4'd0, tower_index[6:2]};
        staged_hold_base[1] <= {write_slot, 7'd0} + 9'd60 + {4'd0, tower_index[6:2]};
    end

    function [20:0] map_word;
        input [10:0] em;
        input [10:0] had;
        map_word = {em[10] | had[10], had[9:0], em[9:0]};
    endfunction

    // BANK QUEUES
    // Bank b takes side 0 when the column is b mod 4 and side 1 when it is
    // (b + 2) mod 4. Two words arrive together, one is written at once and the
    // other waits one cycle in the hold register.
    reg [15:0]  hold_valid;
    wire [15:0] overflow;

    genvar b;
    generate
        for (b = 0; b < 16; b = b + 1) begin : bank
            localparam LEFT_GROUP = b / 4;
            localparam RIGHT_GROUP = 4 + ((b + 14) % 16) / 4;
            localparam [31:0] LEFT_COLUMN = b % 4;
            localparam [31:0] RIGHT_COLUMN = (b + 2) % 4;

            // Banks of one column class would share these flags and their
            // enables, so each bank keeps its own to bound the loads.
            wire [31:0] column = {30'd0, tower_index[1:0]};
            reg from_left, arrival;

            (* keep *) always @(posedge clk) begin
                from_left <= !reset && tower_step && column == LEFT_COLUMN;
                arrival <= !reset && tower_step && (column == LEFT_COLUMN || column == RIGHT_COLUMN);
            end

            reg [8:0]  hold_address;
            reg [20:0] hold_word;
            reg [20:0] write_word;

            assign overflow[b] = arrival && hold_valid[b];

            (* keep *) always @(posedge clk) begin
                if (reset) begin
                    write_enable[b] <= 1'b0;
                    hold_valid[b] <= 1'b0;
                end else begin
                    write_enable[b] <= arrival || hold_valid[b];
                    hold_valid[b] <= arrival;
                end
            end

            always @(posedge clk) begin
                if (arrival) begin
                    write_address[9*b +: 9] <= from_left ? staged_base[0] : staged_base[1];
                    write_word <= from_left ? staged_low[LEFT_GROUP] : staged_low[RIGHT_GROUP];
                    hold_address <= from_left ? staged_hold_base[0] : staged_hold_base[1];
                    hold_word <= from_left ? staged_high[LEFT_GROUP] : staged_high[RIGHT_GROUP];
                end else begin
                    write_address[9*b +: 9] <= hold_address;
                    write_word <= hold_word;
                end
            end

            secded_encode encoder (
                .data({8'd0, write_word}),
                .code(write_data[36*b +: 36])
            );
        end
    endgenerate

    always @(posedge clk)
        write_overflow <= reset ? 1'b0 : |overflow;

endmodule
