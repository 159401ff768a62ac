// Lane configuration, chosen per scan from the committed set of the register file.
module alg_config (
    input  wire          clk,                   // clk_alg
    input  wire          reset,

    // From clk_hk, three copies each as {c, b, a}
    input  wire [431:0]  staged_set_copies,
    input  wire [47:0]   target_event_copies,
    input  wire [2:0]    config_pending_copies,

    input  wire          scan_start,
    input  wire [15:0]   scan_event,

    output wire [83:0]   threshold,             // T_i in [12i-1:12i-12]
    output wire [29:0]   ring_fraction,         // f_ring[w] in [10w+9:10w]
    output wire [29:0]   had_fraction,
    output wire [143:0]  lane_set
);

    // SET CROSSING
    // Every copy of every bit crosses through its own two flops and the
    // copies are voted here, so an upset in one copy or one synchronizer is
    // outvoted. The register file raises
    // pending and sets the target four clk_hk cycles before it changes the
    // staged set, so a scan that could catch the staged set changing already
    // sees pending and keeps its set. A register file reset changes all of
    // them at once, and a scan at that moment can take a mixed set, which
    // the next scan replaces.
    wire [143:0] staged;
    wire [15:0]  target;
    wire         pending;

    sync_copies #(.WIDTH(144)) staged_crossing (.clk(clk), .copies(staged_set_copies), .out(staged));
    sync_copies #(.WIDTH(16))  target_crossing (.clk(clk), .copies(target_event_copies), .out(target));
    sync_copies #(.WIDTH(1))   pending_crossing (.clk(clk), .copies(config_pending_copies), .out(pending));

    // SET IN USE
    // The staged set is taken at every scan_start once no commit is pending
    // or its target is reached. The first scan after a reset takes it in any
    // case, because the register file ends a pending commit when the
    // algorithm domain is reset.
    wire [15:0] past_target = scan_event - target;   // reached when below 2^15
    wire        reached = !pending || !past_target[15];
    wire        first;

    tmr_reg #(.WIDTH(1), .RESET_VALUE(1'b1)) first_register (
        .clk(clk),
        .reset(reset),
        .load(scan_start),
        .next(1'b0),
        .value(first)
    );

    tmr_reg #(.WIDTH(144), .RESET_VALUE({{60{1'b1}}, 84'd0})) set_register (
        .clk(clk),
        .reset(reset),
        .load(scan_start && (reached || first)),
        .next(staged),
        .value(lane_set)
    );

    assign threshold = lane_set[83:0];
    assign ring_fraction = lane_set[113:84];
    assign had_fraction = lane_set[143:114];

endmodule
