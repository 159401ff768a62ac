// Readout slot controller on clk_eth, one request per cycle.
module readout_slots #(
    parameter SLOTS = 22,
    parameter COLUMNS = 8,
    parameter CLOSE_TICKS = 20,             // store close after 20 ticks of 25 cycles
    parameter TICK_CYCLES = 25
) (
    input  wire                   clk,
    input  wire                   reset,
    input  wire                   alg_reset_seen,

    // COLUMNS
    input  wire [COLUMNS-1:0]     start_request,
    input  wire [16*COLUMNS-1:0]  start_event,
    output reg  [COLUMNS-1:0]     start_ack,
    input  wire [COLUMNS-1:0]     done_request,
    output reg  [COLUMNS-1:0]     done_ack,
    output wire [COLUMNS-1:0]     column_joined,
    output wire [5*COLUMNS-1:0]   column_slot,

    // DECISIONS
    input  wire                   decision_valid,
    input  wire [48:0]            decision,
    output reg                    decision_take,

    // MAC
    output wire                   queue_valid,
    output wire [4:0]             queue_slot,
    output wire [15:0]            queue_event,
    output wire [7:0]             queue_missing,
    output wire [31:0]            queue_status,
    input  wire                   queue_take,
    input  wire                   send_done,

    // STATUS
    output reg  [4:0]             free_slots = 5'd0,
    output reg                    count_drop = 1'b0,
    output reg  [4:0]             count_orphans = 5'd0,
    output reg                    count_decision_dropped = 1'b0,
    output reg                    count_missing = 1'b0,
    output reg                    count_accept = 1'b0
);
    localparam [2:0] FREE = 3'd0, STORING = 3'd1, AWAITING = 3'd2, QUEUED = 3'd3, SENDING = 3'd4;
    localparam [1:0] NONE = 2'd0, ACCEPT = 2'd1, REJECT = 2'd2;
    localparam [7:0] ALL_COLUMNS = {COLUMNS{1'b1}};

    genvar s, c;
    integer i;

    // SLOT STATE
    // Per slot: {tag, age, done columns, verdict, state}
    wire [2:0]  state   [0:SLOTS-1];
    wire [1:0]  verdict [0:SLOTS-1];
    wire [7:0]  done    [0:SLOTS-1];
    wire [4:0]  age     [0:SLOTS-1];
    wire [15:0] tag     [0:SLOTS-1];
    reg  [2:0]  state_next   [0:SLOTS-1];
    reg  [1:0]  verdict_next [0:SLOTS-1];
    reg  [7:0]  done_next    [0:SLOTS-1];
    reg  [4:0]  age_next     [0:SLOTS-1];
    reg  [15:0] tag_next     [0:SLOTS-1];
    reg  [31:0] status  [0:SLOTS-1];

    generate
        for (s = 0; s < SLOTS; s = s + 1) begin : slot
            tmr_reg #(.WIDTH(34)) slot_register (
                .clk(clk),
                .reset(reset),
                .load(1'b1),
                .next({tag_next[s], age_next[s], done_next[s], verdict_next[s], state_next[s]}),
                .value({tag[s], age[s], done[s], verdict[s], state[s]})
            );
        end
    endgenerate

    // AGE TICK
    wire [4:0] tick_count;
    wire       tick = tick_count == TICK_CYCLES - 1;

    tmr_reg #(.WIDTH(5)) tick_register (
        .clk(clk),
        .reset(reset),
        .load(1'b1),
        .next(tick ? 5'd0 : tick_count + 5'd1),
        .value(tick_count)
    );

    // SEEN ALGORITHM RESET
    wire alg_reset_last;

    tmr_reg #(.WIDTH(1)) alg_reset_register (
        .clk(clk),
        .reset(reset),
        .load(1'b1),
        .next(alg_reset_seen),
        .value(alg_reset_last)
    );

    // SLOT FLAGS
    reg [SLOTS-1:0] is_free, is_storing, is_sending, undecided, closing;

    always @* begin
        for (i = 0; i < SLOTS; i = i + 1) begin
            is_free[i] = state[i] == FREE;
            is_storing[i] = state[i] == STORING;
            is_sending[i] = state[i] == SENDING;
            undecided[i] = state[i] == AWAITING || (state[i] == STORING && verdict[i] == NONE);
            closing[i] = state[i] == STORING && age[i] >= CLOSE_TICKS;
        end
    end

    // REQUEST CHOICE
    // Priority: algorithm reset, store close, frame start, column done,
    // decision, MAC take, MAC done
    wire take_pending, sent_pending;
    wire reset_edge = alg_reset_seen && !alg_reset_last;
    wire any_close = |closing;
    wire any_start = |start_request;
    wire any_done = |done_request;

    wire do_reset    = reset_edge;
    wire do_close    = !do_reset && any_close;
    wire do_start    = !do_reset && !any_close && any_start;
    wire do_done     = !do_reset && !any_close && !any_start && any_done;
    wire do_decision = !do_reset && !any_close && !any_start && !any_done && decision_valid;
    wire do_take     = !do_reset && !any_close && !any_start && !any_done && !decision_valid && take_pending;
    wire do_sent     = !do_reset && !any_close && !any_start && !any_done && !decision_valid
                       && !take_pending && sent_pending;

    reg [4:0] close_slot, free_slot, start_column, done_column;
    reg       free_found;

    always @* begin
        close_slot = 5'd0;
        for (i = SLOTS - 1; i >= 0; i = i - 1)
            if (closing[i]) close_slot = i[4:0];
        free_slot = 5'd0;
        free_found = 1'b0;
        for (i = SLOTS - 1; i >= 0; i = i - 1)
            if (is_free[i]) begin
                free_slot = i[4:0];
                free_found = 1'b1;
            end
        start_column = 5'd0;
        for (i = COLUMNS - 1; i >= 0; i = i - 1)
            if (start_request[i]) start_column = i[4:0];
        done_column = 5'd0;
        for (i = COLUMNS - 1; i >= 0; i = i - 1)
            if (done_request[i]) done_column = i[4:0];
    end

    // EVENT COMPARE
    // One compare per slot serves both the frame start and the decision,
    // since only one of them is handled in a cycle.
    wire [15:0] compare_event = do_start ? start_event[16*start_column[2:0] +: 16] : decision[48:33];
    wire        decision_accept = decision[32];
    reg  [SLOTS-1:0] equal, older;
    reg  [15:0] difference;

    always @*
        for (i = 0; i < SLOTS; i = i + 1) begin
            difference = compare_event - tag[i];
            equal[i] = difference == 16'd0;
            older[i] = difference != 16'd0 && !difference[15];
        end

    // NEWEST EVENT
    // The newest event that has had a frame start. A frame start of that
    // event or an older one that finds no storing slot writes nothing, so
    // the later columns of a dropped or closed event stay out. The record
    // lapses after a close period without a new event.
    wire [15:0] newest;
    wire        newest_valid;
    wire [4:0]  newest_age;
    wire [15:0] newest_ahead = compare_event - newest;
    wire        start_is_new = !newest_valid || (newest_ahead != 16'd0 && !newest_ahead[15]);

    wire [SLOTS-1:0] join_mask = is_storing & equal;
    reg  [4:0] join_slot;

    always @* begin
        join_slot = 5'd0;
        for (i = SLOTS - 1; i >= 0; i = i - 1)
            if (join_mask[i]) join_slot = i[4:0];
    end

    wire start_joins = do_start && |join_mask;
    wire start_new   = do_start && !(|join_mask) && start_is_new;
    wire start_takes = start_new && free_found && !alg_reset_seen;
    wire start_drops = start_new && !start_takes;

    tmr_reg #(.WIDTH(22)) newest_register (
        .clk(clk),
        .reset(reset),
        .load(1'b1),
        .next({start_new ? compare_event : newest,
               start_new || (newest_valid && newest_age < CLOSE_TICKS),
               start_new ? 5'd0 : (tick && newest_age < CLOSE_TICKS) ? newest_age + 5'd1 : newest_age}),
        .value({newest, newest_valid, newest_age})
    );

    // COLUMN ASSIGNMENT
    wire [4:0] slot_of [0:COLUMNS-1];
    wire       joined  [0:COLUMNS-1];
    wire [4:0] done_slot = slot_of[done_column[2:0]];
    wire       done_joined = joined[done_column[2:0]];

    // DECISION MATCH
    wire [SLOTS-1:0] orphan_mask = undecided & older;
    wire [SLOTS-1:0] match_mask = undecided & equal;
    reg  [4:0] match_slot;

    always @* begin
        match_slot = 5'd0;
        for (i = SLOTS - 1; i >= 0; i = i - 1)
            if (match_mask[i]) match_slot = i[4:0];
    end

    wire decision_matches = do_decision && |match_mask;

    // MAC QUEUE
    wire [4:0] queue_head, queue_count;
    wire [4:0] queue_entry [0:SLOTS-1];
    reg        push;
    reg  [4:0] push_slot;
    wire [4:0] queue_tail_raw = queue_head + queue_count;
    wire [4:0] queue_tail = queue_tail_raw >= SLOTS ? queue_tail_raw - SLOTS : queue_tail_raw;
    wire [4:0] head_slot = queue_entry[queue_head];

    // NEXT SLOT STATE
    reg [SLOTS-1:0] leaving;
    reg [7:0]       done_all;
    reg             missing_seen;
    reg [4:0]       orphans;

    always @* begin
        push = 1'b0;
        push_slot = 5'd0;
        missing_seen = 1'b0;
        orphans = 5'd0;
        for (i = 0; i < SLOTS; i = i + 1) begin
            state_next[i] = state[i];
            verdict_next[i] = verdict[i];
            done_next[i] = done[i];
            tag_next[i] = tag[i];
            age_next[i] = (state[i] == STORING && tick && age[i] != 5'd31) ? age[i] + 5'd1 : age[i];

            // algorithm reset
            if (do_reset) begin
                if (state[i] == AWAITING)
                    state_next[i] = FREE;
                else if (state[i] == STORING)
                    verdict_next[i] = REJECT;
            end

            // store end, by close or by the last column
            done_all = done[i] | ((do_done && done_joined && done_slot == i[4:0]) ? (8'd1 << done_column[2:0]) : 8'd0);
            if (state[i] == STORING
                && ((do_close && close_slot == i[4:0]) || (do_done && done_joined && done_slot == i[4:0]))) begin
                done_next[i] = done_all;
                if ((do_close && close_slot == i[4:0]) || done_all == ALL_COLUMNS) begin
                    if (done_all != ALL_COLUMNS)
                        missing_seen = 1'b1;
                    case (verdict[i])
                        ACCEPT: begin
                            state_next[i] = QUEUED;
                            push = 1'b1;
                            push_slot = i[4:0];
                        end
                        REJECT: state_next[i] = FREE;
                        default: state_next[i] = AWAITING;
                    endcase
                end
            end

            // frame start of a new event
            if (start_takes && free_slot == i[4:0]) begin
                state_next[i] = STORING;
                verdict_next[i] = NONE;
                done_next[i] = 8'd0;
                age_next[i] = 5'd0;
                tag_next[i] = compare_event;
            end

            // decision
            if (do_decision && orphan_mask[i]) begin
                orphans = orphans + 5'd1;
                if (state[i] == AWAITING)
                    state_next[i] = FREE;
                else
                    verdict_next[i] = REJECT;
            end
            if (decision_matches && match_slot == i[4:0]) begin
                if (state[i] == STORING)
                    verdict_next[i] = decision_accept ? ACCEPT : REJECT;
                else if (decision_accept) begin
                    state_next[i] = QUEUED;
                    push = 1'b1;
                    push_slot = i[4:0];
                end else
                    state_next[i] = FREE;
            end

            // MAC
            if (do_take && head_slot == i[4:0])
                state_next[i] = SENDING;
            if (do_sent && state[i] == SENDING)
                state_next[i] = FREE;

            leaving[i] = state[i] == STORING && state_next[i] != STORING;
        end
    end

    always @(posedge clk)
        if (decision_matches && decision_accept)
            status[match_slot] <= decision[31:0];

    // COLUMN REGISTERS
    generate
        for (c = 0; c < COLUMNS; c = c + 1) begin : column
            wire this_start = do_start && start_column == c;
            wire this_done = do_done && done_column == c;
            wire joins = this_start && (start_joins || start_takes);
            wire [4:0] slot_chosen = start_joins ? join_slot : free_slot;

            tmr_reg #(.WIDTH(6)) column_register (
                .clk(clk),
                .reset(reset),
                .load(1'b1),
                .next(this_start ? {joins, slot_chosen} :
                      {joined[c] && !this_done && !leaving[slot_of[c]], slot_of[c]}),
                .value({joined[c], slot_of[c]})
            );

            assign column_joined[c] = joined[c];
            assign column_slot[5*c +: 5] = slot_of[c];
        end
    endgenerate

    always @* begin
        start_ack = {COLUMNS{1'b0}};
        done_ack = {COLUMNS{1'b0}};
        if (do_start) start_ack[start_column[2:0]] = 1'b1;
        if (do_done) done_ack[done_column[2:0]] = 1'b1;
        decision_take = do_decision;
    end

    // QUEUE REGISTERS
    generate
        for (s = 0; s < SLOTS; s = s + 1) begin : queue
            tmr_reg #(.WIDTH(5)) entry_register (
                .clk(clk),
                .reset(reset),
                .load(push && queue_tail == s),
                .next(push_slot),
                .value(queue_entry[s])
            );
        end
    endgenerate

    wire [4:0] head_step = queue_head == SLOTS - 1 ? 5'd0 : queue_head + 5'd1;

    tmr_reg #(.WIDTH(12)) queue_register (
        .clk(clk),
        .reset(reset),
        .load(1'b1),
        .next({do_take ? head_step : queue_head,
               queue_count + {4'd0, push} - {4'd0, do_take},
               (take_pending || (queue_take && queue_valid)) && !do_take,
               (sent_pending || send_done) && !do_sent}),
        .value({queue_head, queue_count, take_pending, sent_pending})
    );

    // The next slot is offered only after the last one's done is handled,
    // so that one slot at most is SENDING
    assign queue_valid = !reset && queue_count != 5'd0 && !take_pending && !sent_pending;
    assign queue_slot = head_slot;
    assign queue_event = tag[head_slot];
    assign queue_missing = ~done[head_slot];
    assign queue_status = status[head_slot];

    // COUNTS
    reg [4:0] free_total;

    always @* begin
        free_total = 5'd0;
        for (i = 0; i < SLOTS; i = i + 1)
            free_total = free_total + {4'd0, is_free[i]};
    end

    always @(posedge clk) begin
        free_slots <= free_total;
        count_drop <= !reset && start_drops;
        count_orphans <= reset ? 5'd0 : orphans;
        count_decision_dropped <= !reset && do_decision && !(|match_mask);
        count_missing <= !reset && missing_seen;
        count_accept <= !reset && decision_matches && decision_accept;
    end
endmodule
