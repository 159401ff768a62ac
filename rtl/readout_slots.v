// Readout slot controller on clk_eth, one request at a time in steps.
module readout_slots #(
    parameter SLOTS = 22,
    parameter COLUMNS = 8,
    parameter STORES = 4,                   // stores open at once
    parameter TAG_BITS = 16,                // event number, as decisions carry it
    parameter STALE_EVENTS = 16,            // age at which an undecided slot no longer matches
    parameter CLOSE_TICKS = 20,             // store close after 20 ticks of 25 cycles
    parameter SAME_TICKS = 7,               // window for the other side of the newest event
    parameter TICK_CYCLES = 25
) (
    input  wire                   clk,
    input  wire                   reset,
    input  wire                   alg_reset_seen,

    // COLUMNS
    input  wire [COLUMNS-1:0]     start_request,
    input  wire [16*COLUMNS-1:0]  start_event,
    output wire [COLUMNS-1:0]     start_ack,
    input  wire [COLUMNS-1:0]     done_request,
    output wire [COLUMNS-1:0]     done_ack,
    output wire [COLUMNS-1:0]     column_joined,
    output wire [5*COLUMNS-1:0]   column_slot,

    // DECISIONS
    input  wire                   decision_valid,
    input  wire [15:0]            decision_event,
    input  wire                   decision_accept,
    input  wire [43:0]            decision_status,    // two codewords of 22 bits
    output reg                    decision_take = 1'b0,

    // MAC
    output wire                   queue_valid,
    output wire [4:0]             queue_slot,
    output reg  [15:0]            queue_event = 16'd0,
    output reg  [7:0]             queue_missing = 8'd0,
    output reg  [31:0]            queue_status = 32'd0,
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
    // QUEUED is 3 and STORING with a reject verdict 4, which only the
    // successor function needs
    localparam [2:0] FREE = 3'd0, STORING = 3'd1, AWAITING = 3'd2, STORING_ACCEPT = 3'd5, SENDING = 3'd6;
    localparam [1:0] HOLD = 2'd0, RELEASE = 2'd1, ACCEPT = 2'd2, ADVANCE = 2'd3;
    localparam [2:0] SELECT = 3'd0, OPERAND = 3'd1, COMPARE = 3'd2, FIND = 3'd3, DECIDE = 3'd4,
                     APPLY = 3'd5, REST = 3'd6;
    localparam [2:0] KIND_RESET = 3'd0, KIND_CLOSE = 3'd1, KIND_JOIN = 3'd2, KIND_START = 3'd3,
                     KIND_DONE = 3'd4, KIND_DECISION = 3'd5, KIND_TAKE = 3'd6, KIND_SENT = 3'd7;
    localparam [COLUMNS-1:0] ALL_COLUMNS = {COLUMNS{1'b1}};
    localparam [COLUMNS-1:0] LEFT_COLUMNS = {{COLUMNS/2{1'b0}}, {COLUMNS/2{1'b1}}};

    genvar s, c, e;
    integer i;

    // A slot's state after an action. RELEASE frees an awaiting slot and
    // gives a storing one a reject verdict, ACCEPT queues an awaiting slot
    // or notes the verdict, and ADVANCE moves a slot on along its life. The
    // codes are chosen so that each bit of the result depends on four
    // inputs, which holds only for the states each action is given: RELEASE
    // and ACCEPT never reach a free, queued or sending slot, and ADVANCE
    // never reaches an awaiting one.
    function [2:0] successor(input [1:0] action, input [2:0] state);
        reg [3:0] low, middle, high;
        begin
            low = {action, state[2], state[0]};
            middle = {action, state[1], state[0]};
            high = {action, state[2], state[1]};
            successor[0] = low == 4'b0001 || low == 4'b0011 || low == 4'b1000 || low == 4'b1001
                           || low == 4'b1100 || low == 4'b1111;
            successor[1] = middle == 4'b0010 || middle == 4'b0011 || middle == 4'b1010 || middle == 4'b1101
                           || middle == 4'b1111;
            successor[2] = high == 4'b0010 || high == 4'b0011 || high == 4'b0100 || high == 4'b0110
                           || high == 4'b1000 || high == 4'b1101;
        end
    endfunction

    // Five-bit increment in LUTs, which is smaller than a carry chain at
    // this width
    function [4:0] incremented(input [4:0] value);
        integer n;
        reg carry;
        begin
            carry = 1'b1;
            for (n = 0; n < 5; n = n + 1) begin
                incremented[n] = value[n] ^ carry;
                carry = carry & value[n];
            end
        end
    endfunction

    function [SLOTS-1:0] first_slot(input [SLOTS-1:0] mask);
        first_slot = mask & (~mask + {{SLOTS-1{1'b0}}, 1'b1});
    endfunction

    function [4:0] slot_number(input [SLOTS-1:0] onehot);
        integer n;
        begin
            slot_number = 5'd0;
            for (n = 0; n < SLOTS; n = n + 1)
                if (onehot[n])
                    slot_number = slot_number | n[4:0];
        end
    endfunction

    function [SLOTS-1:0] slot_onehot(input [4:0] number);
        integer n;
        begin
            for (n = 0; n < SLOTS; n = n + 1)
                slot_onehot[n] = number == n[4:0];
        end
    endfunction

    // SLOT STATE
    // Per slot the state, its event number and its age in new events, held
    // at STALE_EVENTS
    wire [2:0]          state [0:SLOTS-1];
    wire [TAG_BITS-1:0] tag   [0:SLOTS-1];
    wire [SLOTS-1:0]    repeated;           // an older undecided slot held the number
    wire [4:0]          age   [0:SLOTS-1];
    reg                 newest_load = 1'b0;
    reg  [1:0]          action [0:SLOTS-1];
    reg  [SLOTS-1:0]    tag_load = {SLOTS{1'b0}};
    reg  [TAG_BITS-1:0] operand_tag = {TAG_BITS{1'b0}};
    reg                 operand_repeated = 1'b0;

    generate
        for (s = 0; s < SLOTS; s = s + 1) begin : slot
            initial action[s] = HOLD;

            tmr_reg #(.WIDTH(3)) state_register (
                .clk(clk),
                .reset(reset),
                .load(1'b1),
                .next(successor(action[s], state[s])),
                .value(state[s])
            );

            tmr_reg #(.WIDTH(TAG_BITS + 1)) tag_register (
                .clk(clk),
                .reset(reset),
                .load(tag_load[s]),
                .next({operand_repeated, operand_tag}),
                .value({repeated[s], tag[s]})
            );

            tmr_reg #(.WIDTH(5)) age_register (
                .clk(clk),
                .reset(reset),
                .load(tag_load[s] || (newest_load && age[s] < STALE_EVENTS)),
                .next(tag_load[s] ? 5'd0 : incremented(age[s])),
                .value(age[s])
            );
        end
    endgenerate

    // SLOT VIEWS
    // Registered every cycle. Slot state changes only in APPLY, and REST,
    // SELECT and FIND follow it, so FIND reads views at least two cycles
    // after the state and DECIDE at least three.
    reg [SLOTS-1:0] free_view = {SLOTS{1'b0}}, undecided_view = {SLOTS{1'b0}};
    reg [SLOTS-1:0] awaiting_view = {SLOTS{1'b0}}, accepted_view = {SLOTS{1'b0}};
    reg [SLOTS-1:0] sending_view = {SLOTS{1'b0}}, free_first = {SLOTS{1'b0}};
    reg [SLOTS-1:0] stale_view = {SLOTS{1'b0}};
    reg [4:0]       age_view [0:SLOTS-1];
    reg [4:0]       free_number = 5'd0;
    reg             free_any = 1'b0;

    always @(posedge clk) begin : slot_views
        integer n;
        for (n = 0; n < SLOTS; n = n + 1) begin
            free_view[n] <= state[n] == FREE;
            undecided_view[n] <= state[n] == STORING || state[n] == AWAITING;
            awaiting_view[n] <= state[n] == AWAITING;
            accepted_view[n] <= state[n] == STORING_ACCEPT;
            sending_view[n] <= state[n] == SENDING;
            stale_view[n] <= age[n] >= STALE_EVENTS;
            age_view[n] <= age[n];
        end
        free_first <= first_slot(free_view);
        free_any <= |free_view;
        free_number <= slot_number(free_first);
    end

    // AGE TICK
    // The tick flag is set in the cycle after the count reaches its end
    wire [4:0] tick_count;
    wire       tick;

    tmr_reg #(.WIDTH(6)) tick_register (
        .clk(clk),
        .reset(reset),
        .load(1'b1),
        .next({tick_count == TICK_CYCLES - 1 ? 5'd0 : incremented(tick_count), tick_count == TICK_CYCLES - 1}),
        .value({tick_count, tick})
    );

    // OPEN STORES
    // A storing slot has an entry with its slot, age and the columns that
    // are done
    wire                entry_valid [0:STORES-1];
    wire [4:0]          entry_slot  [0:STORES-1];
    wire [COLUMNS-1:0]  entry_done  [0:STORES-1];
    wire [4:0]          entry_age   [0:STORES-1];
    reg  [STORES-1:0]   entry_load = {STORES{1'b0}};
    reg                 entry_next_valid = 1'b0, entry_new = 1'b0;
    reg  [4:0]          entry_next_slot = 5'd0;
    reg  [COLUMNS-1:0]  entry_next_done = {COLUMNS{1'b0}};
    reg  [STORES-1:0]   closing_view = {STORES{1'b0}}, entry_free_first = {STORES{1'b0}};
    reg  [1:0]          close_number, entry_free_number = 2'd0;
    reg                 entry_free_any = 1'b0;
    reg  [STORES-1:0]   entry_free_mask;

    generate
        for (e = 0; e < STORES; e = e + 1) begin : store
            // The close follows within a few requests of age 20, long before
            // the age could wrap, and the age of a free entry is not read
            wire [4:0] aged = tick ? incremented(entry_age[e]) : entry_age[e];

            tmr_reg #(.WIDTH(6 + COLUMNS)) entry_register (
                .clk(clk),
                .reset(reset),
                .load(entry_load[e]),
                .next({entry_next_valid, entry_next_slot, entry_next_done}),
                .value({entry_valid[e], entry_slot[e], entry_done[e]})
            );

            tmr_reg #(.WIDTH(5)) age_register (
                .clk(clk),
                .reset(reset),
                .load(1'b1),
                .next(entry_load[e] && entry_new ? 5'd0 : aged),
                .value(entry_age[e])
            );
        end
    endgenerate

    always @* begin
        close_number = 2'd0;
        for (i = STORES - 1; i >= 0; i = i - 1)
            if (closing_view[i]) close_number = i[1:0];
        for (i = 0; i < STORES; i = i + 1)
            entry_free_mask[i] = !entry_valid[i];
    end

    always @(posedge clk) begin : store_views
        integer n;
        for (n = 0; n < STORES; n = n + 1)
            closing_view[n] <= entry_valid[n] && entry_age[n] >= CLOSE_TICKS;
        entry_free_first <= entry_free_mask & (~entry_free_mask + {{STORES-1{1'b0}}, 1'b1});
        entry_free_any <= |entry_free_mask;
        entry_free_number <= entry_free_mask[0] ? 2'd0 : entry_free_mask[1] ? 2'd1 :
                             entry_free_mask[2] ? 2'd2 : 2'd3;
    end

    // COLUMNS
    // Each column keeps whether it joined a store, and its slot and entry
    wire               joined       [0:COLUMNS-1];
    wire [4:0]         slot_of      [0:COLUMNS-1];
    wire [1:0]         entry_of     [0:COLUMNS-1];
    reg  [COLUMNS-1:0] column_load = {COLUMNS{1'b0}};
    reg  [COLUMNS-1:0] column_next_joined = {COLUMNS{1'b0}};
    reg  [4:0]         column_next_slot = 5'd0;
    reg  [1:0]         column_next_entry = 2'd0;

    generate
        for (c = 0; c < COLUMNS; c = c + 1) begin : column
            tmr_reg #(.WIDTH(8)) column_register (
                .clk(clk),
                .reset(reset),
                .load(column_load[c]),
                .next({column_next_joined[c],
                       column_next_joined[c] ? column_next_slot : slot_of[c],
                       column_next_joined[c] ? column_next_entry : entry_of[c]}),
                .value({joined[c], slot_of[c], entry_of[c]})
            );

            assign column_joined[c] = joined[c];
            assign column_slot[5*c +: 5] = slot_of[c];
        end
    endgenerate

    // NEWEST EVENT
    // The newest event with a frame start, where it is stored, and ticks
    // since, and the sides that presented it. The record lapses after
    // CLOSE_TICKS ticks without a new event, so a frame start after a long
    // gap is never taken for the other side of an old event.
    wire [15:0] newest;
    wire        newest_valid, newest_stored;
    wire [1:0]  newest_entry, newest_sides;
    wire [4:0]  newest_slot, newest_age;
    reg         newest_next_stored = 1'b0;
    reg  [1:0]  side_mark = 2'b00;
    reg  [15:0] operand = 16'd0;

    tmr_reg #(.WIDTH(32)) newest_register (
        .clk(clk),
        .reset(reset),
        .load(1'b1),
        .next(newest_load ? {operand, 1'b1, newest_next_stored, entry_free_number, free_number, 5'd0, side_mark}
                          : {newest, newest_valid && newest_age < CLOSE_TICKS, newest_stored, newest_entry,
                             newest_slot, tick && newest_age < CLOSE_TICKS ? incremented(newest_age) : newest_age,
                             newest_sides | side_mark}),
        .value({newest, newest_valid, newest_stored, newest_entry, newest_slot, newest_age, newest_sides})
    );

    // A column's event is compared with the newest one a cycle after its
    // request rises, so a join waits for both to be registered. A side that
    // presented the newest event never joins it again, because its next
    // event can carry the same number after the upstream numbering moved.
    wire [COLUMNS-1:0] presented = {{COLUMNS/2{newest_sides[1]}}, {COLUMNS/2{newest_sides[0]}}};
    reg  [COLUMNS-1:0] start_kept = {COLUMNS{1'b0}}, newest_match = {COLUMNS{1'b0}};
    reg                newest_storing = 1'b0;

    always @(posedge clk) begin : column_views
        integer n;
        start_kept <= start_request;
        for (n = 0; n < COLUMNS; n = n + 1)
            newest_match[n] <= start_event[16*n +: 16] == newest && !presented[n];
        newest_storing <= newest_valid && newest_stored && entry_valid[newest_entry];
    end

    // MAC QUEUE
    // Slot numbers in the order of their accepts
    wire [4:0]       queue_head, queue_count;
    wire [4:0]       queue_entry [0:SLOTS-1];
    wire             take_pending, sent_pending, reset_handled;
    reg  [SLOTS-1:0] push_load = {SLOTS{1'b0}};
    reg  [4:0]       push_slot = 5'd0;
    reg              push = 1'b0, pop = 1'b0, sent_handled = 1'b0;

    generate
        for (s = 0; s < SLOTS; s = s + 1) begin : queue
            tmr_reg #(.WIDTH(5)) entry_register (
                .clk(clk),
                .reset(reset),
                .load(push_load[s]),
                .next(push_slot),
                .value(queue_entry[s])
            );
        end
    endgenerate

    // Head slot in two registered stages and tail position in three
    reg  [4:0]       head_group [0:3];
    reg  [4:0]       head_slot = 5'd0, tail_number = 5'd0;
    reg  [5:0]       tail_raw = 6'd0;
    reg  [SLOTS-1:0] tail_onehot = {SLOTS{1'b0}};
    wire [4:0]       queue_padded [0:31];

    generate
        for (s = 0; s < 32; s = s + 1) begin : padded
            if (s < SLOTS) begin : used
                assign queue_padded[s] = queue_entry[s];
            end else begin : unused
                assign queue_padded[s] = 5'd0;
            end
        end
    endgenerate

    always @(posedge clk) begin : queue_views
        integer n;
        for (n = 0; n < 4; n = n + 1)
            head_group[n] <= queue_padded[{n[1:0], queue_head[2:0]}];
        head_slot <= head_group[queue_head[4:3]];
        tail_raw <= {1'b0, queue_head} + {1'b0, queue_count};
        tail_number <= tail_raw >= SLOTS ? tail_raw[4:0] - SLOTS[4:0] : tail_raw[4:0];
        tail_onehot <= slot_onehot(tail_number);
    end

    // REQUEST
    // {step, kind, index, column mask, head moved in the last four cycles}
    wire [2:0]         step, kind, index;
    wire [COLUMNS-1:0] column_mask;
    wire [3:0]         applied;

    // SELECT
    // Priority: algorithm reset, store close, frame start, column done,
    // decision, MAC take, MAC done. Frame starts of the newest event while
    // it is storing join together without a compare. A frame start takes
    // the requesting columns of the lower side, which present one event,
    // and a done takes every requesting column.
    wire               reset_wanted = alg_reset_seen && !reset_handled;
    wire [COLUMNS-1:0] start_ready = start_request & start_kept;
    wire [COLUMNS-1:0] join_ready = start_ready & newest_match & {COLUMNS{newest_storing}};
    wire [COLUMNS-1:0] start_side = start_ready & (|(start_ready & LEFT_COLUMNS) ? LEFT_COLUMNS : ~LEFT_COLUMNS);
    reg  [2:0]         kind_chosen, index_chosen, start_column, done_column;
    reg                any_request;

    always @* begin
        start_column = 3'd0;
        for (i = COLUMNS - 1; i >= 0; i = i - 1)
            if (start_ready[i]) start_column = i[2:0];
        done_column = 3'd0;
        for (i = COLUMNS - 1; i >= 0; i = i - 1)
            if (done_request[i]) done_column = i[2:0];

        any_request = 1'b1;
        kind_chosen = KIND_SENT;
        index_chosen = 3'd0;
        if (reset_wanted)
            kind_chosen = KIND_RESET;
        else if (|closing_view) begin
            kind_chosen = KIND_CLOSE;
            index_chosen = {1'b0, close_number};
        end else if (|join_ready)
            kind_chosen = KIND_JOIN;
        else if (|start_ready) begin
            kind_chosen = KIND_START;
            index_chosen = start_column;
        end else if (|done_request) begin
            kind_chosen = KIND_DONE;
            index_chosen = done_column;
        end else if (decision_valid)
            kind_chosen = KIND_DECISION;
        else if (take_pending)
            kind_chosen = KIND_TAKE;
        else if (!sent_pending)
            any_request = 1'b0;
    end

    wire long_request = kind_chosen == KIND_START || kind_chosen == KIND_DECISION || kind_chosen == KIND_DONE
                        || kind_chosen == KIND_CLOSE;
    reg  [2:0] step_next;

    always @* begin
        case (step)
            SELECT:  step_next = !any_request ? SELECT : long_request ? OPERAND : FIND;
            OPERAND: step_next = COMPARE;
            COMPARE: step_next = FIND;
            FIND:    step_next = DECIDE;
            DECIDE:  step_next = APPLY;
            APPLY:   step_next = REST;
            default: step_next = SELECT;
        endcase
    end

    tmr_reg #(.WIDTH(13 + COLUMNS)) request_register (
        .clk(clk),
        .reset(reset),
        .load(1'b1),
        .next({step_next,
               step == SELECT ? kind_chosen : kind,
               step == SELECT ? index_chosen : index,
               step == SELECT ? (|join_ready ? join_ready : |start_ready ? start_side : done_request) : column_mask,
               applied[2:0], pop || (push && queue_count == 5'd0)}),
        .value({step, kind, index, column_mask, applied})
    );

    // The chosen column of a frame start, one-hot, for the operand select
    reg [COLUMNS-1:0] start_chosen = {COLUMNS{1'b0}};
    reg               start_operand = 1'b0;
    reg               target_end = 1'b0, target_free = 1'b0, target_head = 1'b0, target_sending = 1'b0;
    reg [15:0]        start_selected;

    // OPERAND and COMPARE only load pipeline registers, so they follow
    // single copies of the step, which keeps the step's voter off those
    // wide enables. Slot state still changes only under the triplicated
    // step.
    reg operand_step = 1'b0, compare_step = 1'b0;

    always @(posedge clk) begin
        if (step == SELECT) begin
            start_chosen <= start_ready & (~start_ready + {{COLUMNS-1{1'b0}}, 1'b1});
            start_operand <= kind_chosen == KIND_START;
            target_end <= kind_chosen == KIND_CLOSE || kind_chosen == KIND_DONE;
            target_free <= kind_chosen == KIND_START;
            target_head <= kind_chosen == KIND_TAKE;
            target_sending <= kind_chosen == KIND_SENT;
        end
        operand_step <= step == SELECT && any_request && long_request;
        compare_step <= operand_step;
    end

    always @* begin
        start_selected = 16'd0;
        for (i = 0; i < COLUMNS; i = i + 1)
            start_selected = start_selected | (start_event[16*i +: 16] & {16{start_chosen[i]}});
    end

    // OPERAND
    // A done or a close looks up its store entry here and in COMPARE
    reg        operand_accept = 1'b0;
    reg  [1:0] end_entry = 2'd0;
    reg  [4:0] end_slot = 5'd0;
    reg  [COLUMNS-1:0] done_now = {COLUMNS{1'b0}};
    reg        end_joined = 1'b0, done_operand = 1'b0;
    reg  [COLUMNS-1:0] done_group = {COLUMNS{1'b0}};
    reg  [COLUMNS-1:0] group_now;

    always @(posedge clk)
        if (operand_step) begin
            operand <= start_operand ? start_selected : decision_event;
            operand_accept <= decision_accept;
            end_entry <= kind == KIND_CLOSE ? index[1:0] : entry_of[index];
            end_joined <= kind == KIND_CLOSE || joined[index];
            done_operand <= kind == KIND_DONE;
        end

    // A done takes every requesting column that is in the chosen column's
    // store, or like it in none. The others wait for a later request.
    always @* begin
        for (i = 0; i < COLUMNS; i = i + 1)
            group_now[i] = done_operand && column_mask[i] && joined[i] == end_joined
                           && (!end_joined || entry_of[i] == end_entry);
    end

    always @(posedge clk)
        if (compare_step) begin
            end_slot <= entry_slot[end_entry];
            done_now <= entry_done[end_entry] | group_now;
            done_group <= group_now;
        end

    // COMPARE
    // Slots that share a number are told apart by the repeated flag, so a
    // decision takes the one whose number was not held when it was taken
    reg  [SLOTS-1:0]    older = {SLOTS{1'b0}}, undecided_equal = {SLOTS{1'b0}}, undecided_first = {SLOTS{1'b0}};
    reg  [SLOTS-1:0]    equal_now, older_now;
    reg                 newest_missing = 1'b0, newest_equal = 1'b0, newest_later = 1'b0;
    reg                 newest_presented = 1'b0, newest_recent = 1'b0;
    reg  [TAG_BITS-1:0] difference;
    wire [15:0]         newest_ahead = operand - newest;

    always @* begin
        for (i = 0; i < SLOTS; i = i + 1) begin
            // The match takes its upper bits from the window's subtractor and
            // compares only the lower seven directly, which saves a comparator
            // without putting the whole carry chain in front of the match
            difference = operand[TAG_BITS-1:0] - tag[i];
            equal_now[i] = difference[TAG_BITS-1:7] == {TAG_BITS-7{1'b0}} && operand[6:0] == tag[i][6:0];
            older_now[i] = !equal_now[i] && difference[TAG_BITS-1:7] == {TAG_BITS-7{1'b0}};
        end
    end

    always @(posedge clk)
        if (compare_step) begin
            older <= older_now;
            undecided_equal <= undecided_view & ~stale_view & equal_now;
            undecided_first <= undecided_view & ~stale_view & equal_now & ~repeated;
            newest_missing <= !newest_valid;
            newest_equal <= operand == newest;
            newest_later <= newest_ahead[15];
            newest_presented <= |(column_mask & presented);
            newest_recent <= newest_age < SAME_TICKS;
        end

    // FIND
    // The slots a request concerns. A store ends at a close or at the done
    // of its last column. The flags for DECIDE are set only in this step,
    // so they stand for exactly one DECIDE.
    reg [SLOTS-1:0]   match_first = {SLOTS{1'b0}}, orphans = {SLOTS{1'b0}}, target = {SLOTS{1'b0}};
    reg [4:0]         matched_age = 5'd0, matched_age_now, first_age, equal_age;
    reg               match_any = 1'b0, match_awaiting = 1'b0, end_accepted = 1'b0, newest_mark = 1'b0;
    reg               deciding_reset = 1'b0, deciding_decision = 1'b0, deciding_join = 1'b0;
    reg               deciding_start = 1'b0, deciding_done = 1'b0, deciding_take = 1'b0;
    reg               deciding_sent = 1'b0, deciding_entry = 1'b0, advances = 1'b0, ends = 1'b0;
    reg               start_new = 1'b0, start_takes = 1'b0, start_joins = 1'b0;
    reg               find_step = 1'b0;
    wire              finding = step == FIND;
    wire [SLOTS-1:0]  match_choice = |undecided_first ? undecided_first : undecided_equal;
    // A frame start is the other side of the newest event when it carries
    // that number and its side has not presented that event. From that
    // side, a lower number within SAME_TICKS of the newest event comes from
    // a side out of step and writes nothing. Every other frame start is a
    // new event, whatever its number.
    wire              same_event = !newest_missing && newest_equal && !newest_presented;
    wire              start_is_new = newest_missing || newest_presented
                                     || (!newest_equal && !(newest_recent && newest_later));
    wire              new_found = kind == KIND_START && start_is_new;
    wire              end_found = kind == KIND_CLOSE || (kind == KIND_DONE && end_joined && done_now == ALL_COLUMNS);

    // The FIND registers other than the DECIDE flags follow a single copy
    // of the step, as OPERAND and COMPARE do
    always @* begin
        // Both candidate ages are formed before the choice, to keep the OR of
        // undecided_first out of the AND-OR tree
        first_age = 5'd0;
        equal_age = 5'd0;
        for (i = 0; i < SLOTS; i = i + 1) begin
            first_age = first_age | (age_view[i] & {5{undecided_first[i]}});
            equal_age = equal_age | (age_view[i] & {5{undecided_equal[i]}});
        end
        matched_age_now = |undecided_first ? first_age : equal_age;
    end

    always @(posedge clk)
        find_step <= compare_step || (step == SELECT && any_request && !long_request);

    always @(posedge clk) begin
        if (find_step) begin
            match_first <= first_slot(match_choice);
            match_any <= |undecided_equal;
            match_awaiting <= |(awaiting_view & match_choice);
            matched_age <= matched_age_now;
            orphans <= undecided_view & ~undecided_equal & (stale_view | (older & {SLOTS{!(|undecided_equal)}}));
            end_accepted <= accepted_view[end_slot];
            target <= (slot_onehot(end_slot) & {SLOTS{target_end}}) | (free_first & {SLOTS{target_free}})
                      | (slot_onehot(head_slot) & {SLOTS{target_head}}) | (sending_view & {SLOTS{target_sending}});
        end
        deciding_reset <= finding && kind == KIND_RESET;
        deciding_decision <= finding && kind == KIND_DECISION;
        deciding_join <= finding && kind == KIND_JOIN;
        deciding_start <= finding && kind == KIND_START;
        deciding_done <= finding && kind == KIND_DONE;
        deciding_take <= finding && kind == KIND_TAKE;
        deciding_sent <= finding && kind == KIND_SENT;
        deciding_entry <= finding && (kind == KIND_DONE || kind == KIND_CLOSE) && end_joined;
        ends <= finding && end_found;
        advances <= finding && (end_found || kind == KIND_TAKE || kind == KIND_SENT);
        start_new <= finding && new_found;
        start_takes <= finding && new_found && free_any && entry_free_any && !alg_reset_seen;
        start_joins <= finding && kind == KIND_START && same_event && newest_storing;
        newest_mark <= finding && (kind == KIND_JOIN || (kind == KIND_START && same_event));
    end

    // DECIDE
    // Everything APPLY writes is registered here, so APPLY only loads. A
    // decision that matches a slot releases every undecided slot stored
    // before it, which the ages order without reference to the numbers.
    wire [4:0] match_slot = slot_number(match_first);
    reg  [SLOTS-1:0] stored_before, released;

    always @* begin
        for (i = 0; i < SLOTS; i = i + 1)
            stored_before[i] = match_any && undecided_view[i] && !match_first[i] && age_view[i] > matched_age;
        released = orphans | stored_before;
    end

    wire       pushes = (deciding_decision && operand_accept && match_awaiting) || (ends && end_accepted);
    reg  [21:0] event_code = 22'd0;
    reg  [12:0] missing_code = 13'd0;
    reg  [4:0]  event_address = 5'd0, missing_address = 5'd0, status_address = 5'd0;
    reg         event_write = 1'b0, missing_write = 1'b0, status_write = 1'b0;
    reg  [COLUMNS-1:0] start_ack_mask = {COLUMNS{1'b0}}, done_ack_mask = {COLUMNS{1'b0}};
    reg  [SLOTS-1:0] orphans_released = {SLOTS{1'b0}};
    reg         drop_seen = 1'b0, decision_unmatched = 1'b0, missing_seen = 1'b0, accept_seen = 1'b0;
    wire [35:0] event_encoded, missing_encoded;

    secded_encode event_encoder (.data({13'd0, operand}), .code(event_encoded));
    secded_encode missing_encoder (.data({21'd0, ~done_now}), .code(missing_encoded));

    always @(posedge clk) begin : decide
        integer n;
        for (n = 0; n < SLOTS; n = n + 1) begin
            action[n] <= HOLD;
            if (deciding_reset && (undecided_view[n] || accepted_view[n]))
                action[n] <= RELEASE;
            else if (deciding_decision && (released[n] || (match_first[n] && !operand_accept)))
                action[n] <= RELEASE;
            else if (deciding_decision && match_first[n])
                action[n] <= ACCEPT;
            else if ((advances || start_takes) && target[n])
                action[n] <= ADVANCE;
        end

        tag_load <= start_takes ? free_first : {SLOTS{1'b0}};
        operand_tag <= operand[TAG_BITS-1:0];
        operand_repeated <= match_any;

        // store entries
        entry_load <= start_takes ? entry_free_first : deciding_entry ? 4'd1 << end_entry : {STORES{1'b0}};
        entry_next_valid <= start_takes || !ends;
        entry_next_slot <= start_takes ? free_number : end_slot;
        entry_next_done <= start_takes ? {COLUMNS{1'b0}} : done_now;
        entry_new <= start_takes;

        // columns
        for (n = 0; n < COLUMNS; n = n + 1) begin
            column_load[n] <= ((deciding_join || deciding_start) && column_mask[n]) || (deciding_done && done_group[n])
                              || (ends && joined[n] && entry_of[n] == end_entry);
            column_next_joined[n] <= deciding_join || start_joins || start_takes;
        end
        column_next_slot <= deciding_join || start_joins ? newest_slot : free_number;
        column_next_entry <= deciding_join || start_joins ? newest_entry : entry_free_number;

        newest_load <= start_new;
        newest_next_stored <= start_takes;
        side_mark <= start_new || newest_mark ? {|(column_mask & ~LEFT_COLUMNS), |(column_mask & LEFT_COLUMNS)} : 2'b00;

        // MAC queue
        push <= pushes;
        push_slot <= deciding_decision ? match_slot : end_slot;
        push_load <= pushes ? tail_onehot : {SLOTS{1'b0}};
        pop <= deciding_take;
        sent_handled <= deciding_sent;

        // slot data
        event_write <= start_takes;
        event_address <= free_number;
        event_code <= event_encoded[21:0];
        missing_write <= ends;
        missing_address <= end_slot;
        missing_code <= missing_encoded[12:0];
        status_write <= deciding_decision && operand_accept && match_any;
        status_address <= match_slot;

        // acknowledgements and counts
        start_ack_mask <= deciding_join || deciding_start ? column_mask : {COLUMNS{1'b0}};
        done_ack_mask <= deciding_done ? done_group : {COLUMNS{1'b0}};
        decision_take <= deciding_decision;
        orphans_released <= deciding_decision ? released : {SLOTS{1'b0}};
        drop_seen <= start_new && !start_takes;
        decision_unmatched <= deciding_decision && !match_any;
        missing_seen <= ends && done_now != ALL_COLUMNS;
        accept_seen <= deciding_decision && operand_accept && match_any;
    end

    assign start_ack = start_ack_mask;
    assign done_ack = done_ack_mask;

    // APPLY
    wire [4:0] head_step = queue_head == SLOTS - 1 ? 5'd0 : incremented(queue_head);

    tmr_reg #(.WIDTH(13)) queue_register (
        .clk(clk),
        .reset(reset),
        .load(1'b1),
        .next({pop ? head_step : queue_head,
               queue_count + {4'd0, push} - {4'd0, pop},
               (take_pending || (queue_take && queue_valid)) && !pop,
               (sent_pending || send_done) && !sent_handled,
               alg_reset_seen && (reset_handled || step == APPLY && kind == KIND_RESET)}),
        .value({queue_head, queue_count, take_pending, sent_pending, reset_handled})
    );

    // SLOT DATA
    // Event number, missing columns and link status of each slot, each
    // under its own code, read for the queue head
    wire [21:0] event_stored, status_high_stored, status_low_stored;
    wire [12:0] missing_stored;
    reg  [21:0] event_read = 22'd0, status_high_read = 22'd0, status_low_read = 22'd0;
    reg  [12:0] missing_read = 13'd0;
    wire [28:0] event_decoded, missing_decoded, status_high_decoded, status_low_decoded;

    readout_slot_memory #(.WIDTH(22)) event_memory (
        .clk(clk), .write(event_write), .write_address(event_address), .write_data(event_code),
        .read_address(head_slot), .read_data(event_stored));
    readout_slot_memory #(.WIDTH(13)) missing_memory (
        .clk(clk), .write(missing_write), .write_address(missing_address), .write_data(missing_code),
        .read_address(head_slot), .read_data(missing_stored));
    readout_slot_memory #(.WIDTH(44)) status_memory (
        .clk(clk), .write(status_write), .write_address(status_address), .write_data(decision_status),
        .read_address(head_slot), .read_data({status_high_stored, status_low_stored}));

    secded_decode event_decoder (.code({14'd0, event_read}), .data(event_decoded),
                                 .corrected(), .uncorrectable());
    secded_decode missing_decoder (.code({23'd0, missing_read}), .data(missing_decoded),
                                   .corrected(), .uncorrectable());
    secded_decode status_high_decoder (.code({14'd0, status_high_read}), .data(status_high_decoded),
                                       .corrected(), .uncorrectable());
    secded_decode status_low_decoder (.code({14'd0, status_low_read}), .data(status_low_decoded),
                                      .corrected(), .uncorrectable());

    always @(posedge clk) begin
        event_read <= event_stored;
        missing_read <= missing_stored;
        status_high_read <= status_high_stored;
        status_low_read <= status_low_stored;
        queue_event <= event_decoded[15:0];
        queue_missing <= missing_decoded[7:0];
        queue_status <= {status_high_decoded[15:0], status_low_decoded[15:0]};
    end

    // The head slot and its data settle four cycles after the head moves,
    // and the MAC is offered the next slot only after the done of the last
    // one has been handled
    assign queue_valid = !reset && queue_count != 5'd0 && !take_pending && !sent_pending && applied == 4'd0;
    assign queue_slot = head_slot;

    // COUNTS
    // The free slots and the orphans are counted from registered masks in
    // three stages (groups of four, pairs of groups, total), off the
    // request path.
    wire [23:0] free_padded = {2'b00, free_view};
    wire [23:0] orphans_padded = {2'b00, orphans_released};
    reg  [2:0]  free_group [0:5];
    reg  [2:0]  orphan_group [0:5];
    reg  [3:0]  free_pair [0:2];
    reg  [3:0]  orphan_pair [0:2];

    always @(posedge clk) begin : count_stages
        integer n;
        for (n = 0; n < 6; n = n + 1) begin
            free_group[n] <= {2'd0, free_padded[4*n]} + {2'd0, free_padded[4*n+1]}
                             + {2'd0, free_padded[4*n+2]} + {2'd0, free_padded[4*n+3]};
            orphan_group[n] <= {2'd0, orphans_padded[4*n]} + {2'd0, orphans_padded[4*n+1]}
                               + {2'd0, orphans_padded[4*n+2]} + {2'd0, orphans_padded[4*n+3]};
        end
        for (n = 0; n < 3; n = n + 1) begin
            free_pair[n] <= {1'b0, free_group[2*n]} + {1'b0, free_group[2*n+1]};
            orphan_pair[n] <= {1'b0, orphan_group[2*n]} + {1'b0, orphan_group[2*n+1]};
        end
    end

    always @(posedge clk) begin
        free_slots <= {1'b0, free_pair[0]} + {1'b0, free_pair[1]} + {1'b0, free_pair[2]};
        count_drop <= !reset && drop_seen;
        count_orphans <= reset ? 5'd0 : {1'b0, orphan_pair[0]} + {1'b0, orphan_pair[1]} + {1'b0, orphan_pair[2]};
        count_decision_dropped <= !reset && decision_unmatched;
        count_missing <= !reset && missing_seen;
        count_accept <= !reset && accept_seen;
    end
endmodule

// Per-slot data in distributed RAM, written once per use of the slot and
// read at the queue head.
module readout_slot_memory #(
    parameter WIDTH = 22
) (
    input  wire             clk,
    input  wire             write,
    input  wire [4:0]       write_address,
    input  wire [WIDTH-1:0] write_data,
    input  wire [4:0]       read_address,
    output wire [WIDTH-1:0] read_data
);
    reg [WIDTH-1:0] memory [0:31];
    integer n;

    initial
        for (n = 0; n < 32; n = n + 1)
            memory[n] = {WIDTH{1'b0}};

    always @(posedge clk)
        if (write)
            memory[write_address] <= write_data;

    assign read_data = memory[read_address];
endmodule
