// Triplicated counter whose next state waits on a 16-bit compare of its own value.
module depth_probe (
    input  wire        clk,
    input  wire        reset,
    input  wire [15:0] limit,
    output wire [15:0] value
);

    wire [15:0] next = (value == limit) ? 16'd0 : (value > limit) ? value - 16'd3 : value + 16'd1;

    tmr_reg #(
        .WIDTH(16)
    ) counter (
        .clk(clk),
        .reset(reset),
        .load(1'b1),
        .next(next),
        .value(value)
    );

endmodule
