// Triplicated synchronizers, holds and eye-scan records of the link sides for the TMR placement check.
module link_probe (
    input  wire        clk_write,
    input  wire        clk_read,
    input  wire        set,
    input  wire        advance,
    input  wire        toggle,
    input  wire [31:0] stimulus,
    output wire [5:0]  seen,
    output wire        hold,
    output wire        pulse,
    output wire [29:0] records
);
    // POINTER CROSSING
    wire [5:0]  gray, ahead;
    wire [17:0] copies;
    wire [2:0]  release_copies;

    link_fifo_pointer pointer (
        .clk(clk_write), .reset(set), .advance(advance), .gray(gray), .ahead(ahead), .copies(copies)
    );

    link_fifo_sync crossing (.clk(clk_read), .copies(copies), .seen(seen));

    // RESET BRIDGE
    link_fifo_bridge bridge (.clk(clk_read), .set(set), .release_copies(release_copies));
    link_fifo_hold last (.clk(clk_read), .set(set), .release_copies(release_copies), .hold(hold));

    // TOGGLE
    link_side_sync toggle_sync (.clk(clk_read), .toggle(toggle), .pulse(pulse));

    // EYE-SCAN RECORDS
    // The stimulus is spread over the record inputs through a shift register,
    // to keep the probe within the pins.
    reg [127:0] spread = 128'd0;

    always @(posedge clk_read)
        spread <= {spread[95:0], stimulus};

    link_scan_records #(.LINKS(16)) scan (
        .clk(clk_read),
        .index(spread[3:0]),
        .index_copies({3{spread[7:4]}}),
        .cflag(spread[23:8]),
        .seen(spread[27:24]),
        .fresh(spread[28]),
        .tap(spread[35:29]),
        .stored(records[23:0]),
        .tests(records[29:24]),
        .held(spread[59:36]),
        .held_tests(spread[65:60]),
        .held_link(spread[69:66]),
        .held_score(spread[70]),
        .held_fresh(spread[71]),
        .held_convert(spread[72]),
        .held_write(spread[73]),
        .held_enable(spread[74])
    );
endmodule
