// Presence monitors for the reference and the forwarded link clocks, with the busy level and the link restarts.
module clock_monitor #(
    parameter WINDOW = 64,              // clk_hk cycles without a toggle before a clock is missing
    parameter QUALIFY = 500,            // clk_hk cycles of steady toggles before it is present again
    parameter REF_DIVIDE_BITS = 1,      // ref toggles every cycle, 100 ns per level
    parameter LINK_DIVIDE_BITS = 5      // forwarded clock toggles every 16 cycles, 80 ns per level
) (
    input  wire        clk_hk,
    input  wire        reset_hk,

    input  wire        ref_clk,         // 10 MHz timing reference pin
    input  wire        link_left_clk,   // 200 MHz forwarded clock pins, ahead of the dividers
    input  wire        link_right_clk,

    input  wire        ref_pll_locked,  // asynchronous
    input  wire        eth_pll_locked,  // asynchronous
    input  wire        phase_ok,        // clk_fast
    input  wire        read_point_valid, // clk_alg
    input  wire [31:0] link_aligned,    // clk_link_l for bits 15:0, clk_link_r for bits 31:16

    output wire        ref_present,     // STATUS bit 0
    output wire [2:0]  ref_present_copies,
    output wire        left_present,    // STATUS bit 1
    output wire        right_present,   // STATUS bit 2
    output wire        link_restart_l,
    output wire        link_restart_r,
    output wire [2:0]  link_restart_l_copies,  // {c, b, a}, for a copy-by-copy crossing
    output wire [2:0]  link_restart_r_copies,
    output wire        busy
);

    // TOGGLE DIVIDERS
    // The link dividers run on the forwarded clock pins rather than on
    // clk_link_l/r, because a restart holds the link dividers in reset and
    // would stop the very clock that has to be seen to end it.
    reg [REF_DIVIDE_BITS-1:0] ref_divider = {REF_DIVIDE_BITS{1'b0}};
    reg [LINK_DIVIDE_BITS-1:0] left_divider = {LINK_DIVIDE_BITS{1'b0}};
    reg [LINK_DIVIDE_BITS-1:0] right_divider = {LINK_DIVIDE_BITS{1'b0}};

    always @(posedge ref_clk)
        ref_divider <= ref_divider + 1'b1;

    always @(posedge link_left_clk)
        left_divider <= left_divider + 1'b1;

    always @(posedge link_right_clk)
        right_divider <= right_divider + 1'b1;

    // WATCHDOGS
    clock_watchdog #(.WINDOW(WINDOW), .QUALIFY(QUALIFY)) ref_watchdog (
        .clk(clk_hk),
        .reset(reset_hk),
        .toggle(ref_divider[REF_DIVIDE_BITS-1]),
        .present(ref_present),
        .present_copies(ref_present_copies)
    );

    wire [2:0] left_present_copies, right_present_copies;

    clock_watchdog #(.WINDOW(WINDOW), .QUALIFY(QUALIFY)) left_watchdog (
        .clk(clk_hk),
        .reset(reset_hk),
        .toggle(left_divider[LINK_DIVIDE_BITS-1]),
        .present(left_present),
        .present_copies(left_present_copies)
    );

    clock_watchdog #(.WINDOW(WINDOW), .QUALIFY(QUALIFY)) right_watchdog (
        .clk(clk_hk),
        .reset(reset_hk),
        .toggle(right_divider[LINK_DIVIDE_BITS-1]),
        .present(right_present),
        .present_copies(right_present_copies)
    );

    // The restarts drive the link domains' reset synchronizers, so they come
    // from the present flags' flip-flops with only an inverter or a vote in
    // front, never from the decode of the watchdog counters.
    assign link_restart_l = !left_present;
    assign link_restart_r = !right_present;
    assign link_restart_l_copies = ~left_present_copies;
    assign link_restart_r_copies = ~right_present_copies;

    // STATUS INPUTS
    wire [35:0] status_seen;

    sync_bits #(.WIDTH(36)) status_sync (
        .clk(clk_hk),
        .in({ref_pll_locked, eth_pll_locked, phase_ok, read_point_valid, link_aligned}),
        .out(status_seen)
    );

    // BUSY
    wire good = ref_present && left_present && right_present && (&status_seen);

    tmr_reg #(.WIDTH(1), .RESET_VALUE(1'b1)) busy_state (
        .clk(clk_hk),
        .reset(reset_hk),
        .load(1'b1),
        .next(!good),
        .value(busy)
    );

endmodule

// Toggle watchdog of one monitored clock in clk_hk.
module clock_watchdog #(
    parameter WINDOW = 64,
    parameter QUALIFY = 500
) (
    input  wire clk,
    input  wire reset,
    input  wire toggle,                 // divider bit from the monitored domain
    output wire present,
    output wire [2:0] present_copies
);

    localparam WATCH_BITS = $clog2(WINDOW + 1);
    localparam QUALIFY_BITS = $clog2(QUALIFY + 1);
    localparam [WATCH_BITS-1:0] QUIET_AT_RESET = WINDOW;

    wire toggle_seen;

    sync_bits #(.WIDTH(1)) toggle_sync (.clk(clk), .in(toggle), .out(toggle_seen));

    // STATE
    wire                    last;
    wire [WATCH_BITS-1:0]   quiet;      // cycles since the last toggle seen
    wire [QUALIFY_BITS-1:0] steady;     // cycles since the clock came back
    wire                    edge_seen = toggle_seen != last;
    wire                    expired = (quiet == WINDOW);
    wire                    qualified = (steady == QUALIFY);

    wire [WATCH_BITS-1:0]   quiet_next = edge_seen ? {WATCH_BITS{1'b0}}
                                       : expired ? quiet : quiet + 1'b1;
    wire [QUALIFY_BITS-1:0] steady_next = expired ? {QUALIFY_BITS{1'b0}}
                                        : qualified ? steady : steady + 1'b1;

    // After a reset the clock counts as missing, so that power-up and a
    // returning clock take the same qualification.
    tmr_reg #(
        .WIDTH(1 + WATCH_BITS + QUALIFY_BITS),
        .RESET_VALUE({1'b0, QUIET_AT_RESET, {QUALIFY_BITS{1'b0}}})
    ) state (
        .clk(clk),
        .reset(reset),
        .load(1'b1),
        .next({toggle_seen, quiet_next, steady_next}),
        .value({last, quiet, steady})
    );

    // The flag is registered, so that no decode glitch reaches a reset
    tmr_reg_copies #(.WIDTH(1)) present_register (
        .clk(clk),
        .reset(reset),
        .load(1'b1),
        .next(qualified && !expired),
        .value(present),
        .copies(present_copies)
    );

endmodule
