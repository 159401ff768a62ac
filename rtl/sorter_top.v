// Top level of the electron/photon sorter.
module sorter_top (
    input  wire [15:0] link_left,
    input  wire        link_left_clk,
    input  wire [15:0] link_right,
    input  wire        link_right_clk,
    output wire [3:0]  obj_data,
    output wire        obj_clk,
    input  wire        ref_clk,
    input  wire        event_marker,
    input  wire        accept,
    output reg         busy = 1'b1,
    input  wire        osc_clk,
    output wire        rgmii_txc,
    output wire [3:0]  rgmii_txd,
    output wire        rgmii_tx_ctl,
    output wire        mdc,
    inout  wire        mdio,
    output wire        phy_reset_n,
    input  wire        spi_sck,
    input  wire        spi_cs_n,
    input  wire        spi_mosi,
    output wire        spi_miso
);

    // CLOCKS
    wire link_restart_l, link_restart_r;
    wire clk_hk, eclk_out, clk_alg, clk_fast;
    wire eclk_l, clk_link_l, eclk_r, clk_link_r;
    wire clk_eth, clk_eth90;
    wire ref_pll_locked, eth_pll_locked;
    wire gear_reset_out, gear_reset_l, gear_reset_r;
    wire gear_ready_out, gear_ready_l, gear_ready_r;
    wire phase_ok, marker_phase;
    wire [3:0] align_count;

    clock_core clocks (
        .ref_clk(ref_clk),
        .osc_clk(osc_clk),
        .link_left_clk(link_left_clk),
        .link_right_clk(link_right_clk),
        .event_marker(event_marker),
        .link_restart_l(link_restart_l),
        .link_restart_r(link_restart_r),
        .clk_hk(clk_hk),
        .eclk_out(eclk_out),
        .clk_alg(clk_alg),
        .clk_fast(clk_fast),
        .eclk_l(eclk_l),
        .clk_link_l(clk_link_l),
        .eclk_r(eclk_r),
        .clk_link_r(clk_link_r),
        .clk_eth(clk_eth),
        .clk_eth90(clk_eth90),
        .ref_pll_locked(ref_pll_locked),
        .eth_pll_locked(eth_pll_locked),
        .gear_reset_out(gear_reset_out),
        .gear_reset_l(gear_reset_l),
        .gear_reset_r(gear_reset_r),
        .gear_ready_out(gear_ready_out),
        .gear_ready_l(gear_ready_l),
        .gear_ready_r(gear_ready_r),
        .phase_ok(phase_ok),
        .marker_phase(marker_phase),
        .align_count(align_count)
    );

    // RESETS
    // The housekeeping reset comes from a power-on counter, since the board
    // gives the device no reset pin.
    reg [7:0] power_on_count = 8'd0;
    wire power_on = !power_on_count[7];

    always @(posedge clk_hk)
        if (power_on)
            power_on_count <= power_on_count + 8'd1;

    // A side whose forwarded clock is missing is held in reset until the clock
    // has been steady again for the monitor's qualifying time, so that its
    // receivers start one clean scan instead of locking early and being reset.
    wire reset_hk, reset_alg, reset_link_l, reset_link_r, reset_eth;
    wire control_reset_alg, control_reset_link_left, control_reset_link_right;
    wire control_reset_eth, control_realign;

    reset_sync hk_reset (
        .clk(clk_hk),
        .reset_in(power_on),
        .reset(reset_hk)
    );

    reset_sync alg_reset (
        .clk(clk_alg),
        .reset_in(reset_hk || !ref_pll_locked || !gear_ready_out || !phase_ok || control_reset_alg),
        .reset(reset_alg)
    );

    reset_sync link_left_reset (
        .clk(clk_link_l),
        .reset_in(reset_hk || !gear_ready_l || control_reset_link_left || link_restart_l),
        .reset(reset_link_l)
    );

    reset_sync link_right_reset (
        .clk(clk_link_r),
        .reset_in(reset_hk || !gear_ready_r || control_reset_link_right || link_restart_r),
        .reset(reset_link_r)
    );

    reset_sync eth_reset (
        .clk(clk_eth),
        .reset_in(reset_hk || !eth_pll_locked || control_reset_eth),
        .reset(reset_eth)
    );

    // LINK PADS
    wire [63:0] nibble_l, nibble_r;
    wire [15:0] delay_load_n_l, delay_move_l, delay_direction_l, delay_cflag_l;
    wire [15:0] delay_load_n_r, delay_move_r, delay_direction_r, delay_cflag_r;

    genvar pair;
    generate
        for (pair = 0; pair < 16; pair = pair + 1) begin : pads
            link_pad left_pad (
                .pad(link_left[pair]),
                .eclk(eclk_l),
                .sclk(clk_link_l),
                .gear_reset(gear_reset_l),
                .delay_load_n(delay_load_n_l[pair]),
                .delay_move(delay_move_l[pair]),
                .delay_direction(delay_direction_l[pair]),
                .delay_cflag(delay_cflag_l[pair]),
                .nibble(nibble_l[4*pair+3:4*pair])
            );

            link_pad right_pad (
                .pad(link_right[pair]),
                .eclk(eclk_r),
                .sclk(clk_link_r),
                .gear_reset(gear_reset_r),
                .delay_load_n(delay_load_n_r[pair]),
                .delay_move(delay_move_r[pair]),
                .delay_direction(delay_direction_r[pair]),
                .delay_cflag(delay_cflag_r[pair]),
                .nibble(nibble_r[4*pair+3:4*pair])
            );
        end
    endgenerate

    // LINK SIDES
    wire [31:0]  fifo_read_enable, fifo_empty;
    wire [575:0] fifo_read_data;
    wire [31:0]  unit_request;
    wire         unit_write, unit_bank;
    wire [6:0]   unit_tower;
    wire [35:0]  unit_write_code;
    wire [1:0]   side_done;
    wire [71:0]  side_read_code;
    wire         coeff_bank_new, coeff_pending;
    wire [15:0]  coeff_target;
    wire [2:0]   coeff_bank_new_copies, coeff_pending_copies;
    wire [47:0]  coeff_target_copies;
    reg          realign_toggle = 1'b0;
    wire [31:0]  link_aligned, link_crc_error;
    wire [223:0] link_tap, link_eye_width;
    wire [31:0]  coeff_corrected, coeff_uncorrectable;
    wire [31:0]  fifo_corrected, fifo_uncorrectable;
    wire [1:0]   scrub_request, scrub_done;
    wire [15:0]  scrub_unit;
    wire         scrub_write, scrub_bank;
    wire [6:0]   scrub_tower;
    wire [35:0]  scrub_write_code;
    wire [31:0]  coeff_quiet, bank_in_use;
    wire [15:0]  raw_frame_start_l, raw_frame_start_r, raw_valid_l, raw_valid_r;
    wire [127:0] raw_tower_l, raw_tower_r;

    always @(posedge clk_hk)
        if (control_realign)
            realign_toggle <= !realign_toggle;

    link_side link_left_side (
        .clk_link(clk_link_l),
        .reset_link(reset_link_l),
        .nibble(nibble_l),
        .delay_load_n(delay_load_n_l),
        .delay_move(delay_move_l),
        .delay_direction(delay_direction_l),
        .delay_cflag(delay_cflag_l),
        .clk_alg(clk_alg),
        .reset_alg(reset_alg),
        .read_enable(fifo_read_enable[15:0]),
        .read_data(fifo_read_data[287:0]),
        .empty(fifo_empty[15:0]),
        .fifo_read_corrected(fifo_corrected[15:0]),
        .fifo_read_uncorrectable(fifo_uncorrectable[15:0]),
        .clk_hk(clk_hk),
        .reset_hk(reset_hk),
        .coeff_request(unit_request[15:0]),
        .coeff_write(unit_write),
        .coeff_bank(unit_bank),
        .coeff_tower(unit_tower),
        .coeff_write_code(unit_write_code),
        .coeff_done(side_done[0]),
        .coeff_read_code(side_read_code[35:0]),
        .coeff_bank_new_copies(coeff_bank_new_copies),
        .coeff_target_copies(coeff_target_copies),
        .coeff_pending_copies(coeff_pending_copies),
        .scrub_request(scrub_request[0]),
        .scrub_unit(scrub_unit),
        .scrub_write(scrub_write),
        .scrub_bank(scrub_bank),
        .scrub_tower(scrub_tower),
        .scrub_write_code(scrub_write_code),
        .scrub_done(scrub_done[0]),
        .coeff_quiet(coeff_quiet[15:0]),
        .bank_in_use(bank_in_use[15:0]),
        .raw_frame_start(raw_frame_start_l),
        .raw_event(),
        .raw_valid(raw_valid_l),
        .raw_tower(raw_tower_l),
        .realign_toggle(realign_toggle),
        .aligned(link_aligned[15:0]),
        .tap(link_tap[111:0]),
        .eye_width(link_eye_width[111:0]),
        .crc_error(link_crc_error[15:0]),
        .coeff_read_corrected(coeff_corrected[15:0]),
        .coeff_read_uncorrectable(coeff_uncorrectable[15:0])
    );

    link_side link_right_side (
        .clk_link(clk_link_r),
        .reset_link(reset_link_r),
        .nibble(nibble_r),
        .delay_load_n(delay_load_n_r),
        .delay_move(delay_move_r),
        .delay_direction(delay_direction_r),
        .delay_cflag(delay_cflag_r),
        .clk_alg(clk_alg),
        .reset_alg(reset_alg),
        .read_enable(fifo_read_enable[31:16]),
        .read_data(fifo_read_data[575:288]),
        .empty(fifo_empty[31:16]),
        .fifo_read_corrected(fifo_corrected[31:16]),
        .fifo_read_uncorrectable(fifo_uncorrectable[31:16]),
        .clk_hk(clk_hk),
        .reset_hk(reset_hk),
        .coeff_request(unit_request[31:16]),
        .coeff_write(unit_write),
        .coeff_bank(unit_bank),
        .coeff_tower(unit_tower),
        .coeff_write_code(unit_write_code),
        .coeff_done(side_done[1]),
        .coeff_read_code(side_read_code[71:36]),
        .coeff_bank_new_copies(coeff_bank_new_copies),
        .coeff_target_copies(coeff_target_copies),
        .coeff_pending_copies(coeff_pending_copies),
        .scrub_request(scrub_request[1]),
        .scrub_unit(scrub_unit),
        .scrub_write(scrub_write),
        .scrub_bank(scrub_bank),
        .scrub_tower(scrub_tower),
        .scrub_write_code(scrub_write_code),
        .scrub_done(scrub_done[1]),
        .coeff_quiet(coeff_quiet[31:16]),
        .bank_in_use(bank_in_use[31:16]),
        .raw_frame_start(raw_frame_start_r),
        .raw_event(),
        .raw_valid(raw_valid_r),
        .raw_tower(raw_tower_r),
        .realign_toggle(realign_toggle),
        .aligned(link_aligned[31:16]),
        .tap(link_tap[223:112]),
        .eye_width(link_eye_width[223:112]),
        .crc_error(link_crc_error[31:16]),
        .coeff_read_corrected(coeff_corrected[31:16]),
        .coeff_read_uncorrectable(coeff_uncorrectable[31:16])
    );

    // MAP
    wire [7:0]    read_margin;
    wire [7:0]    phase, read_point;
    wire          read_point_valid, read_start;
    wire [15:0]   event_number, event_offset;
    wire          offset_pending;
    wire [17:0]   readout_numbering;
    wire [1:0]    write_slot, scan_slot;
    wire          scan_start, frame_start;
    wire [15:0]   scan_event, frame_event;
    wire [31:0]   scan_link_status, link_status, link_included;
    wire          column_valid;
    wire [5:0]    column_eta;
    wire [1511:0] column_towers;
    wire [31:0]   event_mismatch, reader_crc_error;
    wire          fifo_slip, write_overflow;
    wire [4:0]    map_corrected, map_uncorrectable;
    wire          control_measure, measure_request;

    pulse_sync measure_crossing (
        .clk_source(clk_hk),
        .reset_source(reset_hk),
        .pulse_in(control_measure),
        .clk_destination(clk_alg),
        .reset_destination(reset_alg),
        .pulse_out(measure_request)
    );

    // EVENT MARKER
    wire marker_alg;

    marker_crossing marker_entry (
        .clk_fast(clk_fast),
        .clk_alg(clk_alg),
        .event_marker(event_marker),
        .marker(marker_alg)
    );

    map_core map (
        .clk_alg(clk_alg),
        .reset(reset_alg),
        .event_marker(marker_alg),
        .link_aligned(link_aligned),
        .measure_request(measure_request),
        .read_margin(read_margin),
        .fifo_read_enable(fifo_read_enable),
        .fifo_read_data(fifo_read_data),
        .fifo_empty(fifo_empty),
        .fifo_read_corrected(fifo_corrected),
        .fifo_read_uncorrectable(fifo_uncorrectable),
        .phase(phase),
        .read_point(read_point),
        .read_point_valid(read_point_valid),
        .read_start(read_start),
        .event_number(event_number),
        .event_offset(event_offset),
        .offset_pending(offset_pending),
        .readout_numbering(readout_numbering),
        .write_slot(write_slot),
        .scan_start(scan_start),
        .scan_slot(scan_slot),
        .scan_event(scan_event),
        .scan_link_status(scan_link_status),
        .frame_start(frame_start),
        .frame_event(frame_event),
        .link_status(link_status),
        .link_included(link_included),
        .column_valid(column_valid),
        .column_eta(column_eta),
        .column_towers(column_towers),
        .crc_error(reader_crc_error),
        .event_mismatch(event_mismatch),
        .fifo_slip(fifo_slip),
        .fifo_corrected_count(),
        .fifo_uncorrectable_count(),
        .map_corrected(map_corrected),
        .map_uncorrectable(map_uncorrectable),
        .write_overflow(write_overflow)
    );

    // LANES
    wire [143:0] staged_set, active_set, lane_set;
    wire [431:0] staged_set_copies;
    wire [47:0]  target_event_copies;
    wire [2:0]   config_pending_copies;
    wire [11:0]  staged_accept_latency_copies;
    wire [15:0]  target_event;
    wire         config_pending;
    wire [83:0]  threshold;
    wire [29:0]  ring_fraction, had_fraction;
    wire         lists_ready;
    wire [15:0]  lists_event;
    wire [255:0] list_head;
    wire [7:0]   list_pop;
    wire [3:0]   list_corrected_count, list_uncorrectable_count;

    alg_config lane_config (
        .clk(clk_alg),
        .reset(reset_alg),
        .staged_set_copies(staged_set_copies),
        .target_event_copies(target_event_copies),
        .config_pending_copies(config_pending_copies),
        .scan_start(scan_start),
        .scan_event(scan_event),
        .threshold(threshold),
        .ring_fraction(ring_fraction),
        .had_fraction(had_fraction),
        .lane_set(lane_set)
    );

    lane_array lanes (
        .clk(clk_alg),
        .reset(reset_alg),
        .column_valid({8{column_valid}}),
        .column_towers(column_towers),
        .scan_start(scan_start),
        .scan_event(scan_event),
        .scan_link_status(scan_link_status),
        .threshold(threshold),
        .ring_fraction(ring_fraction),
        .had_fraction(had_fraction),
        .lists_ready(lists_ready),
        .lists_event(lists_event),
        .list_head(list_head),
        .list_pop(list_pop),
        .list_corrected_count(list_corrected_count),
        .list_uncorrectable_count(list_uncorrectable_count)
    );

    // MERGE AND OUTPUT
    wire        object_start, object_write;
    wire [15:0] object_event;
    wire [3:0]  object_index;
    wire [31:0] object_word;
    wire [15:0] frame_data;

    merge merge (
        .clk(clk_alg),
        .reset(reset_alg),
        .lists_ready(lists_ready),
        .lists_event(lists_event),
        .list_head(list_head),
        .list_pop(list_pop),
        .object_start(object_start),
        .object_event(object_event),
        .object_write(object_write),
        .object_index(object_index),
        .object_word(object_word)
    );

    output_framer framer (
        .clk(clk_alg),
        .reset(reset_alg),
        .frame_start(frame_start),
        .frame_event(frame_event),
        .object_start(object_start),
        .object_event(object_event),
        .object_write(object_write),
        .object_index(object_index),
        .object_word(object_word),
        .frame_data(frame_data)
    );

    obj_pad objects (
        .eclk(eclk_out),
        .sclk(clk_alg),
        .gear_reset(gear_reset_out),
        .data(frame_data),
        .pad(obj_data),
        .pad_clk(obj_clk)
    );

    // HOST PORT
    wire        read_request, write_request, read_valid, length_error;
    wire [14:0] address;
    wire [31:0] write_data, read_data;
    wire        coeff_request, coeff_write, coeff_bank, coeff_done;
    wire [4:0]  coeff_unit;
    wire [6:0]  coeff_tower;
    wire [28:0] coeff_write_data, coeff_read_data;
    wire        coeff_read_corrected, coeff_read_uncorrectable;
    wire [3:0]  staged_accept_latency, active_accept_latency;
    wire        latency_settled;
    wire [31:0] bank_seen;
    wire        scrub_corrected, scrub_uncorrectable, scrub_fixed, scrub_pass;
    wire        ext_request, ext_write, ext_read_valid;
    wire [14:0] ext_address;
    wire [31:0] ext_write_data, ext_read_data;

    spi_slave spi (
        .clk(clk_hk),
        .reset(reset_hk),
        .spi_sck(spi_sck),
        .spi_cs_n(spi_cs_n),
        .spi_mosi(spi_mosi),
        .spi_miso(spi_miso),
        .read_request(read_request),
        .write_request(write_request),
        .address(address),
        .write_data(write_data),
        .read_valid(read_valid),
        .read_data(read_data),
        .length_error(length_error)
    );

    // CLOCK MONITORS
    wire ref_present, left_present, right_present, monitor_busy;

    clock_monitor monitors (
        .clk_hk(clk_hk),
        .reset_hk(reset_hk),
        .ref_clk(ref_clk),
        .link_left_clk(link_left_clk),
        .link_right_clk(link_right_clk),
        .ref_pll_locked(ref_pll_locked),
        .eth_pll_locked(eth_pll_locked),
        .phase_ok(phase_ok),
        .read_point_valid(read_point_valid),
        .link_aligned(link_aligned),
        .ref_present(ref_present),
        .left_present(left_present),
        .right_present(right_present),
        .link_restart_l(link_restart_l),
        .link_restart_r(link_restart_r),
        .busy(monitor_busy)
    );

    // STATUS
    wire [8:0] status_async = {
        read_point_valid,
        busy,
        &link_aligned,
        phase_ok,
        eth_pll_locked,
        ref_pll_locked,
        right_present,
        left_present,
        ref_present
    };
    wire [8:0]   status;
    wire [31:0]  aligned_hk;
    wire [543:0] eye_async, eye;

    generate
        for (pair = 0; pair < 32; pair = pair + 1) begin : eye_bits
            assign eye_async[17*pair+16:17*pair] = {
                link_aligned[pair], 1'b0,
                link_eye_width[7*pair+6:7*pair], 1'b0,
                link_tap[7*pair+6:7*pair]
            };
        end
    endgenerate

    // The register file crosses status, alignment and eye figures itself
    register_file #(
        .MAP_STEP_WIDTH(5)
    ) registers (
        .clk(clk_hk),
        .reset(reset_hk),
        .read_request(read_request),
        .write_request(write_request),
        .address(address),
        .write_data(write_data),
        .read_valid(read_valid),
        .read_data(read_data),
        .length_error(length_error),
        .clk_alg(clk_alg),
        .reset_alg(reset_alg),
        .event_number(event_number),
        .read_point(read_point),
        .read_point_valid(read_point_valid),
        .event_offset(event_offset),
        .offset_pending(offset_pending),
        .link_status(link_status),
        .crc_error(reader_crc_error),
        .event_mismatch(event_mismatch),
        .fifo_slip(fifo_slip),
        .map_corrected(map_corrected),
        .map_uncorrectable(map_uncorrectable),
        .fifo_corrected(fifo_corrected),
        .fifo_uncorrectable(fifo_uncorrectable),
        .list_corrected(list_corrected_count),
        .list_uncorrectable(list_uncorrectable_count),
        .latency_settled(latency_settled),
        .lane_set(lane_set),
        .clk_link_left(clk_link_l),
        .reset_link_left(reset_link_l),
        .coeff_corrected_left(coeff_corrected[15:0]),
        .coeff_uncorrectable_left(coeff_uncorrectable[15:0]),
        .clk_link_right(clk_link_r),
        .reset_link_right(reset_link_r),
        .coeff_corrected_right(coeff_corrected[31:16]),
        .coeff_uncorrectable_right(coeff_uncorrectable[31:16]),
        .coeff_corrected_scrub(scrub_corrected),
        .coeff_uncorrectable_scrub(scrub_uncorrectable),
        .scrub_fixed(scrub_fixed),
        .scrub_pass(scrub_pass),
        .unit_bank_seen(bank_seen),
        .status(status_async),
        .link_aligned(link_aligned),
        .eye(eye_async),
        .staged_set(staged_set),
        .active_set(active_set),
        .staged_accept_latency(staged_accept_latency),
        .active_accept_latency(active_accept_latency),
        .target_event(target_event),
        .config_pending(config_pending),
        .read_margin(read_margin),
        .coeff_bank_new(coeff_bank_new),
        .coeff_target(coeff_target),
        .coeff_pending(coeff_pending),
        .staged_set_copies(staged_set_copies),
        .staged_accept_latency_copies(staged_accept_latency_copies),
        .target_event_copies(target_event_copies),
        .config_pending_copies(config_pending_copies),
        .read_margin_copies(),
        .coeff_bank_new_copies(coeff_bank_new_copies),
        .coeff_target_copies(coeff_target_copies),
        .coeff_pending_copies(coeff_pending_copies),
        .control_reset_alg(control_reset_alg),
        .control_reset_link_left(control_reset_link_left),
        .control_reset_link_right(control_reset_link_right),
        .control_reset_eth(control_reset_eth),
        .control_realign(control_realign),
        .control_measure(control_measure),
        .coeff_request(coeff_request),
        .coeff_write(coeff_write),
        .coeff_unit(coeff_unit),
        .coeff_bank(coeff_bank),
        .coeff_tower(coeff_tower),
        .coeff_write_data(coeff_write_data),
        .coeff_read_data(coeff_read_data),
        .coeff_corrected(coeff_read_corrected),
        .coeff_uncorrectable(coeff_read_uncorrectable),
        .coeff_done(coeff_done),
        .ext_request(ext_request),
        .ext_write(ext_write),
        .ext_address(ext_address),
        .ext_write_data(ext_write_data),
        .ext_read_valid(ext_read_valid),
        .ext_read_data(ext_read_data)
    );

    coeff_port coefficients (
        .clk_hk(clk_hk),
        .reset_hk(reset_hk),
        .coeff_request(coeff_request),
        .coeff_write(coeff_write),
        .coeff_unit(coeff_unit),
        .coeff_bank(coeff_bank),
        .coeff_tower(coeff_tower),
        .coeff_write_data(coeff_write_data),
        .coeff_read_data(coeff_read_data),
        .coeff_corrected(coeff_read_corrected),
        .coeff_uncorrectable(coeff_read_uncorrectable),
        .coeff_done(coeff_done),
        .unit_request(unit_request),
        .unit_write(unit_write),
        .unit_bank(unit_bank),
        .unit_tower(unit_tower),
        .unit_write_code(unit_write_code),
        .side_done(side_done),
        .side_read_code(side_read_code)
    );

    // COEFFICIENT SCRUBBER
    coeff_scrubber scrubber (
        .clk(clk_hk),
        .reset(reset_hk),
        .scrub_request(scrub_request),
        .scrub_unit(scrub_unit),
        .scrub_write(scrub_write),
        .scrub_bank(scrub_bank),
        .scrub_tower(scrub_tower),
        .scrub_write_code(scrub_write_code),
        .scrub_done(scrub_done),
        .read_code(side_read_code),
        .coeff_quiet(coeff_quiet),
        .bank_in_use(bank_in_use),
        .bank_seen(bank_seen),
        .left_present(left_present),
        .right_present(right_present),
        .coeff_pending(coeff_pending),
        .host_request(coeff_request),
        .unit_request(unit_request),
        .unit_write(unit_write),
        .unit_bank(unit_bank),
        .unit_tower(unit_tower),
        .corrected(scrub_corrected),
        .uncorrectable(scrub_uncorrectable),
        .fixed(scrub_fixed),
        .pass_done(scrub_pass)
    );

    // READOUT
    wire        queue_valid, queue_take, send_done;
    wire [4:0]  queue_slot, word_slot;
    wire [15:0] queue_event, word_data;
    wire [7:0]  queue_missing, word_index;
    wire [31:0] queue_status;
    wire        word_read, word_valid, word_error, packet_sent;
    wire [2:0]  word_column;
    wire        readout_busy;
    wire [47:0] mac_source, mac_dest;
    wire [31:0] ip_source, ip_dest;
    wire [15:0] udp_source, udp_dest;
    wire        mdio_start, mdio_read, mdio_busy;
    wire [4:0]  mdio_phy, mdio_register;
    wire [15:0] mdio_write_data, mdio_read_data;

    readout readout (
        .clk_link_l(clk_link_l),
        .reset_link_l(reset_link_l),
        .raw_frame_start_l(raw_frame_start_l),
        .raw_valid_l(raw_valid_l),
        .raw_tower_l(raw_tower_l),
        .clk_link_r(clk_link_r),
        .reset_link_r(reset_link_r),
        .raw_frame_start_r(raw_frame_start_r),
        .raw_valid_r(raw_valid_r),
        .raw_tower_r(raw_tower_r),
        .clk_alg(clk_alg),
        .reset_alg(reset_alg),
        .accept(accept),
        .frame_start(frame_start),
        .frame_event(frame_event),
        .scan_start(scan_start),
        .scan_event(scan_event),
        .scan_link_status(scan_link_status),
        .numbering(readout_numbering),
        .staged_accept_latency(staged_accept_latency),
        .target_event(target_event),
        .config_pending(config_pending),
        .latency_settled(latency_settled),
        .clk_eth(clk_eth),
        .reset_eth(reset_eth),
        .queue_valid(queue_valid),
        .queue_slot(queue_slot),
        .queue_event(queue_event),
        .queue_missing(queue_missing),
        .queue_status(queue_status),
        .queue_take(queue_take),
        .send_done(send_done),
        .word_read(word_read),
        .word_slot(word_slot),
        .word_column(word_column),
        .word_index(word_index),
        .word_valid(word_valid),
        .word_data(word_data),
        .word_error(word_error),
        .packet_sent(packet_sent),
        .clk_hk(clk_hk),
        .reset_hk(reset_hk),
        .ext_request(ext_request),
        .ext_write(ext_write),
        .ext_address(ext_address),
        .ext_write_data(ext_write_data),
        .ext_read_valid(ext_read_valid),
        .ext_read_data(ext_read_data),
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

    // ETHERNET
    wire [3:0] txd_rise, txd_fall;
    wire       tx_en, tx_error;

    eth_mac mac (
        .clk_eth(clk_eth),
        .reset(reset_eth),
        .clk_hk(clk_hk),
        .mac_source(mac_source),
        .mac_dest(mac_dest),
        .ip_source(ip_source),
        .ip_dest(ip_dest),
        .udp_source(udp_source),
        .udp_dest(udp_dest),
        .queue_valid(queue_valid),
        .queue_slot(queue_slot),
        .queue_event(queue_event),
        .queue_missing(queue_missing),
        .queue_status(queue_status),
        .queue_take(queue_take),
        .send_done(send_done),
        .word_read(word_read),
        .word_slot(word_slot),
        .word_column(word_column),
        .word_index(word_index),
        .word_valid(word_valid),
        .word_data(word_data),
        .word_error(word_error),
        .txd_rise(txd_rise),
        .txd_fall(txd_fall),
        .tx_en(tx_en),
        .tx_error(tx_error),
        .packet_sent(packet_sent)
    );

    rgmii_pad ethernet (
        .clk_eth(clk_eth),
        .clk_eth90(clk_eth90),
        .reset(reset_eth),
        .txd_rise(txd_rise),
        .txd_fall(txd_fall),
        .tx_en(tx_en),
        .tx_error(tx_error),
        .txd(rgmii_txd),
        .tx_ctl(rgmii_tx_ctl),
        .txc(rgmii_txc)
    );

    wire mdio_out, mdio_out_enable;

    eth_mdio management (
        .clk(clk_hk),
        .reset(reset_hk),
        .mdio_start(mdio_start),
        .mdio_read(mdio_read),
        .mdio_phy(mdio_phy),
        .mdio_register(mdio_register),
        .mdio_write_data(mdio_write_data),
        .mdio_busy(mdio_busy),
        .mdio_read_data(mdio_read_data),
        .mdc(mdc),
        .mdio_out(mdio_out),
        .mdio_out_enable(mdio_out_enable),
        .mdio_in(mdio)
    );

    assign mdio = mdio_out_enable ? mdio_out : 1'bz;

    // BUSY
    always @(posedge clk_hk)
        busy <= reset_hk || monitor_busy || readout_busy;
endmodule
