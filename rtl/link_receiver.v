// Eye centring, word alignment and frame parsing for one link pair.
module link_receiver #(
    parameter [31:0] SYNC_WORD = 32'hF628_1D3B,
    parameter CONFIRM_FRAMES = 4,
    parameter MISS_LIMIT = 4,
    parameter RETRY_LIMIT = 3              // word searches at the same tap before a rescan
) (
    input  wire        clk,
    input  wire        reset,
    input  wire        realign,
    input  wire [3:0]  nibble,          // nibble[0] arrived first
    output wire        delay_load_n,
    output wire        delay_move,
    output wire        delay_direction,
    input  wire        delay_cflag,
    output wire        aligned,
    output wire [6:0]  tap,
    output wire [6:0]  eye_width,
    output wire        head_next,           // frame_start follows in the next cycle
    output wire [15:0] event_next,          // valid with head_next
    output reg         frame_start = 1'b0,
    output wire [15:0] event_number,        // valid in the frame_start cycle
    output reg         tower_valid = 1'b0,  // tower n comes 2 + 2n cycles after frame_start
    output wire [7:0]  tower_raw,           // valid in the tower_valid cycle
    output reg         frame_end = 1'b0,
    output reg         crc_good = 1'b0,        // held until the next frame_end
    output reg         frame_complete = 1'b0,
    output wire        crc_error,
    output reg         frame_quiet = 1'b0     // no port A read due, see calibration
);

    // BIT HISTORY
    // The newest bit sits in bit 0. A sync word at offset o ends at bit o.
    // The match is taken on the incoming history and registered with it.
    reg [34:0] history = 35'd0;
    reg [3:0]  sync_match = 4'd0;        // the word at each offset
    reg        sync_any = 1'b0;
    reg [1:0]  sync_offset = 2'd0;       // lowest offset that shows the word
    wire [34:0] history_next = {history[30:0], nibble[0], nibble[1], nibble[2], nibble[3]};

    reg [3:0] match;
    integer shift;
    always @(*)
        for (shift = 0; shift < 4; shift = shift + 1)
            match[shift] = (history_next[shift+31 -: 32] == SYNC_WORD);

    always @(posedge clk) begin
        history <= history_next;
        sync_match <= match;
        sync_any <= |match;
        sync_offset <= match[0] ? 2'd0 : match[1] ? 2'd1 : match[2] ? 2'd2 : 2'd3;
    end

    reg [1:0] cflag_sync = 2'b00;

    always @(posedge clk)
        cflag_sync <= {cflag_sync[0], delay_cflag};

    // CONTROL STATE
    localparam TALLY_WIDTH = $clog2(CONFIRM_FRAMES > MISS_LIMIT ? CONFIRM_FRAMES : MISS_LIMIT);
    localparam [31:0] CONFIRM_END = CONFIRM_FRAMES - 1;
    localparam [31:0] MISS_END = MISS_LIMIT - 1;
    localparam [TALLY_WIDTH-1:0] LAST_CONFIRM = CONFIRM_END[TALLY_WIDTH-1:0];
    localparam [TALLY_WIDTH-1:0] LAST_MISS = MISS_END[TALLY_WIDTH-1:0];

    wire [5:0] state;
    wire [7:0] count;
    wire [6:0] tap_value;
    wire [7:0] best_width;
    wire [1:0] offset;
    wire [TALLY_WIDTH-1:0] tally;
    wire       move, load_n;
    reg        sync_held = 1'b0;

    link_receiver_control #(
        .CONFIRM_FRAMES(CONFIRM_FRAMES),
        .MISS_LIMIT(MISS_LIMIT),
        .RETRY_LIMIT(RETRY_LIMIT),
        .TALLY_WIDTH(TALLY_WIDTH)
    ) control (
        .clk(clk),
        .reset(reset),
        .realign(realign),
        .sync_match(sync_match),
        .sync_any(sync_any),
        .sync_offset(sync_offset),
        .sync_held(sync_held),
        .cflag(cflag_sync[1]),
        .state(state),
        .count(count),
        .tap_value(tap_value),
        .best_width(best_width),
        .offset(offset),
        .tally(tally),
        .move(move),
        .load_n(load_n)
    );

    wire in_scan    = state[1];
    wire in_confirm = state[4];
    wire in_aligned = state[5];
    wire in_frame   = in_confirm || in_aligned;

    // The word at the offset in use is registered from that offset, which
    // holds from the end of the word search to the next restart, so the
    // frame checks need no offset multiplexer in the control cone.
    always @(posedge clk)
        sync_held <= match[offset];

