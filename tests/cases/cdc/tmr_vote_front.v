// A triplicated register voted in its own domain and then synchronized once.
module tmr_vote_front (
    input  wire clk_a,
    input  wire clk_b,
    input  wire request,                // asynchronous pin
    output reg  result = 1'b0
);

    wire [5:0] copies;
    wire [1:0] crossed;

    wire       request_a;

    sync_bits #(.WIDTH(1)) request_sync (.clk(clk_a), .in(request), .out(request_a));

    tmr_state state (.clk(clk_a), .request(request_a), .copies(copies));

    // VOTE, THEN ONE SYNCHRONIZER
    wire [1:0] voted = (copies[1:0] & copies[3:2]) | (copies[3:2] & copies[5:4]) | (copies[1:0] & copies[5:4]);

    sync_bits #(.WIDTH(2)) crossing (.clk(clk_b), .in(voted), .out(crossed));

    always @(posedge clk_b)
        result <= crossed[0] ^ crossed[1];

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
