// A distributed RAM written on one clock and read straight into a register on another.
module lutram_crossing (
    input  wire clk_a,
    input  wire clk_b,
    input  wire request,
    output reg  result = 1'b0
);

    reg [3:0] store [0:15];
    reg [3:0] write_address = 4'd0;
    reg [3:0] read_address = 4'd0;

    always @(posedge clk_a) begin
        store[write_address] <= {write_address[2:0], request};
        write_address <= write_address + 4'd1;
    end

    always @(posedge clk_b) begin
        read_address <= read_address + 4'd1;
        result <= ^store[read_address];
    end

endmodule