`ifndef SYNTHESIS
    // RANGE CHECK
    // The short count decodes are exact only inside these ranges
    always @(posedge clk)
        if (!reset && ((in_scan && count > 8'd218) || (in_frame && count > 8'd199)))
            $display("ERROR link_receiver: count %0d out of range in state %b at %0t", count, state, $time);
`endif

    assign delay_move = move;
    assign delay_load_n = load_n;
    assign delay_direction = 1'b0;
    assign aligned = in_aligned;
    assign tap = tap_value;
    assign eye_width = best_width[7] ? 7'd127 : best_width[6:0];

    // FRAME FIELDS
    // The fields run one cycle behind the control, on plain registered
    // copies of the vote and of the sync flags. No field logic then shares
    // a LUT with the control cone, which stays compact for placement.
    reg [7:0] position = 8'd0;         // count one cycle late
    reg [1:0] offset_late = 2'd0;
    reg       due_late = 1'b0;         // the word at the offset in use
    reg       any_late = 1'b0;
    reg       aligned_late = 1'b0;
    reg       missing_late = 1'b0;     // fewer misses than the limit
    reg       confirmed_late = 1'b0;   // last confirmation frame
    reg       realign_late = 1'b0;
    reg       framing_late = 1'b0;     // frame grid held

    // The offset holds from the word search to the next restart, so the
    // held match is the match at the offset in use wherever a frame is kept.
    always @(posedge clk) begin
        position <= count;
        offset_late <= offset;
        due_late <= sync_held;
        any_late <= sync_any;
        aligned_late <= in_aligned;
        missing_late <= (tally != LAST_MISS);
        confirmed_late <= in_confirm && (tally == LAST_CONFIRM);
        realign_late <= realign;
        framing_late <= in_frame;
    end

    // SCRUB WINDOW
    // Position 174 to 195 puts the calibration unit's quiet flag on frame
    // cycles 178 to 199. Without a frame grid no head can come for at least
    // three frames, so the window stays open.
    always @(posedge clk)
        frame_quiet <= !framing_late || (position >= 8'd174 && position <= 8'd195);

    // The nibble at the current position sits 4 bits behind the newest one,
    // and the event number and a tower byte end 8 bits behind it in the
    // cycle of their strobe, so they are read straight from the history.
    reg [3:0]  word_nibble;
    reg [15:0] field_word;

    always @* begin
        case (offset_late)
            2'd0: begin word_nibble = history[7:4]; field_word = history[23:8]; end
            2'd1: begin word_nibble = history[8:5]; field_word = history[24:9]; end
            2'd2: begin word_nibble = history[9:6]; field_word = history[25:10]; end
            default: begin word_nibble = history[10:7]; field_word = history[26:11]; end
        endcase
    end

    assign event_number = field_word;
    assign tower_raw = field_word[7:0];

    // A cycle ahead of the head the event number ends 4 bits behind the
    // newest bit, which is where the CRC compare reads its field
    assign event_next = {field_word[11:0], word_nibble};

    reg        writing = 1'b0;
    reg        spoiled = 1'b0;      // sync word missing at its place or seen inside the body
    reg [15:0] crc_value = 16'hFFFF;
    wire [15:0] crc_next;

    // Whether the frame whose sync word is due now gets written
    wire keep_writing = aligned_late && (due_late || missing_late);
    wire start_writing = confirmed_late && due_late;
    wire open = writing && aligned_late && !realign_late;

    assign head_next = (position == 8'd11) && open && !reset;

    crc16 #(.WIDTH(4)) frame_crc (
        .crc(position == 8'd8 ? 16'hFFFF : crc_value),
        .data(word_nibble),
        .next(crc_next)
    );

    always @(posedge clk) begin
        frame_start <= 1'b0;
        tower_valid <= 1'b0;
        frame_end <= 1'b0;

        if (position == 8'd7) begin
            writing <= !realign_late && (keep_writing || start_writing);
            spoiled <= !due_late;
        end else if (position <= 8'd174 && any_late) begin
            spoiled <= 1'b1;
        end

        if (position == 8'd11)
            frame_start <= head_next;
        if (position >= 8'd13 && position <= 8'd171 && position[0])
            tower_valid <= open;

        // At the last CRC nibble the three before it are still in the history
        if (position >= 8'd8 && position <= 8'd171)
            crc_value <= crc_next;
        if (position == 8'd175) begin
            frame_end <= open;
            crc_good <= ({field_word[11:0], word_nibble} == crc_value);
            frame_complete <= !spoiled && !any_late;
        end

        if (reset) begin
            writing <= 1'b0;
            frame_start <= 1'b0;
            tower_valid <= 1'b0;
            frame_end <= 1'b0;
        end
    end

    assign crc_error = frame_end && !crc_good;

endmodule

// Triplicated alignment control of one link receiver. It is kept as its own
// module through synthesis so that the LUT mapper sets its depth target
// from this logic alone and does not deepen the loops through the voters
// to the depth of the frame logic beside it.
(* keep_hierarchy *)
module link_receiver_control #(
    parameter CONFIRM_FRAMES = 4,
    parameter MISS_LIMIT = 4,
    parameter RETRY_LIMIT = 3,
    parameter TALLY_WIDTH = 2
) (
    input  wire        clk,
    input  wire        reset,
    input  wire        realign,
    input  wire [3:0]  sync_match,       // the word at each offset
    input  wire        sync_any,
    input  wire [1:0]  sync_offset,      // lowest offset that shows the word
    input  wire        sync_held,        // the word at the offset in use
    input  wire        cflag,
    output wire [5:0]  state,            // one-hot: restart, scan, centre, search, confirm, aligned
    output wire [7:0]  count,            // dwell cycle while scanning, frame position once a word is found
    output wire [6:0]  tap_value,
    output wire [7:0]  best_width,
    output wire [1:0]  offset,
    output wire [TALLY_WIDTH-1:0] tally, // confirmed frames, or missed frames once locked
    output wire        move,             // the tap counts on at the end of its MOVE pulse
    output wire        load_n
);

    localparam [31:0] CONFIRM_END = CONFIRM_FRAMES - 1;
    localparam [31:0] MISS_END = MISS_LIMIT - 1;
    localparam [TALLY_WIDTH-1:0] LAST_CONFIRM = CONFIRM_END[TALLY_WIDTH-1:0];
    localparam [TALLY_WIDTH-1:0] LAST_MISS = MISS_END[TALLY_WIDTH-1:0];
    localparam [1:0] LAST_RETRY = RETRY_LIMIT;

    // One bit per state. RESTART clears every other field through the
    // copies' synchronous reset, which keeps it out of the next-state logic.
    wire in_restart = state[0];
    wire in_scan    = state[1];
    wire in_centre  = state[2];
    wire in_search  = state[3];
    wire in_confirm = state[4];
    wire in_aligned = state[5];
    wire in_frame   = in_confirm || in_aligned;
    wire clear      = reset || in_restart;

    // Eye scan
    wire [3:0] seen_mask;        // offsets that showed the word on this tap
    wire       tap_good;         // the word at one offset only on the last tap
    wire [1:0] tap_offset;
    wire       in_run;           // the current run is not empty
    wire       extend;           // the last tap carries on the current run
    wire [7:0] run_width;
    wire [1:0] run_offset;
    wire [6:0] best_start;       // start of the widest run, then its centre
    wire       looking;          // dwell cycle 16 to 215
    wire       longer;           // the current run is wider than the widest so far
    wire [6:0] run_start;
    wire [6:0] centre;
    wire       last_tap;
    wire       at_centre;        // tap equals best_start
    wire       eye_empty;
    wire       centre_ready;     // centre loaded, tap steps may begin
    wire       cflag_seen;       // CFLAG high at the end of the last tap

    // Word and frame
    wire [1:0] retries;             // word searches since the last lock

    // Decisions
    // Each is taken from the voted state into a triplicated flag and acted
    // on in the next cycle, so that no path from a copy through its vote
    // back to a copy is longer than four LUTs. Where the frame grid must not
    // move, the flag is set a cycle ahead instead.
    wire step_tap;               // end of a dwell: score the tap, clear the count
    wire tap_wrap;               // the dwell that ends is on the last tap
    wire tap_advance;
    wire frame_wrap;             // frame position 199
    wire search_last;            // search count 255
    wire may_drop;               // a missed word ends this lock or confirmation
    wire retry_ready;            // no retries left
    wire found;                  // word found while searching
    wire check_due;              // frame position 7
    wire confirm_step;
    wire confirmed;
    wire check_good;
    wire miss_step;
    wire retry;
    wire restart_retry;          // retry with no retries left
    wire restart_centre;         // no eye or a lost tap step
    wire go_search;

    // PAD CONTROL
    // LOADN is held low for two cycles after a restart and after the last
    // tap. MOVE comes straight from the voter, which cannot glitch on a
    // single changing copy, and DELAYF acts on its edge.
    wire load_early;
    wire restart_now = realign || restart_retry || restart_centre;

    tmr_reg #(
        .WIDTH(2)
    ) pad_reg (
        .clk(clk),
        .reset(reset),
        .load(1'b1),
        .next({in_restart || tap_wrap,
               !(in_restart || tap_wrap || load_early)}),
        .value({load_early, load_n})
    );

    // STATE
    // A state with no bit set, which no single upset can make, restarts.
    wire [5:0] state_next;

    assign state_next[0] = restart_now || !(|state);
    assign state_next[1] = !restart_now && (in_restart || (in_scan && !tap_wrap));
    assign state_next[2] = !restart_now && ((in_scan && tap_wrap) || (in_centre && !go_search));
    assign state_next[3] = !restart_now && ((in_centre && go_search) || (in_search && !found) || retry);
    assign state_next[4] = !restart_now && ((in_search && found) || (in_confirm && !confirmed && !retry));
    assign state_next[5] = !restart_now && ((in_confirm && confirmed) || (in_aligned && !retry));

    tmr_reg #(
        .WIDTH(6),
        .RESET_VALUE(6'b000001)
    ) state_reg (
        .clk(clk),
        .reset(reset),
        .load(1'b1),
        .next(state_next),
        .value(state)
    );

    // TIMER
    // A dwell is 219 cycles: 16 to settle, 200 to look and 3 to score. The
    // decodes below test only the bits that are set in the value sought,
    // which is exact inside the range that the count keeps in each state.
    wire [7:0] count_up = count + 8'd1;
    wire [7:0] count_next = (step_tap || frame_wrap || go_search) ? 8'd0 : found ? 8'd9 : count_up;

    tmr_reg #(
        .WIDTH(8)
    ) count_reg (
        .clk(clk),
        .reset(clear),
        .load(1'b1),
        .next(count_next),
        .value(count)
    );

    wire settled = count[7:4] != 4'd0;                               // 16 or more
    wire low_full = &count[3:0];
    wire looking_next = in_scan && (settled || low_full) &&
                        !(count[7] && count[6] && count[4] && (count[3] || low_full));   // 15 to 214
    wire before_step = count[7] && count[6] && count[4] && count[3] && count[0];  // 217
    wire before_wrap = count[7] && count[6] && count[2] && count[1] && !count[0]; // 198
    wire before_check = count[7:4] == 4'd0 && count[3:0] == 4'd6;
    wire before_search_end = &count[7:1] && !count[0];               // 254
    wire centre_phase = count[1] && count[0];

    // EYE SCAN
    // A tap is good when the word showed at one offset only. Crossing a bit
    // edge moves the word by one offset, so a run also ends where the offset
    // changes. The run is scored over the three cycles after the look.
    wire [3:0] seen_next;
    genvar bit_offset;
    generate
        for (bit_offset = 0; bit_offset < 4; bit_offset = bit_offset + 1) begin : seen
            assign seen_next[bit_offset] = !step_tap &&
                (seen_mask[bit_offset] || (looking && sync_match[bit_offset]));
        end
    endgenerate

    wire       one_offset = seen_mask == 4'b0001 || seen_mask == 4'b0010 ||
                            seen_mask == 4'b0100 || seen_mask == 4'b1000;
    wire [1:0] mask_offset = {seen_mask[3] || seen_mask[2], seen_mask[3] || seen_mask[1]};
    wire [7:0] run_next = !step_tap ? run_width : !tap_good ? 8'd0 : extend ? run_width + 8'd1 : 8'd1;

    // The widest run so far follows the current run. A run always ends on
    // the tap before the current one, so its start is the current tap less
    // its width, taken modulo 128, which also covers the wrap to tap 0. The
    // compare and both sums are registered, and the run is taken again in
    // the cycle after, which changes nothing.
    wire take_best = (in_scan || (in_centre && !centre_ready && count[1:0] == 2'd1)) && longer;
    wire load_centre = in_centre && !centre_ready && count[1:0] == 2'd3;

    wire [6:0] tap_next = tap_wrap ? 7'd0 : tap_advance ? tap_value + 7'd1 : tap_value;

    tmr_reg #(
        .WIDTH(62)
    ) scan_reg (
        .clk(clk),
        .reset(clear),
        .load(1'b1),
        .next({tap_next,
               seen_next,
               one_offset,
               mask_offset,
               step_tap ? tap_good : in_run,
               in_run && tap_offset == run_offset,
               run_next,
               (step_tap && !extend) ? tap_offset : run_offset,
               take_best ? run_width : best_width,
               take_best ? run_start : load_centre ? centre : best_start,
               &tap_value,
               tap_value == best_start,
               best_width == 8'd0,
               centre_ready || (in_centre && centre_phase),
               tap_wrap ? cflag : cflag_seen,
               looking_next,
               run_width > best_width,
               tap_value - run_width[6:0],
               best_start + best_width[7:1]}),
        .value({tap_value, seen_mask, tap_good, tap_offset, in_run, extend, run_width, run_offset,
                best_width, best_start, last_tap, at_centre, eye_empty, centre_ready, cflag_seen,
                looking, longer, run_start, centre})
    );

    // WORD AND FRAME
    // The offset follows the lowest matching offset while the search runs
    // and holds from the cycle in which the word is found.
    wire [1:0] offset_next = (in_search && !found) ? sync_offset : offset;
    wire       tally_clear = confirmed || check_good || retry;
    wire [TALLY_WIDTH-1:0] tally_next =
        found ? {{(TALLY_WIDTH-1){1'b0}}, 1'b1} :
        tally_clear ? {TALLY_WIDTH{1'b0}} :
        (confirm_step || miss_step) ? tally + 1'b1 : tally;
    wire [1:0] retries_next = confirmed ? 2'd0 : retry ? retries + 2'd1 : retries;

    tmr_reg #(
        .WIDTH(TALLY_WIDTH + 4)
    ) frame_reg (
        .clk(clk),
        .reset(clear),
        .load(1'b1),
        .next({offset_next, tally_next, retries_next}),
        .value({offset, tally, retries})
    );

    // DECISIONS
    wire centre_step = in_centre && centre_ready && centre_phase;
    wire search_missed = search_last && !sync_any && !found;
    wire check_missed = check_due && !sync_held && may_drop;
    wire retry_due = search_missed || check_missed;

    tmr_reg #(
        .WIDTH(17)
    ) decision_reg (
        .clk(clk),
        .reset(clear),
        .load(1'b1),
        .next({in_scan && before_step,
               in_scan && before_step && last_tap,
               (in_scan && before_step && !last_tap) || (centre_step && !at_centre),
               in_frame && before_wrap,
               in_search && before_search_end,
               in_confirm || (in_aligned && tally == LAST_MISS),
               retries == LAST_RETRY,
               in_search && settled && sync_any && !found,
               in_frame && before_check,
               check_due && in_confirm && sync_held && tally != LAST_CONFIRM,
               check_due && in_confirm && sync_held && tally == LAST_CONFIRM,
               check_due && in_aligned && sync_held,
               check_due && in_aligned && !sync_held && tally != LAST_MISS,
               retry_due && !retry_ready,
               retry_due && retry_ready,
               (load_centre && (eye_empty || !cflag_seen)),
               centre_step && at_centre}),
        .value({step_tap, tap_wrap, tap_advance, frame_wrap, search_last, may_drop, retry_ready, found,
                check_due, confirm_step, confirmed,
                check_good, miss_step, retry, restart_retry, restart_centre, go_search})
    );

    assign move = tap_advance;

endmodule
