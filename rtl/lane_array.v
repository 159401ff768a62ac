// Eight candidate lanes in lockstep, the ring election across them and each lane's sorted list.
module lane_array (
    input  wire          clk,
    input  wire          reset,

    input  wire [7:0]    column_valid,
    input  wire [1511:0] column_towers,     // lane k at bits 189k+188 to 189k

    input  wire          scan_start,
    input  wire [15:0]   scan_event,
    input  wire [31:0]   scan_link_status,

    input  wire [83:0]   threshold,         // T_i at bits 12i-1 to 12i-12
    input  wire [29:0]   ring_fraction,
    input  wire [29:0]   had_fraction,

    output reg           lists_ready,
    output reg  [15:0]   lists_event,
    output wire [255:0]  list_head,         // lane k at bits 32k+31 to 32k
    input  wire [7:0]    list_pop,

    output reg  [3:0]    list_corrected_count,
    output reg  [3:0]    list_uncorrectable_count
);
    // SCAN SCHEDULE
    // Counted from the scan_start cycle as cycle 0. The window for eta e is
    // loaded in cycle 4e-2 and its objects leave the lane in cycles 4e+5 to
    // 4e+8. The last object of eta 34 is in its list by cycle 146, when the
    // lists swap, and the heads are valid from cycle 148.
    localparam [7:0] LAST_COUNT = 8'd145;

    wire [7:0] scan_count;
    wire [7:0] scan_count_next = scan_start ? 8'd1 :
                                 (scan_count != 8'd0 && scan_count != LAST_COUNT) ? scan_count + 8'd1 : 8'd0;

    tmr_reg #(.WIDTH(8)) scan_counter (
        .clk(clk), .reset(reset), .load(1'b1), .next(scan_count_next), .value(scan_count)
    );

    // The decoded controls are registered once here before the copies in
    // each lane, which keeps the counter logic compact around its voters.
    reg       group_due = 1'b0;
    reg [5:0] group_eta_next = 6'd0;
    reg       swap_due = 1'b0;

    always @(posedge clk) begin
        group_due <= !reset && scan_count >= 8'd12 && scan_count <= 8'd132 && scan_count[1:0] == 2'b00;
        group_eta_next <= scan_count[7:2] + 6'd1;
        swap_due <= !reset && scan_count == 8'd144;
    end

    // SCAN STATE
    reg [15:0] scan_event_q = 16'd0;
    reg [31:0] link_status_q = 32'd0;

    always @(posedge clk)
        if (scan_start) begin
            scan_event_q <= scan_event;
            link_status_q <= scan_link_status;
        end

    initial begin
        lists_ready = 1'b0;
        lists_event = 16'd0;
    end

    // The event number is taken at swap_due because the next scan_start
    // may replace scan_event_q in the following cycle.
    reg        swap_q = 1'b0;
    reg        loading = 1'b0;
    reg [15:0] finished_event = 16'd0;

    always @(posedge clk) begin
        swap_q <= !reset && swap_due;
        loading <= !reset && swap_q;
        lists_ready <= !reset && loading;
        if (swap_due)
            finished_event <= scan_event_q;
        if (loading)
            lists_event <= finished_event;
    end

    // LANES
    wire [1919:0] roi_history;              // lane k at bits 240k+239 to 240k
    reg           row_closed = 1'b0;
    wire [7:0]    list_corrected;
    wire [7:0]    list_uncorrectable;

    genvar k, i;
    generate
        for (k = 0; k < 8; k = k + 1) begin : lanes
            // One copy per lane of the high-fanout controls
            reg       group_start = 1'b0;
            reg [5:0] group_eta = 6'd0;
            reg       swap = 1'b0;
            wire        object_valid;
            wire [31:0] object_word;

            (* keep *) always @(posedge clk) begin
                group_start <= !reset && group_due;
                group_eta <= group_eta_next;
                swap <= !reset && swap_due;
            end

            candidate_lane #(.LANE(k)) lane (
                .clk(clk),
                .reset(reset),
                .column_valid(column_valid[k]),
                .column_towers(column_towers[189*k +: 189]),
                .group_start(group_start),
                .group_eta(group_eta),
                .link_status(link_status_q),
                .threshold(threshold),
                .ring_fraction(ring_fraction),
                .had_fraction(had_fraction),
                .roi_history(roi_history[240*k +: 240]),
                .neighbour_history(roi_history[240*((k+7)%8) +: 240]),
                .row_closed(k == 0 ? row_closed : 1'b0),
                .object_valid(object_valid),
                .object_word(object_word)
            );

            // The list drops phi[4:2], which is k for every object of the
            // lane, and the head gets it back whenever it holds an object.
            // A lane sends its objects in eta then phi order, which the list
            // relies on to keep only the high key field. A word that cannot
            // be corrected leaves with its link quality bit cleared.
            localparam [2:0] GROUP = k;
            wire [28:0] head;

            sorted_list #(.WIDTH(29), .HIGH_LSB(9), .ORDERED(1), .FAULT_MASK(29'd1 << 22)) list (
                .clk(clk),
                .reset(reset),
                .insert(object_valid),
                .insert_word({object_word[31:6], object_word[2:0]}),
                .swap(swap),
                .pop(list_pop[k]),
                .head(head),
                .corrected(list_corrected[k]),
                .uncorrectable(list_uncorrectable[k])
            );

            assign list_head[32*k +: 32] = {head[28:3], head[28:26] != 3'b000 ? GROUP : 3'b000, head[2:0]};
        end
    endgenerate

    // LIST WORD ERRORS
    // Every list can read a word in the same cycle, so the counts add all
    // eight flags rather than OR them.
    function [3:0] ones;
        input [7:0] flags;
        integer n;
        begin
            ones = 4'd0;
            for (n = 0; n < 8; n = n + 1)
                ones = ones + {3'd0, flags[n]};
        end
    endfunction

    initial begin
        list_corrected_count = 4'd0;
        list_uncorrectable_count = 4'd0;
    end

    always @(posedge clk) begin
        list_corrected_count <= ones(list_corrected);
        list_uncorrectable_count <= ones(list_uncorrectable);
    end

    // RING ELECTION
    // Lane 0's first candidate of an eta is phi 0. Its row closes when no two
    // neighbouring ROIs of that eta row both differ from its energy. The row
    // is column 1 of the ROI histories, which holds still from the cycle of
    // that candidate until three cycles later, so it is read from there.
    // Each lane checks the four ROIs it keeps, phi 4k+2 to 4k+5, with its
    // own copy of the phi 0 energy, and the result reaches lane 0 five
    // cycles after the candidate.
    reg [95:0] centre_q = 96'd0;
    reg [31:0] equal_q = 32'd0;             // phi 4k+2+i at bit 4k+i
    reg [7:0]  lane_closed = 8'd0;
    reg        any_open = 1'b0;

    always @(posedge clk) begin
        any_open <= !(&lane_closed);
        row_closed <= !any_open;
    end

    generate
        for (k = 0; k < 8; k = k + 1) begin : row_check
            // Phi 0 is kept by lane 7 at position 2
            (* keep *) always @(posedge clk)
                centre_q[12*k +: 12] <= roi_history[240*7 + 48 + 24 +: 12];

            for (i = 0; i < 4; i = i + 1) begin : phi_equal
                always @(posedge clk)
                    equal_q[4*k + i] <= roi_history[240*k + 48 + 12*i +: 12] == centre_q[12*k +: 12];
            end

            always @(posedge clk)
                lane_closed[k] <= &(equal_q[4*k +: 4] | {equal_q[(4*k + 4) % 32], equal_q[4*k + 1 +: 3]});
        end
    endgenerate
endmodule
