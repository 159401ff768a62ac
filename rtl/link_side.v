// One side's link receivers, calibration units and link FIFO write sides.
module link_side #(
    parameter LINKS = 16
) (
    // PADS
    input  wire                 clk_link,
    input  wire                 reset_link,
    input  wire [4*LINKS-1:0]   nibble,          // pair j in [4j+3:4j], bit 4j first
    output wire [LINKS-1:0]     delay_load_n,
    output wire [LINKS-1:0]     delay_move,
    output wire [LINKS-1:0]     delay_direction,
    input  wire [LINKS-1:0]     delay_cflag,

    // FIFO READ PORTS
    input  wire                 clk_alg,
    input  wire                 reset_alg,
    input  wire [LINKS-1:0]     read_enable,
    output wire [18*LINKS-1:0]  read_data,
    output wire [LINKS-1:0]     empty,
    output wire [LINKS-1:0]     fifo_read_corrected,      // clk_alg pulses, one per entry
    output wire [LINKS-1:0]     fifo_read_uncorrectable,

    // COEFFICIENT HOST PORT
    input  wire                 clk_hk,
    input  wire                 reset_hk,
    input  wire [LINKS-1:0]     coeff_request,
    input  wire                 coeff_write,
    input  wire                 coeff_bank,
    input  wire [6:0]           coeff_tower,
    input  wire [35:0]          coeff_write_code,
    output wire                 coeff_done,
    output wire [35:0]          coeff_read_code,
    input  wire [2:0]           coeff_bank_new_copies,    // {c, b, a}
    input  wire [47:0]          coeff_target_copies,
    input  wire [2:0]           coeff_pending_copies,
    input  wire                 realign_toggle,  // clk_hk, every change restarts every receiver

    // COEFFICIENT SCRUB PORT, clk_hk
    input  wire                 scrub_request,
    input  wire [LINKS-1:0]     scrub_unit,      // one-hot
    input  wire                 scrub_write,
    input  wire                 scrub_bank,
    input  wire [6:0]           scrub_tower,
    input  wire [35:0]          scrub_write_code,
    output wire                 scrub_done,      // a read's codeword is on coeff_read_code
    output wire [LINKS-1:0]     coeff_quiet,     // clk_link
    output wire [LINKS-1:0]     bank_in_use,     // clk_link

    // RAW TOWER TAP, clk_link
    // One cycle behind the receivers' strobes, with the same spacing
    output wire [LINKS-1:0]     raw_frame_start,
    output wire [16*LINKS-1:0]  raw_event,
    output wire [LINKS-1:0]     raw_valid,
    output wire [8*LINKS-1:0]   raw_tower,

    // STATUS, clk_link
    output wire [LINKS-1:0]     aligned,
    output wire [7*LINKS-1:0]   tap,
    output wire [7*LINKS-1:0]   eye_width,
    output wire [LINKS-1:0]     crc_error,
    output wire [LINKS-1:0]     coeff_read_corrected,
    output wire [LINKS-1:0]     coeff_read_uncorrectable
);

    // CROSSINGS FROM HOUSEKEEPING
    // The bank selection changes only at a commit and then holds for three
    // events, so a filtered bit-by-bit synchronizer is enough. Each of the
    // register file's three copies has its own synchronizer and the vote
    // follows them. One crossing serves the whole side because an upset
    // after the vote lasts one cycle and can spoil at most the bank of one
    // frame.
    wire [17:0] selection;
    wire realign;

    sync_stable_copies #(
        .WIDTH(18)
    ) selection_sync (
        .clk(clk_link),
        .copies({coeff_pending_copies[2], coeff_bank_new_copies[2], coeff_target_copies[47:32],
                 coeff_pending_copies[1], coeff_bank_new_copies[1], coeff_target_copies[31:16],
                 coeff_pending_copies[0], coeff_bank_new_copies[0], coeff_target_copies[15:0]}),
        .out(selection)
    );

    link_side_sync realign_sync (
        .clk(clk_link),
        .toggle(realign_toggle),
        .pulse(realign)
    );

    // COEFFICIENT HOST PORT
    wire [LINKS-1:0] port_enable;
    wire             port_write;
    wire [8:0]       port_address;
    wire [17:0]      port_write_data;
    wire [18*LINKS-1:0] port_read_data;

    coeff_sequencer #(
        .UNITS(LINKS)
    ) host_port (
        .clk_hk(clk_hk),
        .reset_hk(reset_hk),
        .host_request(coeff_request),
        .host_write(coeff_write),
        .host_bank(coeff_bank),
        .host_tower(coeff_tower),
        .host_write_code(coeff_write_code),
        .host_done(coeff_done),
        .scrub_request(scrub_request),
        .scrub_unit(scrub_unit),
        .scrub_write(scrub_write),
        .scrub_bank(scrub_bank),
        .scrub_tower(scrub_tower),
        .scrub_write_code(scrub_write_code),
        .scrub_done(scrub_done),
        .unit_enable(port_enable),
        .unit_write(port_write),
        .unit_address(port_address),
        .unit_write_data(port_write_data),
        .unit_read_data(port_read_data),
        .read_code(coeff_read_code)
    );

    // FIFO RESET BRIDGES
    // Every FIFO of the side sees the same two resets, so one bridge per
    // clock serves them all. Only its last stage is kept in each FIFO.
    wire       any_reset = reset_link | reset_alg;
    wire [2:0] write_release, read_release;

    link_fifo_bridge write_bridge (
        .clk(clk_link),
        .set(any_reset),
        .release_copies(write_release)
    );

    link_fifo_bridge read_bridge (
        .clk(clk_alg),
        .set(any_reset),
        .release_copies(read_release)
    );

    // EYE SCAN
    // One engine scans every link of the side that waits for it. The offset
    // masks run down a chain from the last link to link 0 and the engine.
    wire [LINKS-1:0] scan_waiting, scan_scanning, scan_cflag, scan_select, scan_move;
    wire [4*LINKS+3:0] seen_chain;
    wire scan_begin, scan_idle, scan_load, scan_looking, scan_shift;
    wire scan_accept, scan_reject;
    wire [6:0] scan_centre, scan_width;

    assign seen_chain[4*LINKS +: 4] = 4'd0;

    link_scan #(
        .LINKS(LINKS)
    ) scan (
        .clk(clk_link),
        .reset(reset_link),
        .waiting(scan_waiting),
        .scanning(scan_scanning),
        .seen_head(seen_chain[3:0]),
        .cflag(scan_cflag),
        .begin_scan(scan_begin),
        .idle(scan_idle),
        .load(scan_load),
        .looking(scan_looking),
        .shift(scan_shift),
        .select(scan_select),
        .accept(scan_accept),
        .reject(scan_reject),
        .move(scan_move),
        .centre(scan_centre),
        .width(scan_width)
    );

    // LINKS
    genvar link;
    generate
        for (link = 0; link < LINKS; link = link + 1) begin : lane
            wire        frame_start, tower_valid, frame_end, crc_good, frame_complete, frame_quiet;
            wire [15:0] event_number, event_next;
            wire        head_next;
            wire [7:0]  tower_raw;
            wire        fifo_write;
            wire [17:0] fifo_data;

            // The flag is registered here because every user synchronizes it
            // into another clock, and the decode of the voted state can pass
            // through ALIGNED while the state changes.
            wire aligned_decode;
            reg  aligned_flag = 1'b0;

            always @(posedge clk_link)
                aligned_flag <= aligned_decode;

            // A link without frames never reaches a head to switch banks, so
            // it reports the committed bank and cannot hold a commit pending.
            wire unit_bank;
            reg  bank_report = 1'b0;

            always @(posedge clk_link)
                bank_report <= aligned_flag ? unit_bank : selection[16];

            assign bank_in_use[link] = bank_report;

            assign aligned[link] = aligned_flag;

            link_receiver receiver (
                .clk(clk_link),
                .reset(reset_link),
                .realign(realign),
                .nibble(nibble[4*link +: 4]),
                .delay_load_n(delay_load_n[link]),
                .delay_move(delay_move[link]),
                .delay_direction(delay_direction[link]),
                .delay_cflag(delay_cflag[link]),
                .aligned(aligned_decode),
                .tap(tap[7*link +: 7]),
                .eye_width(eye_width[7*link +: 7]),
                .head_next(head_next),
                .event_next(event_next),
                .frame_start(frame_start),
                .event_number(event_number),
                .tower_valid(tower_valid),
                .tower_raw(tower_raw),
                .frame_end(frame_end),
                .crc_good(crc_good),
                .frame_complete(frame_complete),
                .crc_error(crc_error[link]),
                .frame_quiet(frame_quiet),
                .scan_begin(scan_begin),
                .scan_idle(scan_idle),
                .scan_load(scan_load),
                .scan_looking(scan_looking),
                .scan_shift(scan_shift),
                .scan_select(scan_select[link]),
                .scan_accept(scan_accept),
                .scan_reject(scan_reject),
                .scan_move(scan_move[link]),
                .scan_centre(scan_centre),
                .scan_width(scan_width),
                .seen_in(seen_chain[4*link+4 +: 4]),
                .seen_out(seen_chain[4*link +: 4]),
                .waiting(scan_waiting[link]),
                .scanning(scan_scanning[link]),
                .cflag_now(scan_cflag[link])
            );

            calibration unit (
                .clk_link(clk_link),
                .reset_link(reset_link),
                .head_next(head_next),
                .event_next(event_next),
                .frame_start(frame_start),
                .event_number(event_number),
                .tower_valid(tower_valid),
                .tower_raw(tower_raw),
                .frame_end(frame_end),
                .crc_good(crc_good),
                .frame_complete(frame_complete),
                .bank_new(selection[16]),
                .bank_target(selection[15:0]),
                .bank_pending(selection[17]),
                .frame_quiet(frame_quiet),
                .fifo_write(fifo_write),
                .fifo_data(fifo_data),
                .read_corrected(coeff_read_corrected[link]),
                .read_uncorrectable(coeff_read_uncorrectable[link]),
                .raw_frame_start(raw_frame_start[link]),
                .raw_event(raw_event[16*link +: 16]),
                .raw_valid(raw_valid[link]),
                .raw_tower(raw_tower[8*link +: 8]),
                .coeff_quiet(coeff_quiet[link]),
                .bank_in_use(unit_bank),
                .clk_hk(clk_hk),
                .host_enable(port_enable[link]),
                .host_write(port_write),
                .host_address(port_address),
                .host_write_data(port_write_data),
                .host_read_data(port_read_data[18*link +: 18])
            );

            link_fifo_core fifo (
                .clk_write(clk_link),
                .write_set(any_reset),
                .write_release(write_release),
                .write_enable(fifo_write),
                .write_data(fifo_data),
                .clk_read(clk_alg),
                .read_set(any_reset),
                .read_release(read_release),
                .read_enable(read_enable[link]),
                .read_data(read_data[18*link +: 18]),
                .empty(empty[link]),
                .read_corrected(fifo_read_corrected[link]),
                .read_uncorrectable(fifo_read_uncorrectable[link])
            );
        end
    endgenerate

