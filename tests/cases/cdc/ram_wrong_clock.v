// The block RAM FIFO with its read word taken on the write clock, which only the port map can see.
module ram_wrong_clock (
    input  wire clk_a,
    input  wire clk_b,
    input  wire request,                // asynchronous pin
    output reg  result = 1'b0
);

    // REQUEST PIN
    wire request_a;

    sync_bits #(.WIDTH(1)) request_sync (.clk(clk_a), .in(request), .out(request_a));

    // STORAGE
    reg  [35:0] memory [0:511];
    reg  [35:0] read_data = 36'd0;

    // WRITE SIDE
    reg  [35:0] write_value = 36'd1;
    reg  [9:0]  write_binary = 10'd0;
    reg  [9:0]  write_gray = 10'd0;
    wire [9:0]  read_gray_seen;
    wire [9:0]  write_next = write_binary + 10'd1;
    wire        full = (write_gray == {~read_gray_seen[9:8], read_gray_seen[7:0]});

    always @(posedge clk_a)
        if (!full && request_a) begin
            memory[write_binary[8:0]] <= write_value;
            write_value <= {write_value[34:0], write_value[35] ^ write_value[22]};
            write_binary <= write_next;
            write_gray <= write_next ^ (write_next >> 1);
        end

    sync_bits #(.WIDTH(10)) read_gray_sync (.clk(clk_a), .in(read_gray), .out(read_gray_seen));

    // READ SIDE
    reg  [9:0]  read_binary = 10'd0;
    reg  [9:0]  read_gray = 10'd0;
    wire [9:0]  write_gray_seen;
    wire [9:0]  read_next = read_binary + 10'd1;
    wire        empty = (read_gray == write_gray_seen);

    always @(posedge clk_b) begin
        read_data <= memory[read_binary[8:0]];
        if (!empty) begin
            read_binary <= read_next;
            read_gray <= read_next ^ (read_next >> 1);
        end
    end

    sync_bits #(.WIDTH(10)) write_gray_sync (.clk(clk_b), .in(write_gray), .out(write_gray_seen));

    // The read port is on clk_b, so this register samples another domain
    always @(posedge clk_a)
        result <= ^read_data;

endmodule
