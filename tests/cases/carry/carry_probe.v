// Counter whose last carry drives nothing, and a compare that reads it.
module carry_probe (
    input  wire       clk,
    input  wire       enable,
    output reg  [5:0] count = 6'd0,
    output reg        above = 1'b0
);
    always @(posedge clk) begin
        if (enable)
            count <= count + 6'd1;
        above <= count > 6'd37 + {5'd0, enable};
    end
endmodule