endmodule

// Toggle to pulse on three separate synchronizers, voted. A single upset
// would otherwise restart the tap scan of every pair on the side.
module link_side_sync (
    input  wire clk,
    input  wire toggle,
    output wire pulse
);
    (* async_reg *) reg meta_a = 1'b0, meta_b = 1'b0, meta_c = 1'b0;
    (* async_reg *) reg sync_a = 1'b0, sync_b = 1'b0, sync_c = 1'b0;
    reg last_a = 1'b0, last_b = 1'b0, last_c = 1'b0;

    (* keep, tmr_copy = "a" *) always @(posedge clk) begin
        meta_a <= toggle;
        sync_a <= meta_a;
        last_a <= sync_a;
    end
    (* keep, tmr_copy = "b" *) always @(posedge clk) begin
        meta_b <= toggle;
        sync_b <= meta_b;
        last_b <= sync_b;
    end
    (* keep, tmr_copy = "c" *) always @(posedge clk) begin
        meta_c <= toggle;
        sync_c <= meta_c;
        last_c <= sync_c;
    end

    wire change_a = sync_a ^ last_a;
    wire change_b = sync_b ^ last_b;
    wire change_c = sync_c ^ last_c;

    assign pulse = (change_a & change_b) | (change_b & change_c) | (change_a & change_c);
endmodule
