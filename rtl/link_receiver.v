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

    localparam [2:0] SCAN = 3'd0, CENTRE = 3'd1, SEARCH = 3'd2, CONFIRM = 3'd3, ALIGNED = 3'd4,
                     RESTART = 3'd5;
    localparam [6:0] LAST_TAP = 7'd127;

    // BIT HISTORY
    // The newest bit sits in bit 0. A sync word at offset o ends at bit o.
    // The match is taken on the incoming history and registered with it.
    reg [34:0] history = 35'd0;
    reg        sync_any = 1'b0;          // the word at any offset
    reg [1:0]  sync_offset = 2'd0;       // lowest offset that shows the word
    reg        sync_mixed = 1'b0;        // the word at two offsets at once
    wire [34:0] history_next = {history[30:0], nibble[0], nibble[1], nibble[2], nibble[3]};

    reg [3:0] match;
    integer shift;
    always @(*)
        for (shift = 0; shift < 4; shift = shift + 1)
            match[shift] = (history_next[shift+31 -: 32] == SYNC_WORD);

    always @(posedge clk) begin
        history <= history_next;
        sync_any <= |match;
        sync_offset <= match[0] ? 2'd0 : match[1] ? 2'd1 : match[2] ? 2'd2 : 2'd3;
        sync_mixed <= (match & (match - 4'd1)) != 4'd0;
    end

    reg [1:0] cflag_sync = 2'b00;

    always @(posedge clk)
        cflag_sync <= {cflag_sync[0], delay_cflag};

    // CONTROL STATE
    // The tally counts up to CONFIRM_FRAMES - 1 or MISS_LIMIT - 1 only
    localparam TALLY_WIDTH = $clog2(CONFIRM_FRAMES > MISS_LIMIT ? CONFIRM_FRAMES : MISS_LIMIT);
    localparam [31:0] CONFIRM_END = CONFIRM_FRAMES - 1;
    localparam [31:0] MISS_END = MISS_LIMIT - 1;
    localparam [TALLY_WIDTH-1:0] LAST_CONFIRM = CONFIRM_END[TALLY_WIDTH-1:0];
    localparam [TALLY_WIDTH-1:0] LAST_MISS = MISS_END[TALLY_WIDTH-1:0];
    localparam CONTROL_WIDTH = TALLY_WIDTH + 50;
    localparam [CONTROL_WIDTH-1:0] CONTROL_RESET = {CONTROL_WIDTH{1'b0}};

    wire [CONTROL_WIDTH-1:0] control;
    reg  [CONTROL_WIDTH-1:0] control_next;

    wire [TALLY_WIDTH-1:0] tally = control[CONTROL_WIDTH-1:50];   // confirmed frames, or missed frames once locked
    wire [2:0] state       = control[49:47];
    assign     tap         = control[46:40];
    wire [7:0] count       = control[39:32];   // dwell cycle while scanning, frame position once locked
    wire [1:0] offset      = control[31:30];   // offset of the word seen on this tap while scanning
    wire       seen        = control[29];      // sync seen at one offset on this tap, CFLAG after the last tap
    wire [7:0] run_width   = control[28:21];
    wire [1:0] run_offset  = control[20:19];
    wire [7:0] best_width  = control[18:11];
    wire [6:0] best_start  = control[10:4];    // start of the widest run, then its centre
    wire [1:0] retries     = control[3:2];     // word searches since the last lock
    wire       move        = control[1];
    wire       load_n      = control[0];

    // A tap that showed the word at two offsets is kept as not seen with a
    // nonzero offset, which a tap that showed nothing never has.
    wire       mixed       = !seen && offset != 2'd0;

    // The tally and the retry count live in the low bits of the run fields.
    // Only SCAN and CENTRE read the run, and only the later states the
    // tally and retries, which CENTRE clears on its way out.

    reg [2:0] state_next;
    reg [6:0] tap_next;
    reg [7:0] count_next;
    reg [1:0] offset_next;
    reg       seen_next;
    reg [7:0] run_next;
    reg [1:0] run_offset_next;
    reg [7:0] best_width_next;
    reg [6:0] best_start_next;
    reg [TALLY_WIDTH-1:0] tally_next;
    reg [1:0] retries_next;
    reg       move_next;
    reg       load_n_next;
    reg       restart;
    reg       retry;

    // The word at the offset in use is registered from that offset, which
    // holds from the word search to the next restart, so the frame checks
    // need no offset multiplexer in the control cone.
    reg sync_held = 1'b0;

    always @(posedge clk)
        sync_held <= match[offset];

    // A dwell is 213 cycles (12 to settle, 200 to look, 1 to score) and a
    // frame 200. Decodes test only the bits set in the value sought, which is
    // exact because count never exceeds 212 in SCAN, 199 in the frame states
    // and 3 in CENTRE.
    wire settled = (count[7:4] != 4'd0) || (count[3:2] == 2'b11);   // count >= 12
    wire dwell_end = count[7] && count[6] && count[4] && count[2];     // 212
    wire position_end = count[7] && count[6] && count[2] && count[1] && count[0];   // 199
    wire frame_check = (count == 8'd7);
    wire search_end = &count;
    wire [6:0] centre = best_start + best_width[7:1];

    // A run of good taps always ends on the tap before the current one, so
    // its start is the current tap less its width. The tap wraps to 0 after
    // the last dwell, which the 7-bit difference also covers.
    wire [6:0] run_start = tap - run_width[6:0];
    wire [7:0] next_position = position_end ? 8'd0 : count + 8'd1;

    // A tap is good when the word showed at one offset only. Crossing a bit
    // edge moves the word by one offset, so a run also ends where the offset
    // changes, even when no tap next to the edge saw errors.
    wire tap_good = seen;
    wire run_goes_on = tap_good && run_width != 8'd0 && offset == run_offset;

    always @* begin
        state_next = state;
        tap_next = tap;
        count_next = count;
        offset_next = offset;
        seen_next = seen;
        run_next = run_width;
        run_offset_next = run_offset;
        best_width_next = best_width;
        best_start_next = best_start;
        tally_next = tally;
        retries_next = retries;
        move_next = 1'b0;
        load_n_next = 1'b1;
        restart = realign;
        retry = 1'b0;

        // The widest run so far follows the current run one cycle later
        if ((state == SCAN || (state == CENTRE && count[1:0] == 2'd0)) && run_width > best_width) begin
            best_width_next = run_width;
            best_start_next = run_start;
        end

        case (state)
            // One dwell per tap. LOADN opens tap 0 and a MOVE pulse steps to each later tap.
            SCAN: begin
                count_next = count + 8'd1;
                load_n_next = !(tap == 7'd0 && count == 8'd0);
                if (settled && sync_any) begin
                    if (sync_mixed || mixed || (seen && sync_offset != offset)) begin
                        seen_next = 1'b0;
                        offset_next = 2'd1;
                    end else begin
                        seen_next = 1'b1;
                        offset_next = sync_offset;
                    end
                end

                if (dwell_end) begin
                    run_next = !tap_good ? 8'd0 : run_goes_on ? run_width + 8'd1 : 8'd1;
                    if (!run_goes_on)
                        run_offset_next = offset;
                    count_next = 8'd0;
                    offset_next = 2'd0;
                    load_n_next = 1'b1;
                    if (tap == LAST_TAP) begin
                        seen_next = cflag_sync[1];
                        state_next = CENTRE;
                        tap_next = 7'd0;
                        load_n_next = 1'b0;
                    end else begin
                        seen_next = 1'b0;
                        tap_next = tap + 7'd1;
                        move_next = 1'b1;
                    end
                end
            end

            // Reload tap 0, then step up to the middle of the widest run.
            // CFLAG must have been up at the last tap, or the tap count lost a step.
            CENTRE: begin
                if (count[1:0] != 2'd3)
                    count_next = count + 8'd1;
                load_n_next = (count[1:0] != 2'd0);
                if (count[1:0] == 2'd1) begin
                    if (best_width == 8'd0 || !seen)
                        restart = 1'b1;
                    else
                        best_start_next = centre;
                end
                if (count[1:0] == 2'd3 && !move) begin
                    if (tap == best_start) begin
                        state_next = SEARCH;
                        count_next = 8'd0;
                        retries_next = 2'd0;
                    end else begin
                        move_next = 1'b1;
                        tap_next = tap + 7'd1;
                    end
                end
            end

            // Bit slip: take the first offset that shows the sync word
            SEARCH: begin
                count_next = count + 8'd1;
                if (settled && sync_any) begin
                    offset_next = sync_offset;
                    state_next = CONFIRM;
                    count_next = 8'd8;
                    tally_next = 1;
                end else if (search_end) begin
                    retry = 1'b1;
                end
            end

            CONFIRM: begin
                count_next = next_position;
                if (frame_check) begin
                    if (sync_held) begin
                        if (tally == LAST_CONFIRM) begin
                            state_next = ALIGNED;
                            tally_next = 0;
                            retries_next = 2'd0;
                        end else begin
                            tally_next = tally + 1'b1;
                        end
                    end else begin
                        retry = 1'b1;
                    end
                end
            end

            // A lost frame grid is searched for again at the same tap first,
            // because a cut frame moves the grid without moving the eye.
            ALIGNED: begin
                count_next = next_position;
                if (frame_check) begin
                    if (sync_held)
                        tally_next = 0;
                    else if (tally == LAST_MISS)
                        retry = 1'b1;
                    else
                        tally_next = tally + 1'b1;
                end
            end

            // Every field is cleared here, a cycle after the decision, so
            // that a restart drives only the state bits
            RESTART: begin
                state_next = SCAN;
                tap_next = 7'd0;
                count_next = 8'd0;
                offset_next = 2'd0;
                seen_next = 1'b0;
                run_next = 8'd0;
                run_offset_next = 2'd0;
                best_width_next = 8'd0;
                best_start_next = 7'd0;
                tally_next = 0;
                retries_next = 2'd0;
                load_n_next = 1'b0;
            end

            default:
                restart = 1'b1;
        endcase

        if (retry) begin
            if (retries == RETRY_LIMIT) begin
                restart = 1'b1;
            end else begin
                // The count runs on, which leaves at least 243 cycles to the
                // search limit and keeps the retry out of the count logic
                state_next = SEARCH;
                tally_next = 0;
                retries_next = retries + 2'd1;
            end
        end

        if (restart) begin
            state_next = RESTART;
            move_next = 1'b0;
        end

        control_next = {tally_next, state_next, tap_next, count_next, offset_next, seen_next,
                        run_next, run_offset_next, best_width_next, best_start_next,
                        retries_next, move_next, load_n_next};
    end

    tmr_reg #(
        .WIDTH(CONTROL_WIDTH),
        .RESET_VALUE(CONTROL_RESET)
    ) control_reg (
        .clk(clk),
        .reset(reset),
        .load(1'b1),
        .next(control_next),
        .value(control)
    );

    // MOVE and LOADN come straight from the voter. A majority gate never
    // glitches on a single input change, and DELAYF acts on the MOVE edge.
`ifndef SYNTHESIS
    // RANGE CHECK
    // The short count decodes are exact only inside these ranges
    always @(posedge clk)
        if (!reset && ((state == SCAN && count > 8'd212) || (state == CENTRE && count > 8'd3) ||
                       ((state == CONFIRM || state == ALIGNED) && count > 8'd199)))
            $display("ERROR link_receiver: count %0d out of range in state %0d at %0t", count, state, $time);
`endif

    assign delay_move = move;
    assign delay_load_n = load_n;
    assign delay_direction = 1'b0;
    assign aligned = (state == ALIGNED);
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
        aligned_late <= (state == ALIGNED);
        missing_late <= (tally != LAST_MISS);
        confirmed_late <= (state == CONFIRM) && (tally == LAST_CONFIRM);
        realign_late <= realign;
        framing_late <= (state == CONFIRM) || (state == ALIGNED);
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

    reg        writing = 1'b0;
    reg        spoiled = 1'b0;      // sync word missing at its place or seen inside the body
    reg [15:0] crc_value = 16'hFFFF;
    wire [15:0] crc_next;

    // Whether the frame whose sync word is due now gets written
    wire keep_writing = aligned_late && (due_late || missing_late);
    wire start_writing = confirmed_late && due_late;
    wire open = writing && aligned_late && !realign_late;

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
            frame_start <= open;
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
