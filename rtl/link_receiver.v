// Word alignment and frame parsing for one link pair, with its share of the side's eye scan.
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
    output reg  [6:0]  tap = 7'd0,
    output reg  [6:0]  eye_width = 7'd0,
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
    output reg         frame_quiet = 1'b0,    // no port A read due, see calibration

    // SCAN ENGINE
    input  wire        scan_begin,
    input  wire        scan_idle,
    input  wire        scan_load,          // LOADN phase of the links in the scan
    input  wire        scan_looking,
    input  wire        scan_shift,
    input  wire        scan_select,        // the engine's result is for this link
    input  wire        scan_accept,
    input  wire        scan_reject,
    input  wire        scan_move,
    input  wire [6:0]  scan_centre,
    input  wire [6:0]  scan_width,
    input  wire [3:0]  seen_in,            // offsets seen by the next link
    output wire [3:0]  seen_out,
    output wire        waiting,
    output wire        scanning,
    output wire        cflag_now
);

    // BIT HISTORY
    // The newest bit sits in bit 0. A sync word at offset o ends at bit o.
    // The match is taken on the incoming history and registered with it.
    reg [34:0] history = 35'd0;
    reg [3:0]  sync_look = 4'd0;         // the word at each offset while the engine looks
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
        sync_look <= match & {4{scan_looking}};
        sync_any <= |match;
        sync_offset <= match[0] ? 2'd0 : match[1] ? 2'd1 : match[2] ? 2'd2 : 2'd3;
    end

    reg [1:0] cflag_sync = 2'b00;

    always @(posedge clk)
        cflag_sync <= {cflag_sync[0], delay_cflag};

    assign cflag_now = cflag_sync[1];

    // CONTROL STATE
    localparam TALLY_WIDTH = $clog2(CONFIRM_FRAMES > MISS_LIMIT ? CONFIRM_FRAMES : MISS_LIMIT);
    localparam [31:0] CONFIRM_END = CONFIRM_FRAMES - 1;
    localparam [31:0] MISS_END = MISS_LIMIT - 1;
    localparam [TALLY_WIDTH-1:0] LAST_CONFIRM = CONFIRM_END[TALLY_WIDTH-1:0];
    localparam [TALLY_WIDTH-1:0] LAST_MISS = MISS_END[TALLY_WIDTH-1:0];

    wire [4:0] state;
    wire [7:0] count;
    wire [1:0] offset;
    wire [TALLY_WIDTH-1:0] tally;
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
        .sync_look(sync_look),
        .sync_any(sync_any),
        .sync_offset(sync_offset),
        .sync_held(sync_held),
        .scan_begin(scan_begin),
        .scan_idle(scan_idle),
        .scan_shift(scan_shift),
        .scan_select(scan_select),
        .scan_accept(scan_accept),
        .scan_reject(scan_reject),
        .seen_in(seen_in),
        .seen(seen_out),
        .state(state),
        .count(count),
        .offset(offset),
        .tally(tally)
    );

    wire in_scan    = state[1];
    wire in_confirm = state[3];
    wire in_aligned = state[4];
    wire in_frame   = in_confirm || in_aligned;

    assign waiting = state[0];
    assign scanning = in_scan;

    // The word at the offset in use is registered from that offset, which
    // holds from the end of the word search to the next restart, so the
    // frame checks need no offset multiplexer in the control cone.
    always @(posedge clk)
        sync_held <= match[offset];

