// Event phase, read point, event numbering and slot control of the algorithm domain.
module event_control #(
    parameter OUTPUT_OFFSET = 300,          // frame_start, cycles after R
    parameter SCAN_OFFSET = 130,            // scan_start, cycles after R
    parameter SCAN_LEAD = 8,                // scan_issue ahead of scan_start
    parameter [7:0] FIFO_SPAN = 8'd40,      // earliest usable head arrival before R
    parameter [15:0] COUNTER_START = 16'd0
) (
    input  wire          clk,
    input  wire          reset,
    input  wire          event_marker,      // the pin, or the clk_alg output of marker_crossing
    input  wire [31:0]   link_aligned,      // asynchronous, one per link
    input  wire          measure_request,
    input  wire [7:0]    read_margin,

    // link reader
    input  wire [255:0]  arrival_phase,
    input  wire [31:0]   arrival_fresh,
    output wire          arrival_clear,
    output wire          arrival_capture,
    output wire          drain,
    output wire          drain_to_head,
    input  wire          reader_busy,
    input  wire          head_check,
    input  wire [15:0]   reference_number,
    input  wire          reference_ok,
    input  wire          majority_mismatch,
    input  wire          status_valid,
    input  wire [31:0]   status_word,
    output wire [4:0]    reference_link,
    output wire          offset_pending,
    output wire [31:0]   included,

    // scan reader
    output wire          scan_issue,
    output reg  [1:0]    issue_slot,
    input  wire          scan_busy,

    // event control outputs
    output wire [7:0]    phase,
    output wire [7:0]    read_point,
    output wire          read_point_valid,
    output wire          read_start,
    output wire [15:0]   event_number,
    output wire [15:0]   event_offset,
    output wire [17:0]   readout_numbering, // {wait, known, number of the event read last}
    output wire [1:0]    write_slot,
    output wire          scan_start,
    output reg  [1:0]    scan_slot,
    output reg  [15:0]   scan_event,
    output reg  [31:0]   scan_link_status,
    output wire          frame_start,
    output reg  [15:0]   frame_event
);

    localparam PERIOD = 150;
    localparam HISTORY = ((OUTPUT_OFFSET > SCAN_OFFSET ? OUTPUT_OFFSET : SCAN_OFFSET) - 2) / PERIOD + 1;
    localparam ISSUE_INDEX = (SCAN_OFFSET - SCAN_LEAD - 2) / PERIOD;
    localparam SCAN_INDEX = (SCAN_OFFSET - 2) / PERIOD;
    localparam FRAME_INDEX = (OUTPUT_OFFSET - 2) / PERIOD;
    localparam integer ISSUE_MODULO = (SCAN_OFFSET - SCAN_LEAD - 2 + PERIOD) % PERIOD;
    localparam integer SCAN_MODULO = (SCAN_OFFSET - 2 + PERIOD) % PERIOD;
    localparam integer FRAME_MODULO = (OUTPUT_OFFSET - 2 + PERIOD) % PERIOD;
    localparam [7:0] ISSUE_STEP = ISSUE_MODULO[7:0];
    localparam [7:0] SCAN_STEP = SCAN_MODULO[7:0];
    localparam [7:0] FRAME_STEP = FRAME_MODULO[7:0];
    localparam [7:0] OVERLAP_STEP = 8'd127; // first step after the trailers are taken

    localparam [2:0] SETTLE = 3'd0, CAPTURE = 3'd1, EVALUATE = 3'd2, LOAD = 3'd3, ALIGN = 3'd4,
                     PRIME = 3'd5, RUN = 3'd6, TARGET = 3'd7;

    // Phase arithmetic forms the plain and the wrapped result side by side
    // and picks one by the sign, which keeps a single carry chain per path.
    /* verilator lint_off UNUSEDSIGNAL */

    // The targets are written as gates rather than with +, because a carry
    // chain that drives the copies directly ties flip-flops of different
    // copies into one placement cluster, which the TMR regions cannot place.
    function [9:0] gate_sum;
        input [9:0] left;
        input [9:0] right;
        reg         carry;
        integer     position;
        begin
            carry = 1'b0;
            for (position = 0; position < 10; position = position + 1) begin
                gate_sum[position] = left[position] ^ right[position] ^ carry;
                carry = (left[position] & right[position]) | (carry & (left[position] ^ right[position]));
            end
        end
    endfunction

    function [7:0] phase_plus;
        input [7:0] point;
        input [7:0] step;                   // 0 to 149, a constant
        reg   [9:0] plain, wrapped;
        begin
            plain = gate_sum({2'b00, point}, {2'b00, step});
            wrapped = gate_sum({2'b00, point}, 10'd874 + {2'b00, step});    // point - (150 - step)
            phase_plus = wrapped[9] ? plain[7:0] : wrapped[7:0];
        end
    endfunction

    function [7:0] wrap_once;
        input [8:0] value;                  // 0 to 299
        reg   [9:0] wrapped;
        begin
            wrapped = {1'b0, value} - 10'd150;
            wrap_once = wrapped[9] ? value[7:0] : wrapped[7:0];
        end
    endfunction
    /* verilator lint_on UNUSEDSIGNAL */

    // MARKER AND PHASE
    wire marker_now, marker_before, marker_seen;

    triple_sync #(.WIDTH(1)) marker_sync (
        .clk(clk), .in(event_marker), .out(marker_now)
    );

    tmr_reg #(.WIDTH(1)) marker_last (
        .clk(clk), .reset(reset), .load(1'b1), .next(marker_now), .value(marker_before)
    );

    wire marker_edge = marker_now && !marker_before;
    wire last_cycle = (phase == PERIOD - 1);
    wire marker_jump = marker_edge && marker_seen && !last_cycle;

    tmr_reg #(.WIDTH(8)) phase_counter (
        .clk(clk), .reset(reset), .load(1'b1),
        .next((marker_edge || last_cycle) ? 8'd0 : phase + 8'd1), .value(phase)
    );

    tmr_reg #(.WIDTH(1)) marker_flag (
        .clk(clk), .reset(reset), .load(marker_edge), .next(1'b1), .value(marker_seen)
    );

    // LINK ALIGNMENT
    wire [31:0] aligned_sync, aligned_last;

    triple_sync #(.WIDTH(32)) aligned_chain (
        .clk(clk), .in(link_aligned), .out(aligned_sync)
    );

    tmr_reg #(.WIDTH(32)) aligned_register (
        .clk(clk), .reset(reset), .load(1'b1), .next(aligned_sync), .value(aligned_last)
    );

    // A restart is acted on one cycle after its cause, which keeps the phase
    // compare off the loads of the measurement registers.
    wire restart, jump;
    wire retry;

    tmr_reg #(.WIDTH(2)) restart_register (
        .clk(clk), .reset(reset), .load(1'b1),
        .next({(aligned_sync != aligned_last) || measure_request || marker_jump || retry, marker_jump}),
        .value({restart, jump})
    );

    // MEASUREMENT STATE
    // A restart while R is in use measures in the background. Reads go on at
    // the held R, nothing is drained, and SETTLE need not wait for quiet.
    // Only a result that moves R drops to the full sequence, which drains and
    // measures again before R changes. A marker jump always takes the full
    // sequence, because the phases of the events in flight no longer hold.
    wire [2:0] state;
    wire       background;
    wire [5:0] evaluate_count;
    wire [1:0] write_slot_value;
    wire [HISTORY-1:0] history_valid;
    wire [7:0] tick_phase;
    reg  [2:0] state_next;
    reg        background_next;
    wire       install_ready;
    wire       point_retained;
    wire       at_tick;

    wire history_empty = (history_valid == {HISTORY{1'b0}});
    wire quiet = !reader_busy && !scan_busy && history_empty;
    wire evaluate_done;
    wire [5:0] best_count;

    always @* begin
        state_next = state;
        background_next = background;
        if (restart) begin
            state_next = SETTLE;
            background_next = (background || state == RUN) && !jump;
        end else begin
            case (state)
                SETTLE:   if (last_cycle && marker_seen && (quiet || background)) state_next = CAPTURE;
                CAPTURE:  if (last_cycle) state_next = EVALUATE;
                EVALUATE: if (evaluate_done) begin
                              if (!install_ready) begin
                                  state_next = SETTLE;
                              end else if (background && point_retained) begin
                                  state_next = RUN;
                                  background_next = 1'b0;
                              end else begin
                                  state_next = background ? SETTLE : LOAD;
                                  background_next = 1'b0;
                              end
                          end
                LOAD:     state_next = TARGET;
                TARGET:   state_next = ALIGN;
                ALIGN:    if (at_tick) state_next = PRIME;
                PRIME:    if (at_tick) state_next = RUN;
                default:  state_next = RUN;
            endcase
        end
    end

    tmr_reg #(.WIDTH(4), .RESET_VALUE({1'b0, SETTLE})) state_register (
        .clk(clk), .reset(reset), .load(1'b1),
        .next({background_next, state_next}), .value({background, state})
    );

    // The winner is known from count 36, so whether to install is decided a
    // cycle before the installation to keep the wide load off the counter.
    tmr_reg #(.WIDTH(1)) install_register (
        .clk(clk), .reset(reset), .load(1'b1),
        .next(state == EVALUATE && evaluate_count == 6'd40 && best_count != 6'd0),
        .value(install_ready)
    );

    // The last count is flagged a cycle ahead, which keeps the compare off
    // the state and drain decode.
    wire evaluate_step = state == EVALUATE && !evaluate_done && !restart;

    tmr_reg #(.WIDTH(7)) evaluate_counter (
        .clk(clk), .reset(reset), .load(1'b1),
        .next({evaluate_step && evaluate_count == 6'd40, evaluate_step ? evaluate_count + 6'd1 : 6'd0}),
        .value({evaluate_done, evaluate_count})
    );

    assign arrival_clear = (state == SETTLE);
    assign arrival_capture = (state == CAPTURE);
    // After an installation every FIFO is emptied up to R. For the next
    // period each one is emptied only up to its own head, which then waits
    // for the first read. Early heads may come before the last trailers of
    // the previous frame, so no single phase could end the emptying.
    // Both are registered from the next state, because they reach every
    // FIFO's pop.
    tmr_reg #(.WIDTH(2), .RESET_VALUE(2'b10)) drain_register (
        .clk(clk), .reset(reset), .load(1'b1),
        .next({(state_next != RUN) && (state_next != PRIME) && !background_next, state_next == PRIME}),
        .value({drain, drain_to_head})
    );

    assign read_point_valid = (state == PRIME) || (state == RUN) || background;

    // ARRIVAL WINDOW
    // Candidates 0 to 31 enter at counts 0 to 31 and are scored four cycles
    // later. The winner is fed once more at count 36 to latch the included mask.
    // One cycle of the span is kept for the hold rule, which can leave R one
    // cycle later than the latest arrival plus the margin.
    // READ_MARGIN comes from the register file and changes only on a host
    // write, so a two-flop synchronizer is enough. The lower window edge is
    // the candidate plus 150 - W, with W = FIFO_SPAN - 1 - M.
    // Every register from here to the keep-or-move decision is triplicated,
    // because an upset during the evaluation could install a wrong R.
    wire [7:0] margin, window_complement;

    triple_sync #(.WIDTH(8)) margin_sync (
        .clk(clk), .in(read_margin), .out(margin)
    );

    tmr_reg #(.WIDTH(8)) complement_register (
        .clk(clk), .reset(1'b0), .load(1'b1),
        .next((margin >= FIFO_SPAN - 8'd1) ? 8'd150 : 8'd151 - FIFO_SPAN + margin),
        .value(window_complement)
    );

    wire [31:0] eligible = aligned_sync & arrival_fresh;

    wire [4:0]  best_index;
    wire [7:0]  best_arrival;
    wire [3:0]  candidate_stage;      // valid per pipeline stage
    wire [3:0]  final_stage;          // winner pass per pipeline stage
    wire [31:0] candidate_arrival;
    wire [3:0]  candidate_eligible;
    wire [7:0]  window_low;
    wire [31:0] in_window;
    wire [5:0]  window_count;

    // The winner pass takes the winner's own arrival, so the 32-way select
    // of an arrival sees the counter alone. The eligible bit of that pass is
    // never used. The winner is fed at counts 36 to 38, so that stage 3 holds
    // its mask at counts 39 to 41 with no register of its own. Candidate k
    // is fed at count k and reaches stage 4 at count k + 4, so its index
    // there is the count less four.
    wire       winner_pass = (evaluate_count >= 6'd36 && evaluate_count <= 6'd38);
    wire       feed = (state == EVALUATE) && (evaluate_count < 6'd32 || winner_pass);
    wire [4:0] scored_index = evaluate_count[4:0] - 5'd4;

    integer link;
    reg [7:0]  arrival;
    reg [31:0] window_hit;
    reg [5:0]  population;

    // A link is in the window when its arrival lies in [low, candidate],
    // which wraps through phase 0 when low is above the candidate.
    always @* begin
        for (link = 0; link < 32; link = link + 1) begin
            arrival = arrival_phase[8*link +: 8];
            if (window_low <= candidate_arrival[15:8])
                window_hit[link] = eligible[link] && arrival >= window_low && arrival <= candidate_arrival[15:8];
            else
                window_hit[link] = eligible[link] && (arrival >= window_low || arrival <= candidate_arrival[15:8]);
        end
        population = 6'd0;
        for (link = 0; link < 32; link = link + 1)
            population = population + {5'd0, in_window[link]};
    end

    // stage 1 candidate, stage 2 lower window edge, stage 3 links in the
    // window, stage 4 count
    tmr_reg #(.WIDTH(90)) window_pipeline (
        .clk(clk), .reset(1'b0), .load(1'b1),
        .next({candidate_stage[2:0], feed,
               final_stage[2:0], feed && winner_pass,
               candidate_arrival[23:0], winner_pass ? best_arrival : arrival_phase[8*evaluate_count[4:0] +: 8],
               candidate_eligible[2:0], eligible[evaluate_count[4:0]],
               wrap_once({1'b0, candidate_arrival[7:0]} + {1'b0, window_complement}),
               window_hit, population}),
        .value({candidate_stage, final_stage, candidate_arrival, candidate_eligible,
                window_low, in_window, window_count})
    );

    // stage 5, the first candidate wins a tie
    wire best_reset = (state != EVALUATE || evaluate_count == 6'd0);
    wire best_take = candidate_stage[3] && !final_stage[3] && candidate_eligible[3] && window_count > best_count;

    tmr_reg #(.WIDTH(19)) best_register (
        .clk(clk), .reset(1'b0), .load(best_reset || best_take),
        .next(best_reset ? {6'd0, best_index, best_arrival}
                         : {window_count, scored_index, candidate_arrival[31:24]}),
        .value({best_count, best_index, best_arrival})
    );

    wire [31:0] final_mask = in_window;

    // READ POINT
    // R keeps its value through a reset so that the output latency does not
    // move when a re-measurement after the reset lands within one cycle of it.
    // The winner is settled from count 36, so each step of the new point is
    // registered in turn and all are ready before the installation at 41.
    wire [8:0]  point_sum;
    wire [7:0]  measured_point;
    wire [8:0]  point_difference;
    wire        point_held;
    wire        point_earlier;
    wire        links_missing;
    wire [31:0] overlapped;
    wire        winner_overlapped;
    wire        unsure;
    wire [7:0]  overlap_first, overlap_last;
    wire [31:0] steady;
    /* verilator lint_off UNUSEDSIGNAL */
    reg  [9:0] less_150, less_300;
    /* verilator lint_on UNUSEDSIGNAL */

    always @* begin
        less_150 = {1'b0, point_sum} - 10'd150;
        less_300 = {1'b0, point_sum} - 10'd300;
    end

    wire held_next = point_difference == 9'd0 || point_difference == 9'd1 || point_difference == 9'h1FF
                     || point_difference == 9'd149 || point_difference == 9'h16B;

    tmr_reg #(.WIDTH(29)) point_pipeline (
        .clk(clk), .reset(1'b0), .load(1'b1),
        .next({{1'b0, best_arrival} + {1'b0, margin},
               !less_300[9] ? less_300[7:0] : !less_150[9] ? less_150[7:0] : point_sum[7:0],
               {1'b0, measured_point} - {1'b0, read_point},
               held_next,
               point_difference[8] ? point_difference > 9'd436 : point_difference > 9'd75,
               (included & ~aligned_sync) != 32'd0}),
        .value({point_sum, measured_point, point_difference, point_held, point_earlier, links_missing})
    );

    // While R is read, nothing is drained. A head that is written before the
    // trailers of the previous frame are taken (R + 126) only shows after
    // them, so an arrival from R + 1 to R + 127 is either hidden or that of
    // a link out of step. Such a link keeps its inclusion if it stayed
    // aligned since the last measurement. An aligned one that realigned is
    // included on trial and is judged by its next link status word. Only
    // a winner there leaves the result unsure, and the full sequence
    // measures again.
    // A link without a fresh arrival is counted in the band as well, because
    // a head that a slipped link keeps from before CAPTURE stays at the
    // output through it and gives the capture no edge.
    // The arrivals and R hold still through EVALUATE, so each candidate's
    // arrival is tested at stage 1 and shifted in, link 0 last, and all 32
    // bits are settled from count 33.
    wire [7:0] overlap_arrival = candidate_arrival[7:0];
    wire       overlap_step = candidate_stage[0] && !final_stage[0];
    wire       overlap_now = !candidate_eligible[0]
                             || ((overlap_first <= overlap_last)
                                 ? overlap_arrival >= overlap_first && overlap_arrival <= overlap_last
                                 : overlap_arrival >= overlap_first || overlap_arrival <= overlap_last);

    tmr_reg #(.WIDTH(33)) overlap_register (
        .clk(clk), .reset(1'b0), .load(1'b1),
        .next({overlap_step ? {overlap_now, overlapped[31:1]} : overlapped, overlapped[best_index]}),
        .value({overlapped, winner_overlapped})
    );

    wire unsure_next = winner_overlapped;

    tmr_reg #(.WIDTH(1)) unsure_register (
        .clk(clk), .reset(1'b0), .load(final_stage[3] && evaluate_count == 6'd40), .next(unsure_next),
        .value(unsure)
    );

    // While links that R was measured with are still unaligned, a background
    // result that would move R earlier is ignored, so that the loss of the
    // latest side does not change the latency twice. An unsure result is
    // ignored then as well, because a winner in the band is a hidden early
    // head or a link out of step, and the status words mark the latter.
    assign point_retained = (point_held && !unsure) || ((point_earlier || unsure) && links_missing);

    // The hold applies only against a measured value, never the power-up one.
    // The loads of R, of the selection and of the offset flag are decided at
    // count 40 from the terms that EVALUATE sees when it ends at count 41,
    // because the copies of these registers sit among their many readers and
    // a decision in the last cycle crossed the die. A restart in that cycle
    // still cancels them, as it cancels the end of EVALUATE.
    wire point_known, point_load_ahead, install_ahead, keep_ahead;
    wire decide_ahead = state == EVALUATE && evaluate_count == 6'd40 && !restart && best_count != 6'd0;

    tmr_reg #(.WIDTH(3)) load_register (
        .clk(clk), .reset(reset), .load(1'b1),
        .next({decide_ahead && !background && !(held_next && point_known),
               decide_ahead && !background,
               decide_ahead && background && held_next && !unsure_next}),
        .value({point_load_ahead, install_ahead, keep_ahead})
    );

    wire install_load = install_ahead && !restart;
    wire selection_retained = keep_ahead && !restart;

    tmr_reg #(.WIDTH(9)) read_point_register (
        .clk(clk), .reset(1'b0), .load(point_load_ahead && !restart),
        .next({1'b1, measured_point}), .value({point_known, read_point})
    );

    // TRIAL OF HIDDEN LINKS
    // An aligned link in the band that is not steady is included when R is
    // retained and judged by the next link status word. It is included for
    // that word, so that its bit shows its own head and frame and not its
    // exclusion. A bad word (slip, wrong number, damaged frame) excludes it
    // until the next measurement, because a link out of step cannot be told
    // from a hidden one by its arrival, and clears its steady bit, so that
    // the next measurement tries it again. R and the reads are untouched.
    wire [31:0] trial;
    wire [31:0] kept_mask = steady & overlapped;
    wire [31:0] trial_next = overlapped & ~steady & aligned_sync;
    wire [31:0] rejected = trial & status_word;

    tmr_reg #(.WIDTH(37)) selection_register (
        .clk(clk), .reset(reset), .load(install_load || selection_retained || status_valid),
        .next(install_load ? {best_index, final_mask}
              : selection_retained ? {best_index, (final_mask & ~overlapped) | (included & kept_mask) | trial_next}
              : {reference_link, included & ~rejected}),
        .value({reference_link, included})
    );

    tmr_reg #(.WIDTH(32)) trial_register (
        .clk(clk), .reset(reset), .load(install_load || selection_retained || status_valid),
        .next(selection_retained ? trial_next : 32'd0),
        .value(trial)
    );

    tmr_reg #(.WIDTH(32)) steady_register (
        .clk(clk), .reset(reset), .load(1'b1),
        .next((install_load || selection_retained) ? aligned_sync
              : steady & aligned_sync & ~(status_valid ? rejected : 32'd0)),
        .value(steady)
    );

    // EVENT NUMBER AND SLOT
    // The count steps at every tick, read or not, so that the events skipped
    // while R moves keep their numbers. The tick follows the targets, so the
    // period in which R moves can hold two ticks or none. Each step is
    // therefore the gap since the previous tick in whole periods, rounded,
    // which is one in steady running and counts a move of up to 74 cycles
    // either way. The gap saturates before the first tick, which steps once.
    wire [15:0] event_count;
    wire [8:0]  tick_gap;
    wire [1:0]  tick_step;
    wire        tick_next;
    wire        pulse_tick, pulse_read, pulse_issue, pulse_scan, pulse_frame;

    wire [8:0] gap_next = tick_next ? 9'd1 : (tick_gap == 9'h1FF) ? tick_gap : tick_gap + 9'd1;
    wire [1:0] step_next = (gap_next == 9'h1FF || (gap_next > 9'd75 && gap_next < 9'd225)) ? 2'd1
                           : (gap_next > 9'd75) ? 2'd2 : 2'd0;

    tmr_reg #(.WIDTH(11), .RESET_VALUE({9'h1FF, 2'd1})) gap_register (
        .clk(clk), .reset(reset), .load(1'b1),
        .next({gap_next, step_next}), .value({tick_gap, tick_step})
    );

    tmr_reg #(.WIDTH(16), .RESET_VALUE(COUNTER_START)) event_counter (
        .clk(clk), .reset(reset), .load(tick_next),
        .next(event_count + {14'd0, tick_step}), .value(event_count)
    );

    wire [1:0] slot_next = (write_slot_value == 2'd2) ? 2'd0 : write_slot_value + 2'd1;

    tmr_reg #(.WIDTH(2)) slot_counter (
        .clk(clk), .reset(reset), .load(pulse_read),
        .next(slot_next), .value(write_slot_value)
    );

    assign write_slot = write_slot_value;

    // The offset is measured at the first read after a reset or a marker
    // jump, and again when most links disagree. A move of R keeps it, since
    // the count has stepped through the skipped events.
    wire offset_take = head_check && offset_pending && reference_ok;

    tmr_reg #(.WIDTH(16)) offset_register (
        .clk(clk), .reset(reset), .load(offset_take),
        .next(reference_number - event_count), .value(event_offset)
    );

    tmr_reg #(.WIDTH(1), .RESET_VALUE(1'b1)) offset_flag (
        .clk(clk), .reset(reset),
        .load(offset_take || majority_mismatch || jump),
        .next((majority_mismatch || jump) && !offset_take), .value(offset_pending)
    );

    // The count steps in the cycle before read_start, so the registered
    // expected number holds the new count from t = 1, when the heads are
    // checked.
    reg [15:0] expected_number;

    always @(posedge clk)
        expected_number <= event_count + event_offset;

    assign event_number = expected_number;

    // READOUT NUMBERING
    // The readout sides number their next event one above this number. While
    // the offset waits after a majority of wrong heads, it is the reference
    // link's number from the read that found them, which the next read takes
    // as the new offset, and it is known only until that read. After a reset
    // or a marker jump no number is known until the offset is taken. The
    // number with a new offset is registered a cycle after the flag falls, so
    // the wait is held a cycle longer.
    wire        pending_before, provisional;
    wire [15:0] provisional_number;

    tmr_reg #(.WIDTH(1), .RESET_VALUE(1'b1)) pending_delay (
        .clk(clk), .reset(reset), .load(1'b1),
        .next(offset_pending), .value(pending_before)
    );

    tmr_reg #(.WIDTH(17)) provisional_register (
        .clk(clk), .reset(reset), .load(majority_mismatch || head_check),
        .next({majority_mismatch && reference_ok, reference_number}),
        .value({provisional, provisional_number})
    );

    wire numbering_wait = offset_pending || pending_before;

    assign readout_numbering = {numbering_wait, !numbering_wait || provisional,
                                numbering_wait ? provisional_number : expected_number};

    // EVENT PULSES
    // Each pulse is registered and its phase match is registered before it,
    // so the match is decoded two cycles ahead of the pulse. The targets
    // follow R one cycle late and the matches one more, which LOAD and
    // TARGET cover, so that ALIGN ends on a tick of the new R.
    wire [7:0] issue_phase, scan_phase, frame_phase;
    wire       at_issue, at_scan, at_frame;

    tmr_reg #(.WIDTH(48)) target_register (
        .clk(clk), .reset(1'b0), .load(1'b1),
        .next({phase_plus(read_point, 8'd148),
               phase_plus(read_point, ISSUE_STEP),
               phase_plus(read_point, SCAN_STEP),
               phase_plus(read_point, FRAME_STEP),
               phase_plus(read_point, 8'd1),
               phase_plus(read_point, OVERLAP_STEP)}),
        .value({tick_phase, issue_phase, scan_phase, frame_phase, overlap_first, overlap_last})
    );

    tmr_reg #(.WIDTH(4)) match_register (
        .clk(clk), .reset(reset), .load(1'b1),
        .next({phase == tick_phase, phase == issue_phase, phase == scan_phase, phase == frame_phase}),
        .value({at_tick, at_issue, at_scan, at_frame})
    );

    assign tick_next = marker_seen && at_tick;
    wire read_next  = tick_next && !reader_busy
                      && (((state == RUN || background) && !jump) || (state == PRIME && !restart));
    wire issue_next = at_issue && history_valid[ISSUE_INDEX];
    wire scan_next  = at_scan && history_valid[SCAN_INDEX];
    wire frame_next = at_frame && history_valid[FRAME_INDEX];

    tmr_reg #(.WIDTH(5)) pulse_register (
        .clk(clk), .reset(reset), .load(1'b1),
        .next({tick_next, read_next, issue_next, scan_next, frame_next}),
        .value({pulse_tick, pulse_read, pulse_issue, pulse_scan, pulse_frame})
    );

    assign read_start = pulse_read;
    assign scan_issue = pulse_issue;
    assign scan_start = pulse_scan;
    assign frame_start = pulse_frame;

    // RETRIAL
    // The measurement is restarted in the background at every eighth tick
    // in RUN while an aligned link is not steady, because a link that failed
    // its trial and stays aligned brings no alignment change to try it again.
    // The gap keeps a link that fails every trial to about one included
    // status word in ten.
    wire [2:0] retry_count;
    wire       retry_wait = state == RUN && (aligned_sync & ~steady) != 32'd0;

    tmr_reg #(.WIDTH(4)) retry_register (
        .clk(clk), .reset(reset), .load(1'b1),
        .next({retry_wait && pulse_tick && retry_count == 3'd7,
               retry_wait ? retry_count + {2'd0, pulse_tick} : 3'd0}),
        .value({retry, retry_count})
    );

    // EVENT HISTORY
    // Entry m holds the event read m periods before the current one. Valid
    // bits and slots are control state, numbers and status words are data.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [2*HISTORY-1:0] history_slot;     // only entries up to the scan index are read
    /* verilator lint_on UNUSEDSIGNAL */
    reg  [15:0] history_number [0:HISTORY-1];
    reg  [31:0] history_status [0:HISTORY-1];

    wire [HISTORY-1:0]   valid_shift;
    wire [2*HISTORY-1:0] slot_shift;

    generate
        if (HISTORY > 1) begin : deep
            assign valid_shift = {history_valid[HISTORY-2:0], pulse_read};
            assign slot_shift = {history_slot[2*HISTORY-3:0], slot_next};
        end else begin : shallow
            assign valid_shift = pulse_read;
            assign slot_shift = slot_next;
        end
    endgenerate

    tmr_reg #(.WIDTH(3*HISTORY)) history_register (
        .clk(clk), .reset(reset), .load(pulse_tick),
        .next({valid_shift, slot_shift}), .value({history_valid, history_slot})
    );

    integer entry;

    always @(posedge clk) begin
        if (pulse_tick)
            for (entry = HISTORY - 1; entry > 0; entry = entry - 1) begin
                history_number[entry] <= history_number[entry-1];
                history_status[entry] <= history_status[entry-1];
            end
        if (status_valid) begin
            history_number[0] <= event_number;
            history_status[0] <= status_word;
        end
    end

    // SCAN AND FRAME LABELS
    always @(posedge clk) begin
        if (reset) begin
            issue_slot <= 2'd0;
            scan_slot <= 2'd0;
            scan_event <= 16'd0;
            scan_link_status <= 32'd0;
            frame_event <= 16'd0;
        end else begin
            if (issue_next)
                issue_slot <= history_slot[2*ISSUE_INDEX +: 2];
            if (scan_next) begin
                scan_slot <= history_slot[2*SCAN_INDEX +: 2];
                scan_event <= history_number[SCAN_INDEX];
                scan_link_status <= history_status[SCAN_INDEX];
            end
            if (frame_next)
                frame_event <= history_number[FRAME_INDEX];
        end
    end

endmodule

// Three two-flop synchronizers of one asynchronous input, voted after the
// second flop. Each copy samples the input pin or flop itself, so no logic
// and no vote stands in front of a synchronizer. The flops have no reset, so
// that a reset cannot make an edge that the source never made.
module triple_sync #(
    parameter WIDTH = 1
) (
    input  wire             clk,
    input  wire [WIDTH-1:0] in,
    output wire [WIDTH-1:0] out
);
    (* async_reg *) reg [WIDTH-1:0] meta_a = {WIDTH{1'b0}}, sync_a = {WIDTH{1'b0}};
    (* async_reg *) reg [WIDTH-1:0] meta_b = {WIDTH{1'b0}}, sync_b = {WIDTH{1'b0}};
    (* async_reg *) reg [WIDTH-1:0] meta_c = {WIDTH{1'b0}}, sync_c = {WIDTH{1'b0}};

    (* keep, tmr_copy = "a" *) always @(posedge clk) begin
        meta_a <= in;
        sync_a <= meta_a;
    end
    (* keep, tmr_copy = "b" *) always @(posedge clk) begin
        meta_b <= in;
        sync_b <= meta_b;
    end
    (* keep, tmr_copy = "c" *) always @(posedge clk) begin
        meta_c <= in;
        sync_c <= meta_c;
    end

    assign out = (sync_a & sync_b) | (sync_b & sync_c) | (sync_a & sync_c);
endmodule

// Marker pin taken into clk_alg through clk_fast, copy by copy.
// The marker stays 1 ns clear of the clk_fast edges, but may change at a
// clk_alg edge, so clk_alg must not sample the pin. Once the clk_alg phase
// check has aligned, the clk_fast edge that first samples a marker edge comes
// 3.3 ns after a clk_alg edge. The third flop changes two clk_fast cycles
// later, 10 ns before a clk_alg edge, so the edge reaches clk_alg in the same
// cycle wherever the marker lies in its window.
module marker_crossing (
    input  wire clk_fast,
    input  wire clk_alg,
    input  wire event_marker,       // asynchronous pin
    output wire marker              // clk_alg
);
    (* async_reg *) reg [1:0] pin_a = 2'b00, pin_b = 2'b00, pin_c = 2'b00;
    reg copy_a = 1'b0, copy_b = 1'b0, copy_c = 1'b0;

    (* keep, tmr_copy = "a" *) always @(posedge clk_fast) begin
        pin_a <= {pin_a[0], event_marker};
        copy_a <= pin_a[1];
    end
    (* keep, tmr_copy = "b" *) always @(posedge clk_fast) begin
        pin_b <= {pin_b[0], event_marker};
        copy_b <= pin_b[1];
    end
    (* keep, tmr_copy = "c" *) always @(posedge clk_fast) begin
        pin_c <= {pin_c[0], event_marker};
        copy_c <= pin_c[1];
    end

    sync_copies #(.WIDTH(1)) alg_sync (
        .clk(clk_alg), .copies({copy_c, copy_b, copy_a}), .out(marker)
    );
endmodule
