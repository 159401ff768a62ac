// Two related clocks, one delayed through a LUT chain, for the hold check.
module hold_probe #(
    parameter PATH = 1                  // 0 none, 1 late clock to pad clock, 2 pad clock to late clock
) (
    input  wire clk,
    input  wire in,
    output wire out
);

    // DELAYED CLOCK
    // The chain is built from LUT4 cells with keep, so that synthesis cannot
    // fold it away and nextpnr sees pad clock and delayed clock as related.
    wire [7:0] chain;
    wire       late_clk;

    (* keep *) LUT4 #(.INIT(16'hAAAA)) stage_first (.A(clk), .B(1'b0), .C(1'b0), .D(1'b0), .Z(chain[0]));

    genvar index;
    generate
        for (index = 1; index < 8; index = index + 1) begin : stage
            (* keep *) LUT4 #(.INIT(16'hAAAA)) buffer (
                .A(chain[index-1]), .B(1'b0), .C(1'b0), .D(1'b0), .Z(chain[index]));
        end
    endgenerate

    (* keep *) LUT4 #(.INIT(16'hAAAA)) stage_last (.A(chain[7]), .B(1'b0), .C(1'b0), .D(1'b0), .Z(late_clk));

    // SAME-CLOCK PATHS
    reg [2:0] early_shift = 3'd0;
    reg [2:0] late_shift = 3'd0;

    always @(posedge clk)
        early_shift <= {early_shift[1:0], in};

    always @(posedge late_clk)
        late_shift <= {late_shift[1:0], in};

    // ONE PATH BETWEEN THE CLOCKS
    reg early_capture = 1'b0;
    reg late_capture = 1'b0;

    always @(posedge clk)
        early_capture <= PATH == 1 ? late_shift[2] : early_shift[2];

    always @(posedge late_clk)
        late_capture <= PATH == 2 ? early_shift[2] : late_shift[2];

    assign out = early_capture ^ late_capture ^ early_shift[2] ^ late_shift[2];

endmodule
