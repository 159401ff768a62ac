// A triplicated register that crosses copy by copy and is voted after the synchronizers.
module tmr_good (
    input  wire clk_a,
    input  wire clk_b,
    input  wire request,                // asynchronous pin
    output reg  result = 1'b0
);

    wire [5:0] copies;
    wire [1:0] crossed_a, crossed_b, crossed_c;

    wire       request_a;

    sync_bits #(.WIDTH(1)) request_sync (.clk(clk_a), .in(request), .out(request_a));

    tmr_state state (.clk(clk_a), .request(request_a), .copies(copies));

    // ONE SYNCHRONIZER PER COPY
    sync_bits #(.WIDTH(2)) crossing_a (.clk(clk_b), .in(copies[1:0]), .out(crossed_a));
    sync_bits #(.WIDTH(2)) crossing_b (.clk(clk_b), .in(copies[3:2]), .out(crossed_b));
    sync_bits #(.WIDTH(2)) crossing_c (.clk(clk_b), .in(copies[5:4]), .out(crossed_c));

    wire [1:0] voted = (crossed_a & crossed_b) | (crossed_b & crossed_c) | (crossed_a & crossed_c);

    always @(posedge clk_b)
        result <= voted[0] ^ voted[1];

endmodule

// Two-bit state in three copies, each reloaded from the vote.
module tmr_state (
    input  wire       clk,
    input  wire       request,
    output wire [5:0] copies            // {c, b, a}
);
    reg  [1:0] copy_a = 2'd0;
    reg  [1:0] copy_b = 2'd0;
    reg  [1:0] copy_c = 2'd0;
    wire [1:0] vote = (copy_a & copy_b) | (copy_b & copy_c) | (copy_a & copy_c);
    wire [1:0] next = request ? vote + 2'd1 : vote;

    assign copies = {copy_c, copy_b, copy_a};

    (* keep, tmr_copy = "a" *) always @(posedge clk)
        copy_a <= next;
    (* keep, tmr_copy = "b" *) always @(posedge clk)
        copy_b <= next;
    (* keep, tmr_copy = "c" *) always @(posedge clk)
        copy_c <= next;
endmodule
