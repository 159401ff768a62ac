// Column reads of the scan slot for the eight candidate lanes, with SECDED correction.
module scan_reader (
    input  wire           clk,
    input  wire           reset,
    input  wire           scan_issue,
    input  wire [1:0]     issue_slot,
    output wire           busy,

    // map banks, copy c and bank b at 16c + b
    output reg  [63:0]    read_enable = 64'd0,
    output reg  [575:0]   read_address,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [2303:0]  read_data,        // one bank per copy is never read
    /* verilator lint_on UNUSEDSIGNAL */

    // column stream, lane k at bits 189k +: 189
    output reg            column_valid,
    output reg  [5:0]     column_eta,
    output reg  [1511:0]  column_towers,

    output reg            map_corrected,
    output reg            map_uncorrectable
);

    // SEQUENCE
    // Count 0 to 11 reads columns 2 to 7, one lane of each pair per cycle.
    // From count 12 each column takes four counts, two reads and two idle.
    wire [7:0] count;
    wire       active;
    wire [1:0] slot;

    wire last_count = (count == 8'd129);

    tmr_reg #(.WIDTH(11)) sequence_register (
        .clk(clk), .reset(reset), .load(1'b1),
        .next(scan_issue ? {1'b1, 8'd0, issue_slot}
                         : {active && !last_count, active ? count + 8'd1 : 8'd0, slot}),
        .value({active, count, slot})
    );

    wire [7:0] late = count - 8'd12;
    wire       early = (count < 8'd12);
    wire [5:0] next_column = early ? 6'd2 + {3'd0, count[3:1]} : 6'd8 + late[7:2];

    reg        issue, odd, side;
    reg [5:0]  column;
    reg [4:0]  row;
    reg [1:0]  address_slot;

    always @(posedge clk) begin
        issue <= !reset && active && (early || !late[1]);
        odd <= early ? count[0] : late[0];
        side <= (next_column >= 6'd20);
        column <= next_column;
        row <= (next_column >= 6'd20) ? next_column[4:0] - 5'd20 : next_column[4:0];
        address_slot <= slot;
    end

    wire [8:0] low_address = {address_slot, 7'd0} + (side ? 9'd40 : 9'd0) + {4'd0, row};
    wire [8:0] high_address = low_address + 9'd20;

    // ADDRESSES
    // Lane 2c+p reads tower i = (b - 2s - 4(2c+p) + 2) mod 16 from bank b,
    // which is used when i is at most 8. Its phi decides the half of the side.
    reg        issued [0:3];
    reg        issued_odd [0:3];
    reg        issued_side [0:2];
    reg [5:0]  issued_column [0:3];

    genvar c, b, i;
    generate
        for (c = 0; c < 4; c = c + 1) begin : copy
            for (b = 0; b < 16; b = b + 1) begin : bank
                localparam TOWER_0 = (b - 8*c + 2 + 64) % 16;
                localparam TOWER_1 = (b - 8*c - 4 + 2 + 64) % 16;
                localparam TOWER_2 = (b - 2 - 8*c + 2 + 64) % 16;
                localparam TOWER_3 = (b - 2 - 8*c - 4 + 2 + 64) % 16;
                localparam HIGH_0 = (8*c - 2 + TOWER_0 + 32) % 32 >= 16;
                localparam HIGH_1 = (8*c + 4 - 2 + TOWER_1 + 32) % 32 >= 16;
                localparam HIGH_2 = (8*c - 2 + TOWER_2 + 32) % 32 >= 16;
                localparam HIGH_3 = (8*c + 4 - 2 + TOWER_3 + 32) % 32 >= 16;

                reg used, high;

                always @* begin
                    case ({side, odd})
                        2'b00:   begin used = TOWER_0 <= 8; high = HIGH_0; end
                        2'b01:   begin used = TOWER_1 <= 8; high = HIGH_1; end
                        2'b10:   begin used = TOWER_2 <= 8; high = HIGH_2; end
                        default: begin used = TOWER_3 <= 8; high = HIGH_3; end
                    endcase
                end

                always @(posedge clk) begin
                    read_enable[16*c + b] <= !reset && issue && used;
                    read_address[9*(16*c + b) +: 9] <= high ? high_address : low_address;
                end
            end
        end
    endgenerate

    always @(posedge clk) begin : issue_pipeline
        integer stage;
        if (reset) begin
            for (stage = 0; stage < 4; stage = stage + 1)
                issued[stage] <= 1'b0;
        end else begin
            issued[0] <= issue;
            for (stage = 1; stage < 4; stage = stage + 1)
                issued[stage] <= issued[stage-1];
        end
        issued_odd[0] <= odd;
        issued_side[0] <= side;
        issued_column[0] <= column;
        issued_side[1] <= issued_side[0];
        issued_side[2] <= issued_side[1];
        for (stage = 1; stage < 4; stage = stage + 1) begin
            issued_odd[stage] <= issued_odd[stage-1];
            issued_column[stage] <= issued_column[stage-1];
        end
    end

    assign busy = active || issued[0] || issued[1] || issued[2] || issued[3];

    // TOWER SELECT AND DECODE
    // Relative to bank 8c - 2, lane 2c+p with side s reads banks o to o+8,
    // o = 4p + 2s. Decoder d takes relative bank d, or d+9 when d < o, so
    // nine consecutive banks always meet nine different decoders. Tower i of
    // the lane is then decoder (i + o) mod 9.
    wire [35:0] corrected_flags;
    wire [35:0] uncorrectable_flags;
    reg  [3:0]  corrected_copy, uncorrectable_copy;

    // The selects and loads below are copied per copy and per group of three
    // decoders or towers, to hold each to about 64 loads. Their processes
    // carry keep, because Yosys merges equal flops otherwise.
    generate
        for (c = 0; c < 4; c = c + 1) begin : select
            wire [188:0] decoded;
            wire [188:0] choice;

            for (i = 0; i < 9; i = i + 1) begin : decoder
                localparam LOW_BANK = (8*c - 2 + i + 16) % 16;
                localparam HIGH_BANK = (8*c - 2 + i + 9 + 16) % 16;

                reg  [35:0] code;
                /* verilator lint_off UNUSEDSIGNAL */
                wire [28:0] data;               // bits 28:21 are zero in a map word
                /* verilator lint_on UNUSEDSIGNAL */

                if (i < 6) begin : shared
                    reg high_bank;               // i < o for the read in flight

                    (* keep *) always @(posedge clk)
                        high_bank <= i < 2 ? issued_odd[0] || issued_side[0]
                                   : i < 4 ? issued_odd[0]
                                   : issued_odd[0] && issued_side[0];

                    always @(posedge clk)
                        code <= high_bank ? read_data[36*(16*c + HIGH_BANK) +: 36]
                                          : read_data[36*(16*c + LOW_BANK) +: 36];
                end else begin : single
                    always @(posedge clk)
                        code <= read_data[36*(16*c + LOW_BANK) +: 36];
                end

                wire        corrected, uncorrectable;
                reg  [20:0] tower_data;
                reg         tower_corrected, tower_uncorrectable;

                secded_decode decode (
                    .code(code),
                    .data(data),
                    .corrected(corrected),
                    .uncorrectable(uncorrectable)
                );

                // Registered at the decoder, so the lane select starts from a flop.
                always @(posedge clk) begin
                    tower_data <= data[20:0];
                    tower_corrected <= corrected;
                    tower_uncorrectable <= uncorrectable;
                end

                assign decoded[21*i +: 21] = tower_data;
                assign corrected_flags[9*c + i] = tower_corrected;
                assign uncorrectable_flags[9*c + i] = tower_uncorrectable;
            end

            // Choice k is decoder k, or k + 2 for side 1. It is tower k of the
            // even lane and tower k - 4 of the odd lane.
            for (i = 0; i < 3; i = i + 1) begin : group
                reg side_copy, load_even, load_odd;

                (* keep *) always @(posedge clk) begin
                    side_copy <= issued_side[2];
                    load_even <= !reset && issued[2] && !issued_odd[2];
                    load_odd <= !reset && issued[2] && issued_odd[2];
                end

                genvar k;
                for (k = 3*i; k < 3*i + 3; k = k + 1) begin : tower
                    assign choice[21*k +: 21] = side_copy ? decoded[21*((k + 2) % 9) +: 21] : decoded[21*k +: 21];

                    always @(posedge clk) begin
                        if (reset)
                            column_towers[189*(2*c) + 21*k +: 21] <= 21'd0;
                        else if (load_even)
                            column_towers[189*(2*c) + 21*k +: 21] <= choice[21*k +: 21];
                        if (reset)
                            column_towers[189*(2*c+1) + 21*k +: 21] <= 21'd0;
                        else if (load_odd)
                            column_towers[189*(2*c+1) + 21*k +: 21] <= choice[21*((k + 4) % 9) +: 21];
                    end
                end
            end
        end
    endgenerate

    // COLUMN AND COUNTER PULSES
    always @(posedge clk) begin : column_pulses
        integer copy_index;
        if (reset) begin
            column_valid <= 1'b0;
            column_eta <= 6'd0;
            map_corrected <= 1'b0;
            map_uncorrectable <= 1'b0;
            corrected_copy <= 4'd0;
            uncorrectable_copy <= 4'd0;
        end else begin
            for (copy_index = 0; copy_index < 4; copy_index = copy_index + 1) begin
                corrected_copy[copy_index] <= issued[3] && |corrected_flags[9*copy_index +: 9];
                uncorrectable_copy[copy_index] <= issued[3] && |uncorrectable_flags[9*copy_index +: 9];
            end
            column_valid <= issued[3] && issued_odd[3];
            column_eta <= issued_column[3];
            map_corrected <= |corrected_copy;
            map_uncorrectable <= |uncorrectable_copy;
        end
    end

endmodule
