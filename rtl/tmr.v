// Triplicated register with voted repair of every copy.

// Each copy reloads from the vote every cycle, so an upset copy is repaired
// at the next edge and cannot combine with a later upset in another copy.
// The keep attribute on each process stops Yosys from merging the copies,
// and tmr_copy lets the placement script put each copy in its own region.
module tmr_reg #(
    parameter WIDTH = 1,
    parameter [WIDTH-1:0] RESET_VALUE = {WIDTH{1'b0}}
) (
    input  wire             clk,
    input  wire             reset,
    input  wire             load,
    input  wire [WIDTH-1:0] next,
    output wire [WIDTH-1:0] value
);
    reg [WIDTH-1:0] copy_a = RESET_VALUE;
    reg [WIDTH-1:0] copy_b = RESET_VALUE;
    reg [WIDTH-1:0] copy_c = RESET_VALUE;

    wire [WIDTH-1:0] vote = (copy_a & copy_b) | (copy_b & copy_c) | (copy_a & copy_c);

    assign value = vote;

    (* keep, tmr_copy = "a" *) always @(posedge clk)
        copy_a <= reset ? RESET_VALUE : load ? next : vote;
    (* keep, tmr_copy = "b" *) always @(posedge clk)
        copy_b <= reset ? RESET_VALUE : load ? next : vote;
    (* keep, tmr_copy = "c" *) always @(posedge clk)
        copy_c <= reset ? RESET_VALUE : load ? next : vote;
endmodule

// The same register with its three copies brought out, for state that
// another domain takes copy by copy.
module tmr_reg_copies #(
    parameter WIDTH = 1,
    parameter [WIDTH-1:0] RESET_VALUE = {WIDTH{1'b0}}
) (
    input  wire               clk,
    input  wire               reset,
    input  wire               load,
    input  wire [WIDTH-1:0]   next,
    output wire [WIDTH-1:0]   value,
    output wire [3*WIDTH-1:0] copies            // {c, b, a}
);
    reg [WIDTH-1:0] copy_a = RESET_VALUE;
    reg [WIDTH-1:0] copy_b = RESET_VALUE;
    reg [WIDTH-1:0] copy_c = RESET_VALUE;

    wire [WIDTH-1:0] vote = (copy_a & copy_b) | (copy_b & copy_c) | (copy_a & copy_c);

    assign value = vote;
    assign copies = {copy_c, copy_b, copy_a};

    (* keep, tmr_copy = "a" *) always @(posedge clk)
        copy_a <= reset ? RESET_VALUE : load ? next : vote;
    (* keep, tmr_copy = "b" *) always @(posedge clk)
        copy_b <= reset ? RESET_VALUE : load ? next : vote;
    (* keep, tmr_copy = "c" *) always @(posedge clk)
        copy_c <= reset ? RESET_VALUE : load ? next : vote;
endmodule