`ifndef SYNTHESIS
    // RANGE CHECK
    // The short count decodes are exact only inside these ranges
    always @(posedge clk)
        if (!reset && ((in_frame && count > 8'd199) || (in_scan && count != 8'd0)))
            $display("ERROR link_receiver: count %0d out of range in state %b at %0t", count, state, $time);
`endif

    // PAD CONTROL
    // Links join and leave a scan only while the engine's load flag is low,
    // so the gate below cannot glitch. A realign can end LOADN early, which
    // only shortens it. MOVE comes from the engine's own voter.
    assign delay_load_n = !(scan_load && in_scan);
    assign delay_move = scan_move;
    assign delay_direction = 1'b0;
    assign aligned = in_aligned;

    // EYE STATUS
    // Plain registers, read only by the status path, so an upset shows a
    // wrong figure until the next scan and moves no tap.
    always @(posedge clk)
        if (reset || !delay_load_n) begin
            tap <= 7'd0;
            eye_width <= 7'd0;
        end else if (scan_select && scan_accept && in_scan) begin
            tap <= scan_centre;
            eye_width <= scan_width;
        end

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

    // FRAME WINDOWS
    // Each holds from the position after its opening decode to its closing
    // one, and none survives the loss of the frame grid. The tower and scrub
    // windows also close at the frame's last position, so that an upset in
    // either cannot reach into the next frame.
    reg in_body = 1'b0;             // position 8 to 174
    reg in_towers = 1'b0;           // position 13 to 171
    reg in_quiet = 1'b0;            // position 174 to 195
    reg crc_start = 1'b0;           // position 8

    always @(posedge clk) begin
        crc_start <= position == 8'd7;
        in_body <= framing_late && (position == 8'd7 || (in_body && position != 8'd174));
        in_towers <= framing_late && (position == 8'd12 || (in_towers && position != 8'd171 && position != 8'd199));
        in_quiet <= framing_late && (position == 8'd173 || (in_quiet && position != 8'd195 && position != 8'd199));
    end

    // SCRUB WINDOW
    // Position 174 to 195 puts the calibration unit's quiet flag on frame
    // cycles 178 to 199. Without a frame grid no head can come for at least
    // three frames, so the window stays open.
    always @(posedge clk)
        frame_quiet <= !framing_late || in_quiet;

    // ALIGNED WORD
    // The newest nibble at the offset in use is taken once into a shift
    // register beside the history. The nibble at the current position then
    // sits 4 bits behind its newest bit, and the event number and a tower
    // byte end 8 bits behind it in the cycle of their strobe. The offset
    // holds for at least 199 cycles before any field is read.
    reg [23:0] word = 24'd0;
    reg [3:0]  word_newest;

    always @* begin
        case (offset_late)
            2'd0: word_newest = history_next[3:0];
            2'd1: word_newest = history_next[4:1];
            2'd2: word_newest = history_next[5:2];
            default: word_newest = history_next[6:3];
        endcase
    end

    always @(posedge clk)
        word <= {word[19:0], word_newest};

    wire [3:0]  word_nibble = word[7:4];
    wire [15:0] field_word = word[23:8];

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
        .crc(crc_start ? 16'hFFFF : crc_value),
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
        end else if (in_body && any_late) begin
            spoiled <= 1'b1;
        end

        if (position == 8'd11)
            frame_start <= head_next;
        if (in_towers && position[0])
            tower_valid <= open;

        // The CRC runs on over its own field, which leaves zero in a good frame
        crc_value <= crc_next;
        if (position == 8'd175) begin
            frame_end <= open;
            crc_good <= crc_next == 16'd0;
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

// Triplicated lock control of one link receiver. It is kept as its own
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
    input  wire [3:0]  sync_look,        // the word at each offset while the engine looks
    input  wire        sync_any,
    input  wire [1:0]  sync_offset,      // lowest offset that shows the word
    input  wire        sync_held,        // the word at the offset in use
    input  wire        scan_begin,
    input  wire        scan_idle,
    input  wire        scan_shift,
    input  wire        scan_select,
    input  wire        scan_accept,
    input  wire        scan_reject,
    input  wire [3:0]  seen_in,
    output wire [3:0]  seen,             // offsets that showed the word on this tap
    output wire [4:0]  state,            // one-hot: wait, scan, search, confirm, aligned
    output wire [7:0]  count,            // frame position once a word is found
    output wire [1:0]  offset,
    output wire [TALLY_WIDTH-1:0] tally  // confirmed frames, or missed frames once locked
);

    localparam [31:0] CONFIRM_END = CONFIRM_FRAMES - 1;
    localparam [31:0] MISS_END = MISS_LIMIT - 1;
    localparam [TALLY_WIDTH-1:0] LAST_CONFIRM = CONFIRM_END[TALLY_WIDTH-1:0];
    localparam [TALLY_WIDTH-1:0] LAST_MISS = MISS_END[TALLY_WIDTH-1:0];
    localparam [1:0] LAST_RETRY = RETRY_LIMIT;

    // WAIT and SCAN hold the frame fields clear through the copies'
    // synchronous reset, which keeps that term out of the next-state logic.
    wire in_wait    = state[0];
    wire in_scan    = state[1];
    wire in_search  = state[2];
    wire in_confirm = state[3];
    wire in_aligned = state[4];
    wire in_frame   = in_confirm || in_aligned;
    wire clear      = reset || in_wait || in_scan;

    wire [1:0] retries;             // word searches since the last lock

    // Decisions
    // Each is taken from the voted state into a triplicated flag and acted
    // on in the next cycle, so that no path from a copy through its vote
    // back to a copy is longer than four LUTs. Where the frame grid must not
    // move, the flag is set a cycle ahead instead.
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

    // STATE
    // A state with no bit set, which no single upset can make, restarts. A
    // link in SCAN while the engine is idle has lost its scan and waits again.
    wire scan_lost = in_scan && (scan_idle || (scan_select && scan_reject));
    wire scan_done = in_scan && scan_select && scan_accept;
    wire restart_now = realign || restart_retry || scan_lost;
    wire [4:0] state_next;

    assign state_next[0] = restart_now || !(|state) || (in_wait && !scan_begin);
    assign state_next[1] = !restart_now && ((in_wait && scan_begin) || (in_scan && !scan_done));
    assign state_next[2] = !restart_now && (scan_done || (in_search && !found) || retry);
    assign state_next[3] = !restart_now && ((in_search && found) || (in_confirm && !confirmed && !retry));
    assign state_next[4] = !restart_now && ((in_confirm && confirmed) || (in_aligned && !retry));

    tmr_reg #(
        .WIDTH(5),
        .RESET_VALUE(5'b00001)
    ) state_reg (
        .clk(clk),
        .reset(reset),
        .load(1'b1),
        .next(state_next),
        .value(state)
    );

    // TIMER
    // The decodes below test only the bits that are set in the value sought,
    // which is exact inside the range that the count keeps in each state.
    wire [7:0] count_up = count + 8'd1;
    wire [7:0] count_next = frame_wrap ? 8'd0 : found ? 8'd9 : count_up;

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
    wire before_wrap = count[7] && count[6] && count[2] && count[1] && !count[0]; // 198
    wire before_check = count[7:4] == 4'd0 && count[3:0] == 4'd6;
    wire before_search_end = &count[7:1] && !count[0];               // 254

    // OFFSETS SEEN
    // The masks of a side form a chain that the engine shifts out through
    // link 0 after each look, one link per cycle. Zeros follow from the end
    // of the chain, so a full sweep also clears every mask, and the sweep
    // of every load phase does so before the first look. The masks need no
    // reset for that reason.
    wire [3:0] seen_next = scan_shift ? seen_in : seen | sync_look;

    tmr_reg #(
        .WIDTH(4)
    ) seen_reg (
        .clk(clk),
        .reset(1'b0),
        .load(1'b1),
        .next(seen_next),
        .value(seen)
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
    wire search_missed = search_last && !sync_any && !found;
    wire check_missed = check_due && !sync_held && may_drop;
    wire retry_due = search_missed || check_missed;

    tmr_reg #(
        .WIDTH(12)
    ) decision_reg (
        .clk(clk),
        .reset(clear),
        .load(1'b1),
        .next({in_frame && before_wrap,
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
               retry_due && retry_ready}),
        .value({frame_wrap, search_last, may_drop, retry_ready, found,
                check_due, confirm_step, confirmed,
                check_good, miss_step, retry, restart_retry})
    );

endmodule

// Eye scan shared by the links of one side. Every link that waits when a
// scan begins is moved through the 128 taps in lockstep with the others,
// and the engine scores each link's taps in turn from a record in
// distributed RAM, then centres each link's delay and hands it over.
(* keep_hierarchy *)
module link_scan #(
    parameter LINKS = 16
) (
    input  wire             clk,
    input  wire             reset,
    input  wire [LINKS-1:0] waiting,
    input  wire [LINKS-1:0] scanning,
    input  wire [3:0]       seen_head,      // offsets seen by the link at the head of the chain
    input  wire [LINKS-1:0] cflag,
    output wire             begin_scan,     // waiting links join in this cycle
    output wire             idle,
    output wire             load,           // LOADN low for the links in the scan
    output wire             looking,        // gather the offsets seen
    output wire             shift,          // move the chain on by one link
    output wire [LINKS-1:0] select,
    output wire             accept,         // the selected link is centred, with its eye below
    output wire             reject,         // the selected link found no eye or lost a tap step
    output wire [LINKS-1:0] move,
    output wire [6:0]       centre,
    output wire [6:0]       width
);

    localparam [31:0] LINKS_END = LINKS - 1;
    localparam [3:0] LAST_LINK = LINKS_END[3:0];

    // PHASE
    // One-hot: idle, load (LOADN and a sweep), scan, centre
    wire [3:0] phase;
    wire in_idle   = phase[0];
    wire in_load   = phase[1];
    wire in_scan   = phase[2];
    wire in_centre = phase[3];

    wire [7:0] count;
    wire [6:0] tap;                 // scanned tap, or the moves left in a centring round
    wire [6:0] size;                // moves of this centring round, 0 for the hand-over
    wire       scanned;             // the load phase follows a full scan
    wire [3:0] index;               // link read in this cycle
    wire       reading;

    // Decisions, each a triplicated flag set a cycle before it acts
    wire any_waiting, any_scanning;
    wire starting;                  // begin in this cycle
    wire load_end;                  // last cycle of the load phase
    wire look_end;                  // last cycle of a look
    wire dwell_end;                 // last cycle of a dwell
    wire round_end;                 // last cycle of a centring round
    wire part_end;                  // last cycle of a load phase, dwell or round
    wire round_start;
    wire pulse;                     // centring move, every fourth cycle of a round's burst
    wire advance;                   // the tap counts on, or a centring move is done
    wire sweep_go;                  // the sweep starts in the next cycle
    wire last_tap;
    wire first_tap;
    wire last_round;
    wire moves_left;
    wire abort;                     // no link left in the scan

    assign begin_scan = starting;
    assign idle = in_idle;
    assign shift = reading;

    // TIMER
    // A dwell is 218 cycles: 200 to look, then a move and the sweep that
    // scores the tap while the delay settles. Centring runs in binary
    // rounds, 64 moves down to 1, each after a sweep that picks the links
    // whose centre holds that bit, and a last round hands the links over.
    wire scan_over = dwell_end && last_tap;
    wire centre_over = round_end && last_round;

    (* keep *) wire count_clear = starting || abort || part_end;
    wire [7:0] count_next = count_clear ? 8'd0 : pulse ? 8'd20 : count + 8'd1;

    // The load phase sets the tap to 0 for a scan and to the 64 moves of
    // the first round for centring.
    wire [6:0] tap_step = tap + (in_centre ? 7'h7F : 7'h01);
    wire [6:0] tap_next = in_load ? {scanned, 6'd0} : advance ? tap_step : round_start ? size : tap;
    wire [6:0] size_next = in_load ? 7'd64 : round_end ? {1'b0, size[6:1]} : size;

    wire [3:0] phase_next;
    assign phase_next[0] = abort || (in_idle && !starting) || centre_over || !(|phase);
    assign phase_next[1] = !abort && ((in_idle && starting) || (in_load && !load_end) || scan_over);
    assign phase_next[2] = !abort && ((in_load && load_end && !scanned) || (in_scan && !scan_over));
    assign phase_next[3] = !abort && ((in_load && load_end && scanned) || (in_centre && !centre_over));

    wire scanned_next = in_scan ? 1'b1 : in_load ? scanned : 1'b0;
    wire [3:0] index_next = sweep_go ? 4'd0 : reading ? index + 4'd1 : index;
    wire reading_next = sweep_go || (reading && index != LAST_LINK);

    tmr_reg #(
        .WIDTH(4 + 8 + 7 + 7 + 1 + 1),
        .RESET_VALUE({4'b0001, 8'd0, 7'd0, 7'd0, 1'b0, 1'b0})
    ) phase_reg (
        .clk(clk),
        .reset(reset),
        .load(1'b1),
        .next({phase_next, count_next, tap_next, size_next, scanned_next, reading_next}),
        .value({phase, count, tap, size, scanned, reading})
    );

    // Each copy of the index addresses its own copy of the records, which
    // keeps the voter out of the read path.
    wire [11:0] index_copies;

    tmr_reg_copies #(
        .WIDTH(4)
    ) index_reg (
        .clk(clk),
        .reset(reset),
        .load(1'b1),
        .next(index_next),
        .value(index),
        .copies(index_copies)
    );

    // A dwell looks in cycles 0 to 199, moves in 200 and reads the links
    // from 201. A load phase drives LOADN in cycles 1 and 2 and reads the
    // links from 1, which also clears the chain before the first look. A
    // round reads the links from cycle 1 and moves in cycle 20 and every
    // fourth cycle after it. The decodes are taken from the count one below
    // the cycle they mark and test only the bits that are set in the value
    // sought, which is exact inside the range of the phase (0 to 217 in a
    // scan, 0 to 23 otherwise).
    (* keep *) wire at_198 = count[7] && count[6] && !count[4] && !count[3] && count[2] && count[1] && !count[0];
    (* keep *) wire at_216 = count[7] && count[6] && count[4] && count[3] && !count[0];
    (* keep *) wire at_22  = count[4] && count[2] && count[1] && !count[0];
    (* keep *) wire at_0_1 = count[4:1] == 4'd0;

    tmr_reg #(
        .WIDTH(19)
    ) decision_reg (
        .clk(clk),
        .reset(reset),
        .load(1'b1),
        .next({|waiting,
               |scanning,
               in_idle && any_waiting && !starting,
               in_load && at_22,
               in_scan && at_198,
               in_scan && at_216,
               in_centre && at_22 && !moves_left,
               (in_load && at_22) || (in_scan && at_216) || (in_centre && at_22 && !moves_left),
               round_end && !last_round,
               in_centre && at_22 && moves_left,
               (dwell_end && !last_tap) || pulse,
               look_end || starting || scan_over || (load_end && scanned) || (round_end && !last_round),
               &tap,
               tap == 7'd0,
               size == 7'd0,
               tap != 7'd0,
               (in_scan || in_centre) && !any_scanning && !abort,
               in_load && at_0_1,
               !abort && ((looking && !look_end) || (dwell_end && !last_tap) || (load_end && !scanned))}),
        .value({any_waiting, any_scanning, starting, load_end, look_end, dwell_end, round_end, part_end, round_start,
                pulse, advance, sweep_go, last_tap, first_tap, last_round, moves_left, abort, load, looking})
    );

    // SWEEP
    // The records sit in their own module, so that the LUT mapper does not
    // deepen the control here to the depth of the scoring logic. The first
    // stage registers the voted record, the tap's score and the tests of
    // the record for the link read in this cycle.
    localparam RECORD = 24;

    wire [RECORD-1:0] stored;
    wire [5:0]        tests;
    wire [RECORD-1:0] held;
    wire [5:0]  held_tests;
    wire [3:0]  held_link;
    wire        held_score, held_fresh, held_convert, held_write, held_enable, held_accept, held_reject;
    wire        fresh = in_scan && first_tap;

    link_scan_records #(
        .LINKS(LINKS)
    ) records (
        .clk(clk),
        .index(index),
        .index_copies(index_copies),
        .cflag(cflag),
        .seen(seen_head),
        .fresh(fresh),
        .tap(tap),
        .stored(stored),
        .tests(tests),
        .held(held),
        .held_tests(held_tests),
        .held_link(held_link),
        .held_score(held_score),
        .held_fresh(held_fresh),
        .held_convert(held_convert),
        .held_write(held_write),
        .held_enable(held_enable)
    );

    // The hand-over decision waits only on the record's last bit
    (* keep *) wire handing = reading && in_centre && last_round;

    // The stage has no reset. After a reset every link waits, and the
    // stale flags of its first cycle can only write back one record.
    tmr_reg #(
        .WIDTH(RECORD + 6 + 4 + 7)
    ) sweep_reg (
        .clk(clk),
        .reset(1'b0),
        .load(1'b1),
        .next({stored,
               tests,
               index,
               reading && in_scan,
               reading && fresh,
               reading && in_load && scanned,
               reading,
               reading && in_centre && !last_round,
               handing && stored[0],
               handing && !stored[0]}),
        .value({held, held_tests, held_link,
                held_score, held_fresh, held_convert, held_write, held_enable, held_accept, held_reject})
    );

    wire [6:0] held_best  = held[14:8];
    wire [6:0] held_start = held[7:1];

    // HAND-OVER
    // A one-hot token runs beside the sweep's second stage and marks the
    // link whose record is held.
    wire [LINKS-1:0] token;
    wire [LINKS:0]   token_chain = {token, reading && index == 4'd0};
    wire [LINKS-1:0] token_next = token_chain[LINKS-1:0];

    assign select = token;

    assign accept = held_accept;
    assign reject = held_reject;
    assign centre = held_start;
    assign width = held_best;

    // MOVE
    // Every link in the scan moves at the end of a look. In each centring
    // round the links picked by the sweep move together.
    wire [LINKS-1:0] enable;
    wire [LINKS-1:0] enable_next;
    wire [LINKS-1:0] move_next;

    genvar lane;
    generate
        for (lane = 0; lane < LINKS; lane = lane + 1) begin : moves
            assign enable_next[lane] = (held_enable && token[lane]) ? held_start[6] : enable[lane];
            assign move_next[lane] = scanning[lane] && ((look_end && !last_tap) || (pulse && enable[lane]));
        end
    endgenerate

    // The token and the picks are set before they are read, so only the
    // moves need the reset.
    tmr_reg #(
        .WIDTH(2 * LINKS)
    ) pick_reg (
        .clk(clk),
        .reset(1'b0),
        .load(1'b1),
        .next({token_next, enable_next}),
        .value({token, enable})
    );

    tmr_reg #(
        .WIDTH(LINKS)
    ) move_reg (
        .clk(clk),
        .reset(reset),
        .load(1'b1),
        .next(move_next),
        .value(move)
    );

endmodule

// Scan records of one side's links in distributed RAM, one word per link:
// current run, widest run, its start (its centre after the scan) and
// whether the link has an eye with CFLAG high at the last tap. Three copies,
// each read at its own copy of the index and written from its own copy of
// the write stage, are voted on every read, and every live word is
// rewritten on every sweep.
(* keep_hierarchy *)
module link_scan_records #(
    parameter LINKS = 16
) (
    input  wire        clk,
    input  wire [3:0]  index,
    input  wire [11:0] index_copies,    // {c, b, a}
    input  wire [LINKS-1:0] cflag,
    input  wire [3:0]  seen,            // offsets seen by the link read now
    input  wire        fresh,           // first tap, the old record is ignored
    input  wire [6:0]  tap,
    output wire [23:0] stored,
    output wire [5:0]  tests,
    input  wire [23:0] held,
    input  wire [5:0]  held_tests,
    input  wire [3:0]  held_link,
    input  wire        held_score,
    input  wire        held_fresh,
    input  wire        held_convert,
    input  wire        held_write,
    input  wire        held_enable
);

    reg [23:0] record_a [0:15];
    reg [23:0] record_b [0:15];
    reg [23:0] record_c [0:15];

    integer word;
    initial
        for (word = 0; word < 16; word = word + 1) begin
            record_a[word] = 24'd0;
            record_b[word] = 24'd0;
            record_c[word] = 24'd0;
        end

    // READ
    wire [23:0] read_a = record_a[index_copies[3:0]];
    wire [23:0] read_b = record_b[index_copies[7:4]];
    wire [23:0] read_c = record_c[index_copies[11:8]];
    assign stored = (read_a & read_b) | (read_b & read_c) | (read_a & read_c);

    // SCORE
    // A tap is good when the word showed at one offset only. Crossing a bit
    // edge moves the word by one offset, so a run also ends where the offset
    // changes. A run never exceeds the widest one, which holds it, so one
    // more tap makes it the widest only when the two are equal. These tests
    // are taken on the read side, which leaves the write side only the
    // sums and the choice of fields.
    wire [6:0] stored_run   = stored[23:17];
    wire [1:0] stored_shift = stored[16:15];
    wire [6:0] stored_best  = stored[14:8];

    wire       good = seen == 4'b0001 || seen == 4'b0010 || seen == 4'b0100 || seen == 4'b1000;
    wire [1:0] seen_offset = {seen[3] || seen[2], seen[3] || seen[1]};

    assign tests = {good,
                    seen_offset,
                    good && !fresh && stored_run != 7'd0 && seen_offset == stored_shift,
                    stored_run == stored_best && stored_run != 7'd127,
                    fresh || stored_best == 7'd0};

    // CFLAG is picked into a plain register beside the first stage, so that
    // the 16-way multiplexer stays out of the copies. It holds for the
    // whole sweep of the last tap.
    wire [15:0] cflag_all = cflag;
    reg         cflag_held = 1'b0;

    always @(posedge clk)
        cflag_held <= cflag_all[index];

    wire [6:0] held_run   = held[23:17];
    wire [1:0] held_shift = held[16:15];
    wire [6:0] held_best  = held[14:8];
    wire [6:0] held_start = held[7:1];
    wire       held_good, held_extend, held_widest, held_no_eye;
    wire [1:0] held_offset;

    assign {held_good, held_offset, held_extend, held_widest, held_no_eye} = held_tests;

    wire [6:0] run_more = held_run == 7'd127 ? 7'd127 : held_run + 7'd1;
    wire [6:0] run_new = !held_good ? 7'd0 : held_extend ? run_more : 7'd1;
    wire       longer = held_good && (held_extend ? held_widest : held_no_eye);
    wire [6:0] run_start = tap - held_run;

    wire [23:0] scored = {run_new,
                          held_good ? held_offset : held_shift,
                          longer ? run_new : held_fresh ? 7'd0 : held_best,
                          longer ? (held_extend ? run_start : tap) : held_start,
                          (held_good || !held_no_eye) && cflag_held};

    // The load sweep puts the centre in place of the start. Each centring
    // round rotates it by one bit, so that its top bit picks the links of
    // the round and the seven rounds leave it as it was for the hand-over.
    wire [6:0]  held_centre = held_start + {1'b0, held_best[6:1]};
    wire [23:0] converted = {held[23:8], held_centre, held[0]};
    wire [23:0] rotated = {held[23:8], held_start[5:0], held_start[6], held[0]};
    wire [23:0] write_data = held_score ? scored : held_convert ? converted :
                             held_enable ? rotated : held;

    // WRITE
    // The write stage has one copy per record copy, so that the scoring
    // logic ends in a register and each copy is written from its own.
    reg [28:0] write_a = 29'd0, write_b = 29'd0, write_c = 29'd0;   // enable, link, word

    (* keep, tmr_copy = "a" *) always @(posedge clk) write_a <= {held_write, held_link, write_data};
    (* keep, tmr_copy = "b" *) always @(posedge clk) write_b <= {held_write, held_link, write_data};
    (* keep, tmr_copy = "c" *) always @(posedge clk) write_c <= {held_write, held_link, write_data};

    always @(posedge clk) begin
        if (write_a[28])
            record_a[write_a[27:24]] <= write_a[23:0];
        if (write_b[28])
            record_b[write_b[27:24]] <= write_b[23:0];
        if (write_c[28])
            record_c[write_c[27:24]] <= write_c[23:0];
    end

endmodule
