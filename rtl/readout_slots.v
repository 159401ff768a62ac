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

    // SLOT FLAGS
    reg [SLOTS-1:0] is_free, is_storing, undecided, closing;

    always @* begin
        for (i = 0; i < SLOTS; i = i + 1) begin
            is_free[i] = state[i] == FREE;
            is_storing[i] = state[i] == STORING;
            undecided[i] = state[i] == AWAITING || (state[i] == STORING && verdict[i] == NONE);
            closing[i] = state[i] == STORING && age[i] >= CLOSE_TICKS;
        end
    end

    // REQUEST STEPS
    // A request is chosen in SELECT, its event is compared with every tag in
    // COMPARE, the slots it concerns are found in FIND, and the slot state
    // is written in APPLY. Requests that need no compare go from SELECT to
    // APPLY, and so does the frame start of the newest event while its slot
    // is storing. Slot state changes only in APPLY, so every request sees
    // the outcome of the one before, as if each took one cycle.
    localparam [1:0] SELECT = 2'd0, COMPARE = 2'd1, FIND = 2'd2, APPLY = 2'd3;
    localparam [2:0] KIND_RESET = 3'd0, KIND_CLOSE = 3'd1, KIND_START = 3'd2, KIND_DONE = 3'd3,
                     KIND_DECISION = 3'd4, KIND_TAKE = 3'd5, KIND_SENT = 3'd6;

    wire [1:0] step;
    wire [2:0] kind;
    wire [4:0] chosen;                      // column of a start or done, slot of a close
    wire       fast_join;
    wire       reset_handled, take_pending, sent_pending;
    wire       apply = step == APPLY;

    // Newest event with a frame start, and the slot that stores it
    wire [15:0] newest;
    wire        newest_valid, newest_stored;
    wire [4:0]  newest_slot, newest_age;

    // SELECT
    // Priority: algorithm reset, store close, frame start, column done,
    // decision, MAC take, MAC done
    wire reset_wanted = alg_reset_seen && !reset_handled;
    wire any_close = |closing;
    wire any_start = |start_request;
    wire any_done = |done_request;
    wire any_request = reset_wanted || any_close || any_start || any_done || decision_valid
                       || take_pending || sent_pending;

    reg [4:0] close_slot;
    reg [2:0] start_column, done_column;
    reg [COLUMNS-1:0] newest_match;

    always @* begin
        close_slot = 5'd0;
        for (i = SLOTS - 1; i >= 0; i = i - 1)
            if (closing[i]) close_slot = i[4:0];
        start_column = 3'd0;
        for (i = COLUMNS - 1; i >= 0; i = i - 1)
            if (start_request[i]) start_column = i[2:0];
        done_column = 3'd0;
        for (i = COLUMNS - 1; i >= 0; i = i - 1)
            if (done_request[i]) done_column = i[2:0];
        for (i = 0; i < COLUMNS; i = i + 1)
            newest_match[i] = start_event[16*i +: 16] == newest;
    end

    wire newest_storing = newest_valid && newest_stored && state[newest_slot] == STORING;

    reg [2:0] kind_chosen;
    reg [4:0] chosen_next;
    reg       fast_chosen;

    always @* begin
        kind_chosen = KIND_SENT;
        chosen_next = 5'd0;
        fast_chosen = 1'b0;
        if (reset_wanted)
            kind_chosen = KIND_RESET;
        else if (any_close) begin
            kind_chosen = KIND_CLOSE;
            chosen_next = close_slot;
        end else if (any_start) begin
            kind_chosen = KIND_START;
            chosen_next = {2'd0, start_column};
            fast_chosen = newest_match[start_column] && newest_storing;
        end else if (any_done) begin
            kind_chosen = KIND_DONE;
            chosen_next = {2'd0, done_column};
        end else if (decision_valid)
            kind_chosen = KIND_DECISION;
        else if (take_pending)
            kind_chosen = KIND_TAKE;
    end

    wire needs_compare = (kind_chosen == KIND_START && !fast_chosen) || kind_chosen == KIND_DECISION;
    wire [1:0] step_next = step == SELECT ? (!any_request ? SELECT : needs_compare ? COMPARE : APPLY) :
                           step == APPLY ? SELECT : step + 2'd1;

    tmr_reg #(.WIDTH(11)) step_register (
        .clk(clk),
        .reset(reset),
        .load(1'b1),
        .next({step_next,
               step == SELECT ? kind_chosen : kind,
               step == SELECT ? chosen_next : chosen,
               step == SELECT ? fast_chosen : fast_join}),
        .value({step, kind, chosen, fast_join})
    );

    // The event and decision of the request, held until APPLY
    reg [15:0] operand = 16'd0;
    reg        operand_accept = 1'b0;
    reg [31:0] operand_status = 32'd0;

    always @(posedge clk)
        if (step == SELECT) begin
            operand <= kind_chosen == KIND_START ? start_event[16*start_column +: 16] : decision[48:33];
            operand_accept <= decision[32];
            operand_status <= decision[31:0];
        end

    // COMPARE
    reg [SLOTS-1:0] equal = {SLOTS{1'b0}}, older = {SLOTS{1'b0}};
    reg [SLOTS-1:0] equal_now, older_now;
    reg [15:0] difference;

    always @* begin
        for (i = 0; i < SLOTS; i = i + 1) begin
            difference = operand - tag[i];
            equal_now[i] = difference == 16'd0;
            older_now[i] = difference != 16'd0 && !difference[15];
        end
    end

    always @(posedge clk)
        if (step == COMPARE) begin
            equal <= equal_now;
            older <= older_now;
        end

    // FIND
    reg [4:0] join_slot = 5'd0, match_slot = 5'd0, free_slot = 5'd0;
    reg       join_found = 1'b0, match_found = 1'b0, free_found = 1'b0, start_is_new = 1'b0;
    reg [SLOTS-1:0] orphan_mask = {SLOTS{1'b0}};
    wire [SLOTS-1:0] join_mask = is_storing & equal;
    wire [SLOTS-1:0] match_mask = undecided & equal;
    wire [15:0] newest_ahead = operand - newest;

    always @(posedge clk)
        if (step == FIND) begin
            join_found <= |join_mask;
            match_found <= |match_mask;
            free_found <= |is_free;
            orphan_mask <= undecided & older;
            start_is_new <= !newest_valid || (newest_ahead != 16'd0 && !newest_ahead[15]);
            for (i = SLOTS - 1; i >= 0; i = i - 1) begin
                if (join_mask[i]) join_slot <= i[4:0];
                if (match_mask[i]) match_slot <= i[4:0];
                if (is_free[i]) free_slot <= i[4:0];
            end
        end

    // APPLY
    wire do_reset    = apply && kind == KIND_RESET;
    wire do_close    = apply && kind == KIND_CLOSE;
    wire do_start    = apply && kind == KIND_START;
    wire do_done     = apply && kind == KIND_DONE;
    wire do_decision = apply && kind == KIND_DECISION;
    wire do_take     = apply && kind == KIND_TAKE;
    wire do_sent     = apply && kind == KIND_SENT;

    wire start_joins = do_start && (fast_join || join_found);
    // A frame start never takes a slot for an event that a slot still
    // awaits, which keeps one slot per event after the newest record lapses
    wire start_new   = do_start && !fast_join && !join_found && !match_found && start_is_new;
    wire start_takes = start_new && free_found && !alg_reset_seen;
    wire start_drops = start_new && !start_takes;
    wire [4:0] start_slot = fast_join ? newest_slot : start_takes ? free_slot : join_slot;
    wire decision_matches = do_decision && match_found;

    tmr_reg #(.WIDTH(28)) newest_register (
        .clk(clk),
        .reset(reset),
        .load(1'b1),
        .next({start_new ? operand : newest,
               start_new || (newest_valid && newest_age < CLOSE_TICKS),
               start_new ? start_takes : newest_stored,
               start_new ? free_slot : newest_slot,
               start_new ? 5'd0 : (tick && newest_age < CLOSE_TICKS) ? newest_age + 5'd1 : newest_age}),
        .value({newest, newest_valid, newest_stored, newest_slot, newest_age})
    );

    // COLUMN ASSIGNMENT
    wire [4:0] slot_of [0:COLUMNS-1];
    wire       joined  [0:COLUMNS-1];
    wire [4:0] done_slot = slot_of[chosen[2:0]];
    wire       done_joined = joined[chosen[2:0]];

    // MAC QUEUE
    wire [4:0] queue_head, queue_count;
    wire [4:0] queue_entry [0:SLOTS-1];
    reg        push;
    reg  [4:0] push_slot;
    wire [4:0] queue_tail_raw = queue_head + queue_count;
    wire [4:0] queue_tail = queue_tail_raw >= SLOTS ? queue_tail_raw - SLOTS : queue_tail_raw;
    wire [4:0] head_slot = queue_entry[queue_head];

    // NEXT SLOT STATE
    reg [7:0]       done_all;
    reg             missing_seen;

    always @* begin
        push = 1'b0;
        push_slot = 5'd0;
        missing_seen = 1'b0;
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
            done_all = done[i] | ((do_done && done_joined && done_slot == i[4:0]) ? (8'd1 << chosen[2:0]) : 8'd0);
            if (state[i] == STORING
                && ((do_close && chosen == i[4:0]) || (do_done && done_joined && done_slot == i[4:0]))) begin
                done_next[i] = done_all;
                if (do_close || done_all == ALL_COLUMNS) begin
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
                tag_next[i] = operand;
            end

            // decision
            if (do_decision && orphan_mask[i] && undecided[i]) begin
                if (state[i] == AWAITING)
                    state_next[i] = FREE;
                else
                    verdict_next[i] = REJECT;
            end
            if (decision_matches && match_slot == i[4:0]) begin
                if (state[i] == STORING)
                    verdict_next[i] = operand_accept ? ACCEPT : REJECT;
                else if (operand_accept) begin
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

        end
    end

    always @(posedge clk)
        if (decision_matches && operand_accept)
            status[match_slot] <= operand_status;

    // COLUMN REGISTERS
    // A store ends by its last column's done, which clears that column, or
    // by a close, which clears every column still joined to it.
    generate
        for (c = 0; c < COLUMNS; c = c + 1) begin : column
            wire this_start = do_start && chosen[2:0] == c;
            wire this_done = do_done && chosen[2:0] == c;
            wire joins = this_start && (start_joins || start_takes);

            tmr_reg #(.WIDTH(6)) column_register (
                .clk(clk),
                .reset(reset),
                .load(1'b1),
                .next(this_start ? {joins, start_slot} :
                      {joined[c] && !this_done && !(do_close && slot_of[c] == chosen), slot_of[c]}),
                .value({joined[c], slot_of[c]})
            );

            assign column_joined[c] = joined[c];
            assign column_slot[5*c +: 5] = slot_of[c];
        end
    endgenerate

    always @* begin
        start_ack = {COLUMNS{1'b0}};
        done_ack = {COLUMNS{1'b0}};
        if (do_start) start_ack[chosen[2:0]] = 1'b1;
        if (do_done) done_ack[chosen[2:0]] = 1'b1;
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

    tmr_reg #(.WIDTH(13)) queue_register (
        .clk(clk),
        .reset(reset),
        .load(1'b1),
        .next({do_take ? head_step : queue_head,
               queue_count + {4'd0, push} - {4'd0, do_take},
               (take_pending || (queue_take && queue_valid)) && !do_take,
               (sent_pending || send_done) && !do_sent,
               alg_reset_seen && (reset_handled || do_reset)}),
        .value({queue_head, queue_count, take_pending, sent_pending, reset_handled})
    );

    // The next slot is offered only after the last one's done is handled,
    // so that one slot at most is SENDING
    assign queue_valid = !reset && queue_count != 5'd0 && !take_pending && !sent_pending;
    assign queue_slot = head_slot;
    assign queue_event = tag[head_slot];
    assign queue_missing = ~done[head_slot];
    assign queue_status = status[head_slot];

    // COUNTS
    // The free slots and the orphans are counted a cycle late from
    // registered masks, off the request path.
    reg [SLOTS-1:0] free_kept = {SLOTS{1'b0}}, orphans_kept = {SLOTS{1'b0}};
    reg [4:0] free_total, orphan_total;

    always @* begin
        free_total = 5'd0;
        orphan_total = 5'd0;
        for (i = 0; i < SLOTS; i = i + 1) begin
            free_total = free_total + {4'd0, free_kept[i]};
            orphan_total = orphan_total + {4'd0, orphans_kept[i]};
        end
    end

    always @(posedge clk) begin
        free_kept <= is_free;
        orphans_kept <= do_decision ? orphan_mask & undecided : {SLOTS{1'b0}};
        free_slots <= free_total;
        count_drop <= !reset && start_drops;
        count_orphans <= reset ? 5'd0 : orphan_total;
        count_decision_dropped <= !reset && do_decision && !match_found;
        count_missing <= !reset && missing_seen;
        count_accept <= !reset && decision_matches && operand_accept;
    end
endmodule
