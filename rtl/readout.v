// Readout of raw tower maps from the link taps to the MAC.
module readout (
    // LINK TAPS
    input  wire         clk_link_l,
    input  wire         reset_link_l,
    input  wire [15:0]  raw_frame_start_l,
    input  wire [15:0]  raw_valid_l,
    input  wire [127:0] raw_tower_l,
    input  wire         clk_link_r,
    input  wire         reset_link_r,
    input  wire [15:0]  raw_frame_start_r,
    input  wire [15:0]  raw_valid_r,
    input  wire [127:0] raw_tower_r,

    // ALGORITHM DOMAIN
    input  wire         clk_alg,
    input  wire         reset_alg,
    input  wire         accept,             // pin
    input  wire         frame_start,
    input  wire [15:0]  frame_event,
    input  wire         scan_start,
    input  wire [15:0]  scan_event,
    input  wire [31:0]  scan_link_status,
    input  wire [17:0]  numbering,          // {wait, known, number of the event read last}
    input  wire [3:0]   staged_accept_latency,  // clk_hk
    input  wire [15:0]  target_event,           // clk_hk
    input  wire         config_pending,         // clk_hk
    output wire         latency_settled,

    // MAC
    input  wire         clk_eth,
    input  wire         reset_eth,
    output wire         queue_valid,
    output wire [4:0]   queue_slot,
    output wire [15:0]  queue_event,
    output wire [7:0]   queue_missing,
    output wire [31:0]  queue_status,
    input  wire         queue_take,
    input  wire         send_done,
    input  wire         word_read,
    input  wire [4:0]   word_slot,
    input  wire [2:0]   word_column,
    input  wire [7:0]   word_index,
    output wire         word_valid,
    output wire [15:0]  word_data,
    output wire         word_error,
    input  wire         packet_sent,

    // HOUSEKEEPING
    input  wire         clk_hk,
    input  wire         reset_hk,
    input  wire         ext_request,
    input  wire         ext_write,
    input  wire [14:0]  ext_address,
    input  wire [31:0]  ext_write_data,
    output wire         ext_read_valid,
    output wire [31:0]  ext_read_data,
    output wire         readout_busy,
    output wire [47:0]  mac_source,
    output wire [47:0]  mac_dest,
    output wire [31:0]  ip_source,
    output wire [31:0]  ip_dest,
    output wire [15:0]  udp_source,
    output wire [15:0]  udp_dest,
    output wire         phy_reset_n,
    output wire         mdio_start,
    output wire         mdio_read,
    output wire [4:0]   mdio_phy,
    output wire [4:0]   mdio_register,
    output wire [15:0]  mdio_write_data,
    input  wire         mdio_busy,
    input  wire [15:0]  mdio_read_data
);
    genvar k;

    // LINK TAP REGISTERS
    // The heads, strobes and bytes of every link are registered as they
    // arrive, so the routes from the link sides end in a flip-flop and not
    // in the crossing's join logic. The event numbers hold from one head to
    // the next and are first read after the window end, so they are not.
    reg [15:0]  tap_start_l = 16'd0, tap_start_r = 16'd0;
    reg [15:0]  tap_valid_l = 16'd0, tap_valid_r = 16'd0;
    reg [127:0] tap_tower_l = 128'd0, tap_tower_r = 128'd0;

    always @(posedge clk_link_l) begin
        tap_start_l <= raw_frame_start_l;
        tap_valid_l <= raw_valid_l;
        tap_tower_l <= raw_tower_l;
    end

    always @(posedge clk_link_r) begin
        tap_start_r <= raw_frame_start_r;
        tap_valid_r <= raw_valid_r;
        tap_tower_r <= raw_tower_r;
    end

    // COLUMNS
    // Column 4s + k takes pairs 2k, 2k+1, 2k+8 and 2k+9 of side s, and one
    // crossing serves the four columns of a side
    wire [7:0]   start_request, start_ack, done_request, done_ack;
    wire [127:0] start_event;
    wire [7:0]   write_joined;
    wire [39:0]  write_slot;
    wire [1:0]   side_write, write_hold;
    wire [15:0]  side_index;
    wire [175:0] write_code, write_back;

    // The algorithm domain's numbering, copy by copy to both sides
    wire [53:0] numbering_copies;

    tmr_reg_copies #(.WIDTH(18)) numbering_register (
        .clk(clk_alg),
        .reset(1'b0),
        .load(1'b1),
        .next(numbering),
        .value(),
        .copies(numbering_copies)
    );

    readout_crossing left (
        .clk_link(clk_link_l),
        .reset_link(reset_link_l),
        .frame_start(tap_start_l),
        .tower_valid(tap_valid_l),
        .tower(tap_tower_l),
        .numbering_copies(numbering_copies),
        .clk_eth(clk_eth),
        .reset_eth(reset_eth),
        .start_request(start_request[3:0]),
        .start_event(start_event[15:0]),
        .start_ack(start_ack[3:0]),
        .done_request(done_request[3:0]),
        .done_ack(done_ack[3:0]),
        .write_hold(write_hold[0]),
        .write_back(write_back[87:0]),
        .write_enable(side_write[0]),
        .write_index(side_index[7:0]),
        .write_code(write_code[87:0])
    );

    readout_crossing right (
        .clk_link(clk_link_r),
        .reset_link(reset_link_r),
        .frame_start(tap_start_r),
        .tower_valid(tap_valid_r),
        .tower(tap_tower_r),
        .numbering_copies(numbering_copies),
        .clk_eth(clk_eth),
        .reset_eth(reset_eth),
        .start_request(start_request[7:4]),
        .start_event(start_event[79:64]),
        .start_ack(start_ack[7:4]),
        .done_request(done_request[7:4]),
        .done_ack(done_ack[7:4]),
        .write_hold(write_hold[1]),
        .write_back(write_back[175:88]),
        .write_enable(side_write[1]),
        .write_index(side_index[15:8]),
        .write_code(write_code[175:88])
    );

    // Every column of a side presents the side's event number
    assign start_event[63:16] = {3{start_event[15:0]}};
    assign start_event[127:80] = {3{start_event[79:64]}};

    // DECISIONS
    wire        alg_reset_seen, decision_valid, decision_take, latency_reject, decision_accept;
    wire [15:0] decision_event;
    wire [43:0] decision_status;

    readout_decision decisions (
        .clk_alg(clk_alg),
        .reset_alg(reset_alg),
        .accept(accept),
        .frame_start(frame_start),
        .frame_event(frame_event),
        .scan_start(scan_start),
        .scan_event(scan_event),
        .scan_link_status(scan_link_status),
        .staged_accept_latency(staged_accept_latency),
        .target_event(target_event),
        .config_pending(config_pending),
        .latency_settled(latency_settled),
        .latency_reject(latency_reject),
        .clk_eth(clk_eth),
        .reset_eth(reset_eth),
        .alg_reset_seen(alg_reset_seen),
        .decision_take(decision_take),
        .decision_valid(decision_valid),
        .decision_event(decision_event),
        .decision_accept(decision_accept),
        .decision_status(decision_status)
    );

    // SLOTS
    wire [4:0] free_slots, count_orphans;
    wire       count_drop, count_decision_dropped, count_missing, count_accept;

    readout_slots slots (
        .clk(clk_eth),
        .reset(reset_eth),
        .alg_reset_seen(alg_reset_seen),
        .start_request(start_request),
        .start_event(start_event),
        .start_ack(start_ack),
        .done_request(done_request),
        .done_ack(done_ack),
        .column_joined(write_joined),
        .column_slot(write_slot),
        .decision_valid(decision_valid),
        .decision_event(decision_event),
        .decision_accept(decision_accept),
        .decision_status(decision_status),
        .decision_take(decision_take),
        .queue_valid(queue_valid),
        .queue_slot(queue_slot),
        .queue_event(queue_event),
        .queue_missing(queue_missing),
        .queue_status(queue_status),
        .queue_take(queue_take),
        .send_done(send_done),
        .free_slots(free_slots),
        .count_drop(count_drop),
        .count_orphans(count_orphans),
        .count_decision_dropped(count_decision_dropped),
        .count_missing(count_missing),
        .count_accept(count_accept)
    );

    // BUFFER
    wire count_read_corrected, count_read_uncorrectable;
    wire count_scrub_fixed, count_scrub_error, count_scrub_pass;

    readout_buffer buffer (
        .clk(clk_eth),
        .reset(reset_eth),
        .side_write(side_write),
        .side_index(side_index),
        .write_joined(write_joined),
        .write_slot(write_slot),
        .write_code(write_code),
        .write_back(write_back),
        .write_hold(write_hold),
        .word_read(word_read && !reset_eth),
        .word_slot(word_slot),
        .word_column(word_column),
        .word_index(word_index),
        .word_valid(word_valid),
        .word_data(word_data),
        .word_error(word_error),
        .count_read_corrected(count_read_corrected),
        .count_read_uncorrectable(count_read_uncorrectable),
        .count_scrub_fixed(count_scrub_fixed),
        .count_scrub_error(count_scrub_error),
        .count_scrub_pass(count_scrub_pass)
    );

    // COUNTS TO HOUSEKEEPING
    // Order: drops, orphans, decisions dropped, latency rejects, packets,
    // read corrected, read uncorrectable, columns missing, accepts, scrub
    // fixed, scrub errors, scrub passes. Each source keeps a running count
    // that clk_hk sees through a Gray code.
    wire [71:0] count_seen;
    wire [11:0] eth_pulse = {count_scrub_pass, count_scrub_error, count_scrub_fixed, count_accept,
                             count_missing, count_read_uncorrectable, count_read_corrected,
                             packet_sent && !reset_eth, 1'b0, count_decision_dropped, 1'b0, count_drop};
    wire        orphan_pulse;

    readout_backlog orphan_backlog (
        .clk(clk_eth),
        .reset(reset_eth),
        .amount(count_orphans),
        .pulse(orphan_pulse)
    );

    generate
        for (k = 0; k < 12; k = k + 1) begin : counts
            if (k == 3) begin : from_alg
                readout_count counter (
                    .clk_source(clk_alg),
                    .reset_source(reset_alg),
                    .pulse(latency_reject),
                    .clk_destination(clk_hk),
                    .count(count_seen[6*k +: 6])
                );
            end else begin : from_eth
                readout_count counter (
                    .clk_source(clk_eth),
                    .reset_source(reset_eth),
                    .pulse(k == 1 ? orphan_pulse : eth_pulse[k]),
                    .clk_destination(clk_hk),
                    .count(count_seen[6*k +: 6])
                );
            end
        end
    endgenerate

    // FREE SLOTS TO HOUSEKEEPING
    // The count is published every eight clk_eth cycles, so it holds for
    // more than three clk_hk cycles as the filtered synchronizer needs.
    reg  [2:0] publish_count = 3'd0;
    reg  [4:0] free_published = 5'd0;
    wire [4:0] free_hk;

    always @(posedge clk_eth) begin
        publish_count <= publish_count + 3'd1;
        if (publish_count == 3'd0)
            free_published <= reset_eth ? 5'd22 : free_slots;
    end

    sync_stable #(.WIDTH(5)) free_sync (.clk(clk_hk), .in(free_published), .out(free_hk));

    // REGISTERS
    readout_registers registers (
        .clk(clk_hk),
        .reset(reset_hk),
        .ext_request(ext_request),
        .ext_write(ext_write),
        .ext_address(ext_address),
        .ext_write_data(ext_write_data),
        .ext_read_valid(ext_read_valid),
        .ext_read_data(ext_read_data),
        .count_seen(count_seen),
        .free_slots(free_hk),
        .readout_busy(readout_busy),
        .mac_source(mac_source),
        .mac_dest(mac_dest),
        .ip_source(ip_source),
        .ip_dest(ip_dest),
        .udp_source(udp_source),
        .udp_dest(udp_dest),
        .phy_reset_n(phy_reset_n),
        .mdio_start(mdio_start),
        .mdio_read(mdio_read),
        .mdio_phy(mdio_phy),
        .mdio_register(mdio_register),
        .mdio_write_data(mdio_write_data),
        .mdio_busy(mdio_busy),
        .mdio_read_data(mdio_read_data)
    );
endmodule

// Events of one cycle handed on one per cycle.
module readout_backlog (
    input  wire       clk,
    input  wire       reset,
    input  wire [4:0] amount,
    output reg        pulse = 1'b0
);
    reg  [7:0] backlog = 8'd0;
    wire [8:0] total = {1'b0, backlog} + {4'd0, amount} - {8'd0, backlog != 8'd0};

    always @(posedge clk) begin
        backlog <= reset ? 8'd0 : total[8] ? 8'hFF : total[7:0];
        pulse <= !reset && backlog != 8'd0;
    end
endmodule

// Running count of single-cycle events, seen in another domain. The count
// moves by at most one a cycle, so its Gray code changes one bit at a time
// and every sample is the old or the new count. It is never cleared.
module readout_count (
    input  wire       clk_source,
    input  wire       reset_source,
    input  wire       pulse,
    input  wire       clk_destination,
    output wire [5:0] count
);
    reg  [5:0] running = 6'd0;
    reg  [5:0] gray = 6'd0;
    wire [5:0] gray_seen;

    always @(posedge clk_source) begin
        if (pulse && !reset_source)
            running <= running + 6'd1;
        gray <= running ^ (running >> 1);
    end

    sync_bits #(.WIDTH(6)) crossing (.clk(clk_destination), .in(gray), .out(gray_seen));

    assign count = {gray_seen[5], gray_seen[5] ^ gray_seen[4], ^gray_seen[5:3], ^gray_seen[5:2],
                    ^gray_seen[5:1], ^gray_seen[5:0]};
endmodule
