// Coefficient host port shared by the calibration units of both sides.
module coeff_port #(
    parameter UNITS = 32,
    parameter SIDES = 2
) (
    input  wire                 clk_hk,
    input  wire                 reset_hk,

    // REGISTER FILE
    input  wire                 coeff_request,
    input  wire                 coeff_write,
    input  wire [4:0]           coeff_unit,
    input  wire                 coeff_bank,
    input  wire [6:0]           coeff_tower,
    input  wire [28:0]          coeff_write_data,
    output reg  [28:0]          coeff_read_data = 29'd0,
    output reg                  coeff_corrected = 1'b0,
    output reg                  coeff_uncorrectable = 1'b0,
    output wire                 coeff_done,

    // UNITS
    output wire [UNITS-1:0]     unit_request,
    output wire                 unit_write,
    output reg                  unit_bank = 1'b0,
    output reg  [6:0]           unit_tower = 7'd0,
    output reg  [35:0]          unit_write_code = 36'd0,
    input  wire [SIDES-1:0]     side_done,
    input  wire [36*SIDES-1:0]  side_read_code
);

    localparam [1:0] IDLE = 2'd0, BUSY = 2'd1, REPLY = 2'd2, DONE = 2'd3;
    localparam [5:0] UNIT_COUNT = UNITS;

    // CONTROL STATE
    wire [UNITS+2:0] control;
    reg  [UNITS+2:0] control_next;
    wire [1:0] state = control[UNITS+2:UNITS+1];
    wire [SIDES-1:0] side_answered;                 // done of the side that holds the request
    assign unit_write = control[UNITS];
    assign unit_request = control[UNITS-1:0];
    assign coeff_done = (state == DONE);

    always @* begin
        control_next = control;
        case (state)
            IDLE:
                if (coeff_request) begin
                    control_next[UNITS] = coeff_write;
                    if ({1'b0, coeff_unit} < UNIT_COUNT) begin
                        control_next[UNITS+2:UNITS+1] = BUSY;
                        control_next[UNITS-1:0] = {{(UNITS-1){1'b0}}, 1'b1} << coeff_unit;
                    end else begin
                        control_next[UNITS+2:UNITS+1] = REPLY;
                    end
                end
            BUSY:
                if (|side_answered) begin
                    control_next[UNITS+2:UNITS+1] = REPLY;
                    control_next[UNITS:0] = {(UNITS+1){1'b0}};
                end
            REPLY:
                control_next[UNITS+2:UNITS+1] = DONE;
            default:
                control_next = {(UNITS+3){1'b0}};
        endcase
    end

    tmr_reg #(
        .WIDTH(UNITS + 3)
    ) control_reg (
        .clk(clk_hk),
        .reset(reset_hk),
        .load(1'b1),
        .next(control_next),
        .value(control)
    );

    // ANSWERING SIDE
    // The other side's sequencer can be answering the scrubber in the same
    // cycle, so only the done and the codeword of the side that holds the
    // requested unit count.
    localparam SIDE_UNITS = UNITS / SIDES;

    genvar side_index;

    generate
        for (side_index = 0; side_index < SIDES; side_index = side_index + 1) begin : asked
            assign side_answered[side_index] = side_done[side_index]
                                               && |control[SIDE_UNITS*side_index +: SIDE_UNITS];
        end
    endgenerate

    // REQUEST
    wire [35:0] write_code;

    secded_encode encoder (
        .data(coeff_write_data),
        .code(write_code)
    );

    always @(posedge clk_hk)
        if (state == IDLE) begin
            unit_bank <= coeff_bank;
            unit_tower <= coeff_tower;
            unit_write_code <= write_code;
        end

    // REPLY
    integer side;
    reg [35:0] collected;
    reg [35:0] reply_code = 36'd0;

    always @* begin
        collected = 36'd0;
        for (side = 0; side < SIDES; side = side + 1)
            collected = collected | (side_read_code[36*side +: 36] & {36{side_answered[side]}});
    end

    wire [28:0] reply_data;
    wire        reply_corrected, reply_uncorrectable;

    secded_decode decoder (
        .code(reply_code),
        .data(reply_data),
        .corrected(reply_corrected),
        .uncorrectable(reply_uncorrectable)
    );

    // A write, or a unit number without a unit, replies with zero and no flags
    always @(posedge clk_hk) begin
        if (state == IDLE)
            reply_code <= 36'd0;
        else if (state == BUSY && |side_answered)
            reply_code <= collected;

        if (state == REPLY) begin
            coeff_read_data <= reply_data;
            coeff_corrected <= reply_corrected;
            coeff_uncorrectable <= reply_uncorrectable;
        end else if (state == IDLE) begin
            coeff_read_data <= 29'd0;
            coeff_corrected <= 1'b0;
            coeff_uncorrectable <= 1'b0;
        end
    end

endmodule
