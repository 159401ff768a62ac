// Accept sampling and decision FIFO from the algorithm domain to clk_eth.
module readout_decision (
    input  wire        clk_alg,
    input  wire        reset_alg,
    input  wire        accept,                  // pin
    input  wire        frame_start,
    input  wire [15:0] frame_event,
    input  wire        scan_start,
    input  wire [15:0] scan_event,
    input  wire [31:0] scan_link_status,
    input  wire [3:0]  staged_accept_latency,   // clk_hk
    input  wire [15:0] target_event,            // clk_hk
    input  wire        config_pending,          // clk_hk
    output reg         latency_settled = 1'b1,
    output reg         latency_reject = 1'b0,   // one pulse per event rejected without a sample

    input  wire        clk_eth,
    input  wire        reset_eth,
    output wire        alg_reset_seen,
    input  wire        decision_take,
    output wire        decision_valid,
    output wire [15:0] decision_event,
    output wire        decision_accept,
    output wire [43:0] decision_status          // link status, two codewords of 22 bits
);
    localparam SAMPLE_CYCLE = 7'd76;

    // RESET HANDSHAKE
    // The decision side stays in reset until clk_eth has seen the request,
    // however short the algorithm reset was, so that the Ethernet domain
    // always releases the slots that wait on decisions lost in the FIFO.
    wire request, acknowledged, eth_in_reset, eth_seen;
    reg  request_out = 1'b1;
    reg  seen_out = 1'b0;

    tmr_reg #(.WIDTH(1), .RESET_VALUE(1'b1)) request_register (
        .clk(clk_alg),
        .reset(reset_alg),
        .load(1'b1),
        .next(request && !acknowledged && !eth_in_reset),
        .value(request)
    );

    always @(posedge clk_alg)
        request_out <= request;

    sync_bits acknowledge_sync (.clk(clk_alg), .in(seen_out), .out(acknowledged));
    sync_bits eth_reset_sync (.clk(clk_alg), .in(reset_eth), .out(eth_in_reset));

    wire local_reset = reset_alg || request || acknowledged;

    wire request_seen;
    sync_bits request_sync (.clk(clk_eth), .in(request_out), .out(request_seen));

    tmr_reg #(.WIDTH(1)) seen_register (
        .clk(clk_eth),
        .reset(reset_eth),
        .load(1'b1),
        .next(request_seen),
        .value(eth_seen)
    );

    always @(posedge clk_eth)
        seen_out <= eth_seen;

    assign alg_reset_seen = eth_seen;

    // STAGED LATENCY
    wire [3:0]  staged_latency;
    wire [15:0] target;
    wire        pending;

    sync_stable #(.WIDTH(21)) config_sync (
        .clk(clk_alg),
        .in({config_pending, target_event, staged_accept_latency}),
        .out({pending, target, staged_latency})
    );

    wire [3:0] staged_clamped = staged_latency < 4'd2 ? 4'd2 :
                                staged_latency > 4'd8 ? 4'd8 : staged_latency;

    // ACCEPT SAMPLE
    wire accept_level;
    sync_bits accept_sync (.clk(clk_alg), .in(accept), .out(accept_level));

    wire       armed;
    wire [6:0] sample_count;
    wire       sample_now = armed && sample_count == SAMPLE_CYCLE;

    tmr_reg #(.WIDTH(8)) sampler_register (
        .clk(clk_alg),
        .reset(local_reset),
        .load(1'b1),
        .next(frame_start ? {1'b1, 7'd0} : {armed && !sample_now, armed ? sample_count + 7'd1 : 7'd0}),
        .value({armed, sample_count})
    );

    // FRAME POSITION
    // Output frames are placed by the time between them in event periods of
    // 150 cycles, never by their event numbers, so a move of the upstream
    // numbering cannot put an accept sample on another event. A gap of 76 to
    // 225 cycles is one period, and one of 16 periods stands for any longer.
    localparam [7:0] PERIOD_LAST = 8'd149, PERIOD_HALF = 8'd74;

    wire [7:0] period_cycle;
    wire [4:0] periods;
    wire [5:0] position;
    wire [5:0] position_next = position + {1'b0, periods};

    tmr_reg #(.WIDTH(13)) period_register (
        .clk(clk_alg),
        .reset(local_reset),
        .load(1'b1),
        .next(frame_start ? 13'd0 :
              {period_cycle == PERIOD_LAST ? 8'd0 : period_cycle + 8'd1,
               periods + {4'd0, period_cycle == PERIOD_HALF && !periods[4]}}),
        .value({period_cycle, periods})
    );

    // LINK STATUS BY EVENT
    // Held coded from here to the MAC queue, as two words of 16 bits. The
    // scan of the next event can come before a frame, so the two latest
    // scans are kept with their numbers and the frame takes the one with its
    // own. Two scans carry one number only after the numbering moved back by
    // one, and the frame then takes the older.
    reg  [15:0] scan_number [0:1];
    reg  [43:0] scan_status [0:1];
    reg         scan_latest = 1'b0;
    wire [35:0] status_high_code, status_low_code;
    integer entry;

    initial
        for (entry = 0; entry < 2; entry = entry + 1) begin
            scan_number[entry] = 16'd0;
            scan_status[entry] = 44'd0;
        end

    secded_encode status_high_encoder (.data({13'd0, scan_link_status[31:16]}), .code(status_high_code));
    secded_encode status_low_encoder (.data({13'd0, scan_link_status[15:0]}), .code(status_low_code));

    always @(posedge clk_alg)
        if (scan_start) begin
            scan_number[!scan_latest] <= scan_event;
            scan_status[!scan_latest] <= {status_high_code[21:0], status_low_code[21:0]};
            scan_latest <= !scan_latest;
        end

    wire frame_scan = scan_number[scan_latest] == frame_event && scan_number[!scan_latest] != frame_event
                      ? scan_latest : !scan_latest;

    // FRAME RECORDS
    // The event number and link status of each framed event, under their
    // codes, at its position. A decision takes both from here, so it always
    // carries the number that the event was framed and stored under.
    reg  [65:0] record [0:15];
    reg  [65:0] record_data = 66'd0;
    reg         record_write = 1'b0;
    wire [35:0] number_code;

    secded_encode number_encoder (.data({13'd0, frame_event}), .code(number_code));

    // Written in the cycle after the frame start, when the position has moved
    always @(posedge clk_alg) begin
        record_write <= frame_start;
        record_data <= {number_code[21:0], scan_status[frame_scan]};
        if (record_write)
            record[position[3:0]] <= record_data;
    end

    // LATENCY STATE
    // The latency in force, the one before a change, the position of the
    // change's first frame and whether events before it still wait.
    wire [3:0]  latency, latency_old;
    wire [5:0]  change_position;
    wire        changing;

    wire [15:0] past_target = frame_event - target;
    wire start_change = frame_start && pending && !past_target[15] && !changing
                        && staged_clamped != latency;

    // FRAME HISTORY
    // Bit i is set while the frame at a position with low bits i came in the
    // last 16 periods and its event has no decision yet. Positions that the
    // frame stream skipped are cleared, so a bit never stands for an older
    // event.
    wire [15:0] history;
    wire        last_valid;
    reg  [15:0] history_framed;
    integer index;

    always @* begin
        for (index = 0; index < 16; index = index + 1) begin
            if (index[3:0] == position_next[3:0])
                history_framed[index] = 1'b1;
            else if (!last_valid || periods[4] || (position_next[3:0] - index[3:0]) < periods[3:0])
                history_framed[index] = 1'b0;
            else
                history_framed[index] = history[index];
        end
    end

    // DECISION STEPS
    // The sample cycle decides the event on the old latency while a change
    // completes, and the next cycle decides the event on the latency in
    // force. Events from the target on that fell due during the change are
    // rejected by a sweep after the last event before the target, so that
    // decisions still leave in event order.
    wire        second_step;
    wire        sample_kept;
    wire        change_ends_kept;
    wire        sweeping;
    wire [5:0]  sweep_position;
    wire        fifo_ready;
    // The positions and target compares are registered from the latency
    // state and the position, which hold from the frame start to its sample.
    // Positions differ by less than 32 in every compare, because a change
    // ends at the first sample whose old position reaches the target.
    wire [5:0]  old_position, new_position;
    wire        old_due, change_ends, new_after_target;
    wire [5:0]  target_last = change_position - 6'd1;
    wire [5:0]  old_position_next = position - {2'd0, latency_old};
    wire [5:0]  new_position_next = position - {2'd0, latency};
    wire [5:0]  old_ahead = target_last - old_position;
    wire [5:0]  old_behind = old_position - target_last;
    wire [5:0]  new_past = new_position - change_position;

    tmr_reg #(.WIDTH(15)) event_register (
        .clk(clk_alg),
        .reset(1'b0),
        .load(1'b1),
        .next({old_position_next, new_position_next, changing && !old_ahead[5], changing && !old_behind[5],
               !new_past[5]}),
        .value({old_position, new_position, old_due, change_ends, new_after_target})
    );

    wire first_decides = sample_now && old_due && history[old_position[3:0]];
    wire second_due = second_step && !changing && history[new_position[3:0]];
    wire sweep_start = second_step && changing && change_ends_kept && new_after_target;
    wire sweep_step = sweeping && fifo_ready;
    wire sweep_rejects = sweep_step && history[sweep_position[3:0]];
    wire sweep_done = sweep_step && sweep_position == new_position;

    wire [15:0] history_cleared = history
        & ~({15'd0, first_decides} << old_position[3:0])
        & ~({15'd0, second_due} << new_position[3:0])
        & ~({15'd0, sweep_rejects} << sweep_position[3:0]);

    tmr_reg #(.WIDTH(32)) history_register (
        .clk(clk_alg),
        .reset(local_reset),
        .load(1'b1),
        .next({frame_start ? history_framed : history_cleared,
               frame_start ? position_next : position,
               last_valid || frame_start,
               sample_now,
               sample_now ? accept_level : sample_kept,
               sweep_start || (sweeping && !sweep_done),
               sweep_start ? change_position : sweep_step ? sweep_position + 6'd1 : sweep_position}),
        .value({history, position, last_valid, second_step, sample_kept, sweeping, sweep_position})
    );

    // A domain leaving reset takes the staged latency
    wire [3:0] latency_next = local_reset ? staged_clamped :
                              start_change ? staged_clamped : latency;

    tmr_reg #(.WIDTH(15)) latency_register (
        .clk(clk_alg),
        .reset(1'b0),
        .load(1'b1),
        .next({latency_next,
               start_change ? latency : latency_old,
               start_change ? position_next : change_position,
               !local_reset && (start_change || (changing && !(second_step && change_ends_kept)))}),
        .value({latency, latency_old, change_position, changing})
    );

    // The change ends after the second step of the sample that decided the
    // last event before the target
    tmr_reg #(.WIDTH(1)) change_end_register (
        .clk(clk_alg),
        .reset(local_reset),
        .load(sample_now),
        .next(change_ends),
        .value(change_ends_kept)
    );

    always @(posedge clk_alg) begin
        latency_settled <= local_reset || !changing;
        latency_reject <= !local_reset && sweep_rejects;
    end

    // DECISION FIFO
    // The accept is data bit 16 of the number's codeword. The code is linear,
    // so it is added by flipping the bits of its own codeword.
    wire        push = first_decides || second_due || sweep_rejects;
    wire [5:0]  push_position = first_decides ? old_position : second_due ? new_position : sweep_position;
    wire        push_accept = first_decides ? accept_level : second_due && sample_kept;
    wire [65:0] push_record = record[push_position[3:0]];
    wire [35:0] accept_code;
    wire [22:0] push_code = {1'b0, push_record[65:44]} ^ (accept_code[22:0] & {23{push_accept}});
    wire [66:0] push_data = {push_code, push_record[43:0]};
    reg         push_kept = 1'b0;
    reg  [66:0] push_data_kept = 67'd0;

    secded_encode accept_encoder (.data(29'h10000), .code(accept_code));

    // One register stage before the FIFO, which the full flag allows for
    always @(posedge clk_alg) begin
        push_kept <= push && !local_reset;
        push_data_kept <= push_data;
    end

    // The FIFO head is taken on the registered valid flag. Right after a
    // take the register is still set, but held then blocks a second take,
    // and while the read side is held the pointer cannot move, so a stale
    // flag never takes a word twice.
    wire        fifo_valid, held;
    wire [66:0] fifo_data;
    reg         fifo_valid_kept = 1'b0;
    wire        fifo_take = fifo_valid_kept && !held;

    always @(posedge clk_eth)
        fifo_valid_kept <= fifo_valid;

    readout_fifo #(.WIDTH(67)) decisions (
        .clk_write(clk_alg),
        .reset_write(local_reset),
        .write_enable(push_kept),
        .write_data(push_data_kept),
        .write_ready(fifo_ready),
        .clk_read(clk_eth),
        .reset_read(reset_eth),
        .read_enable(fifo_take),
        .read_valid(fifo_valid),
        .read_data(fifo_data)
    );

    // DECISION OUT
    // The FIFO head is moved into a register before the slot controller
    // sees it, and the event and accept are corrected there
    reg  [66:0] held_data = 67'd0;
    wire [28:0] held_decoded;

    tmr_reg #(.WIDTH(1)) held_register (
        .clk(clk_eth),
        .reset(reset_eth),
        .load(1'b1),
        .next((fifo_take && fifo_valid) || (held && !decision_take)),
        .value(held)
    );

    always @(posedge clk_eth)
        if (fifo_take)
            held_data <= fifo_data;

    secded_decode held_decoder (.code({13'd0, held_data[66:44]}), .data(held_decoded), .corrected(),
                                .uncorrectable());

    assign decision_valid = held;
    assign decision_event = held_decoded[15:0];
    assign decision_accept = held_decoded[16];
    assign decision_status = held_data[43:0];
endmodule

// Four-entry FIFO with Gray pointers. Either reset holds both sides. The
// writer keeps to write_ready itself: the sampled decisions come at most two
// per event, and the reject sweep waits for write_ready. The reader reads
// only while read_valid is set or its side is held.
module readout_fifo #(
    parameter WIDTH = 49
) (
    input  wire             clk_write,
    input  wire             reset_write,
    input  wire             write_enable,
    input  wire [WIDTH-1:0] write_data,
    output wire             write_ready,

    input  wire             clk_read,
    input  wire             reset_read,
    input  wire             read_enable,
    output wire             read_valid,
    output wire [WIDTH-1:0] read_data
);
    wire any_reset = reset_write | reset_read;
    wire [2:0] write_release, read_release;
    wire write_hold, read_hold;

    link_fifo_bridge write_bridge (.clk(clk_write), .set(any_reset), .release_copies(write_release));
    link_fifo_bridge read_bridge (.clk(clk_read), .set(any_reset), .release_copies(read_release));
    link_fifo_hold write_hold_end (.clk(clk_write), .set(any_reset), .release_copies(write_release), .hold(write_hold));
    link_fifo_hold read_hold_end (.clk(clk_read), .set(any_reset), .release_copies(read_release), .hold(read_hold));

    // WRITE SIDE
    wire [5:0]  write_gray, write_binary, read_gray_seen, read_binary_seen;
    wire [17:0] write_copies, read_copies;
    reg  [5:0]  read_binary_kept = 6'd0;
    wire [5:0]  used = write_binary - read_binary_kept;

    // The reader's pointer is decoded a cycle late, which only holds the
    // full flag a cycle longer
    always @(posedge clk_write)
        read_binary_kept <= write_hold ? 6'd0 : read_binary_seen;
    reg         full = 1'b1;

    // The full flag is registered and counts this cycle's write. It rises
    // with three entries, which leaves room for a write already decided
    // when the flag rose, and may stay set a cycle after a read. That write
    // is taken even though the flag is up, since dropping it would lose a
    // decision of the reject sweep.
    wire        push = write_enable && !write_hold;
    always @(posedge clk_write)
        full <= write_hold || used + {5'd0, push} >= 6'd3;

    assign write_ready = !write_hold && !full;
    reg  [WIDTH-1:0] entries [0:3];

    link_fifo_binary write_count (.gray(write_gray), .binary(write_binary));
    link_fifo_binary read_seen_count (.gray(read_gray_seen), .binary(read_binary_seen));

    always @(posedge clk_write)
        if (push)
            entries[write_binary[1:0]] <= write_data;

    link_fifo_pointer write_pointer (
        .clk(clk_write),
        .reset(write_hold),
        .advance(push),
        .gray(write_gray),
        .copies(write_copies)
    );

    link_fifo_sync read_pointer_sync (.clk(clk_write), .copies(read_copies), .seen(read_gray_seen));

    // READ SIDE
    // The read pointer counts in binary and registers its Gray code per
    // copy, which keeps the Gray increment of the write side off this
    // faster clock
    wire [5:0] read_gray, read_binary, write_gray_seen;
    wire [5:0] read_binary_next = read_hold ? 6'd0 : read_enable ? read_binary + 6'd1 : read_binary;

    tmr_reg #(.WIDTH(6)) read_count (
        .clk(clk_read),
        .reset(1'b0),
        .load(1'b1),
        .next(read_binary_next),
        .value(read_binary)
    );

    tmr_reg_copies #(.WIDTH(6)) read_pointer (
        .clk(clk_read),
        .reset(1'b0),
        .load(1'b1),
        .next(read_binary_next ^ (read_binary_next >> 1)),
        .value(read_gray),
        .copies(read_copies)
    );

    assign read_valid = !read_hold && read_gray != write_gray_seen;
    assign read_data = entries[read_binary[1:0]];

    link_fifo_sync write_pointer_sync (.clk(clk_read), .copies(write_copies), .seen(write_gray_seen));
endmodule
