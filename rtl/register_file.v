// Housekeeping register file with the configuration commit and the coefficient RAM window.
module register_file #(
    parameter MAP_STEP_WIDTH = 1                    // map core reports, 1 for a pulse, 2 to 6 for a count
) (
    input  wire          clk,                       // clk_hk
    input  wire          reset,

    // SPI SLAVE
    input  wire          read_request,
    input  wire          write_request,
    input  wire [14:0]   address,
    input  wire [31:0]   write_data,
    output reg           read_valid = 1'b0,
    output reg  [31:0]   read_data = 32'd0,
    input  wire          length_error,

    // ALGORITHM DOMAIN
    input  wire          clk_alg,
    input  wire          reset_alg,
    input  wire [15:0]   event_number,
    input  wire [7:0]    read_point,
    input  wire          read_point_valid,
    input  wire [15:0]   event_offset,
    input  wire          offset_pending,            // the event number waits for its offset from the frames
    input  wire [31:0]   link_status,
    input  wire [31:0]   crc_error,                 // pulses, at most one per link per event
    input  wire [31:0]   event_mismatch,            // pulses, at most one per link per event
    input  wire          fifo_slip,                 // pulse, at most one per event
    input  wire [MAP_STEP_WIDTH-1:0] map_corrected, // reports per cycle, at most 36
    input  wire [MAP_STEP_WIDTH-1:0] map_uncorrectable,
    input  wire [31:0]   fifo_corrected,            // pulses, one per link FIFO entry
    input  wire [31:0]   fifo_uncorrectable,
    input  wire [3:0]    list_corrected,            // events per cycle
    input  wire [3:0]    list_uncorrectable,
    input  wire          latency_settled,           // low from T until the decision of T - 1 has left
    input  wire [143:0]  lane_set,                  // set in use by the lanes

    // LINK DOMAINS
    input  wire          clk_link_left,
    input  wire          reset_link_left,
    input  wire [15:0]   coeff_corrected_left,      // pulses of each unit
    input  wire [15:0]   coeff_uncorrectable_left,
    input  wire          clk_link_right,
    input  wire          reset_link_right,
    input  wire [15:0]   coeff_corrected_right,
    input  wire [15:0]   coeff_uncorrectable_right,

    // HOUSEKEEPING PULSES AND ASYNCHRONOUS STATUS
    input  wire          coeff_corrected_scrub,
    input  wire          coeff_uncorrectable_scrub,
    input  wire          scrub_fixed,
    input  wire          scrub_pass,
    input  wire [31:0]   unit_bank_seen,            // bank in use of each unit, synchronized
    input  wire [8:0]    status,                    // bits 2:0 the clock monitors' present flags
    input  wire [31:0]   link_aligned,
    input  wire [543:0]  eye,                       // link 16s+j in [17n+16:17n]

    // CONFIGURATION
    output wire [143:0]  staged_set,
    output wire [143:0]  active_set,
    output wire [3:0]    staged_accept_latency,
    output wire [3:0]    active_accept_latency,
    output wire [15:0]   target_event,
    output wire          config_pending,
    output wire [7:0]    read_margin,
    output wire          coeff_bank_new,
    output wire [15:0]   coeff_target,
    output wire          coeff_pending,

    // CONFIGURATION COPIES, {c, b, a}
    output wire [431:0]  staged_set_copies,
    output wire [11:0]   staged_accept_latency_copies,
    output wire [47:0]   target_event_copies,
    output wire [2:0]    config_pending_copies,
    output wire [23:0]   read_margin_copies,
    output wire [2:0]    coeff_bank_new_copies,
    output wire [47:0]   coeff_target_copies,
    output wire [2:0]    coeff_pending_copies,

    // CONTROL PULSES
    output reg           control_reset_alg = 1'b0,
    output reg           control_reset_link_left = 1'b0,
    output reg           control_reset_link_right = 1'b0,
    output reg           control_reset_eth = 1'b0,
    output reg           control_realign = 1'b0,
    output reg           control_measure = 1'b0,

    // COEFFICIENT HOST PORT
    output wire          coeff_request,
    output wire          coeff_write,
    output wire [4:0]    coeff_unit,
    output wire          coeff_bank,
    output wire [6:0]    coeff_tower,
    output wire [28:0]   coeff_write_data,
    input  wire [28:0]   coeff_read_data,
    input  wire          coeff_corrected,
    input  wire          coeff_uncorrectable,
    input  wire          coeff_done,

    // REGISTER EXTENSION BUS
    output reg           ext_request = 1'b0,
    output reg           ext_write = 1'b0,
    output wire [14:0]   ext_address,
    output wire [31:0]   ext_write_data,
    input  wire          ext_read_valid,
    input  wire [31:0]   ext_read_data
);

    localparam [31:0] ID_VALUE = 32'h4C31_4547;

    wire write_control = write_request && address == 15'h0001;
    wire write_commit  = write_request && address == 15'h0003;

    // SHADOW SET
    // Set layout: T_1 to T_7 in bits 83:0, f_ring in 113:84, f_had in 143:114.
    wire [147:0] shadow;                            // {accept latency, set}
    wire [7:0]   margin;

    genvar n;

    generate
        for (n = 0; n < 7; n = n + 1) begin : threshold
            tmr_reg #(.WIDTH(12)) shadow_register (
                .clk(clk),
                .reset(reset),
                .load(write_request && address == 15'h0010 + n),
                .next(write_data[11:0]),
                .value(shadow[12*n +: 12])
            );
        end

        for (n = 0; n < 3; n = n + 1) begin : fraction
            tmr_reg #(.WIDTH(10), .RESET_VALUE(10'h3FF)) ring_register (
                .clk(clk),
                .reset(reset),
                .load(write_request && address == 15'h0018 + n),
                .next(write_data[9:0]),
                .value(shadow[84 + 10*n +: 10])
            );

            tmr_reg #(.WIDTH(10), .RESET_VALUE(10'h3FF)) had_register (
                .clk(clk),
                .reset(reset),
                .load(write_request && address == 15'h001C + n),
                .next(write_data[9:0]),
                .value(shadow[114 + 10*n +: 10])
            );
        end
    endgenerate

    tmr_reg #(.WIDTH(4), .RESET_VALUE(4'd4)) accept_latency_register (
        .clk(clk),
        .reset(reset),
        .load(write_request && address == 15'h0020),
        .next(write_data[3:0]),
        .value(shadow[147:144])
    );

    tmr_reg_copies #(.WIDTH(8), .RESET_VALUE(8'd4)) read_margin_register (
        .clk(clk),
        .reset(reset),
        .load(write_request && address == 15'h000A),
        .next(write_data[7:0]),
        .value(margin),
        .copies(read_margin_copies)
    );

    assign read_margin = margin;

    // EVENT NUMBER CROSSING
    wire [15:0] event_now;

    gray_sync #(.WIDTH(16)) event_crossing (
        .clk_source(clk_alg),
        .value_in(event_number),
        .clk_destination(clk),
        .value_out(event_now)
    );

    // COMMIT
    reg ordered;
    integer i;

    always @(*) begin
        ordered = 1'b1;
        for (i = 0; i < 6; i = i + 1)
            if (shadow[12*i +: 12] > shadow[12*(i+1) +: 12])
                ordered = 1'b0;
    end

    wire        pending, refused, bank_new, coeff_busy;
    wire [15:0] target;
    wire [15:0] past_target = event_now - target;
    wire        numbered;
    wire        accept = write_commit && write_data[0] && !pending && ordered && !coeff_busy && numbered;
    wire        refuse = write_commit && write_data[0] && !accept;

    wire alg_in_reset, settled;
    wire [1:0] side_in_reset;

    sync_bits #(.WIDTH(1)) alg_reset_crossing (.clk(clk), .in(reset_alg), .out(alg_in_reset));
    sync_bits #(.WIDTH(1)) settled_crossing (.clk(clk), .in(latency_settled), .out(settled));
    sync_bits #(.WIDTH(2)) side_reset_crossing (.clk(clk), .in({reset_link_right, reset_link_left}),
                                                .out(side_in_reset));

    // STATUS CROSSINGS
    // The read point and alignment flags keep their last value while their
    // clock is stopped, because their resets are synchronous. They are
    // cleared here while the clock is missing or the domain is held in reset.
    wire [8:0]  status_seen;
    wire [31:0] aligned_seen;

    sync_bits #(.WIDTH(9)) status_crossing (.clk(clk), .in(status), .out(status_seen));
    sync_bits #(.WIDTH(32)) aligned_crossing (.clk(clk), .in(link_aligned), .out(aligned_seen));

    wire       alg_stopped = !status_seen[0] || !status_seen[3];
    wire       alg_down = alg_stopped || alg_in_reset;
    wire [1:0] side_down = ~status_seen[2:1] | side_in_reset;

    wire [31:0] aligned_now = aligned_seen & {{16{!side_down[1]}}, {16{!side_down[0]}}};
    wire [8:0]  status_now = {status_seen[8] && !alg_down, status_seen[7], status_seen[6] && side_down == 2'b00,
                              status_seen[5:0]};

    // The algorithm domain has passed the target two events after it reads
    // event T, and once the readout has finished its latency change. A
    // domain held in reset counts as passed, so that an outage cannot block
    // later commits.
    wire alg_passed = alg_in_reset || settled && !past_target[15] && past_target >= 16'd2;

    // A target needs the event number of the frames, so a commit is refused
    // from a clk_alg reset until the first read has taken the offset, and
    // while the offset is measured again. The flag is held back eight cycles
    // here, because the event number takes longer to cross.
    reg       numbered_alg = 1'b0;
    wire      numbered_seen;
    reg [7:0] numbered_age = 8'd0;

    always @(posedge clk_alg)
        numbered_alg <= read_point_valid && !offset_pending && !reset_alg;

    sync_bits #(.WIDTH(1)) numbered_crossing (.clk(clk), .in(numbered_alg), .out(numbered_seen));

    always @(posedge clk)
        numbered_age <= {numbered_age[6:0], numbered_seen && !alg_down};

    assign numbered = &numbered_age;

    // Every unit must report the new bank, or its side be held in reset,
    // before the banks may change roles again.
    wire left_swapped = side_in_reset[0] || unit_bank_seen[15:0] == {16{bank_new}};
    wire right_swapped = side_in_reset[1] || unit_bank_seen[31:16] == {16{bank_new}};

    wire staging;
    wire finished = pending && !staging && alg_passed && left_swapped && right_swapped;

    tmr_reg_copies #(.WIDTH(1)) pending_register (
        .clk(clk),
        .reset(reset),
        .load(accept || finished),
        .next(accept),
        .value(pending),
        .copies(config_pending_copies)
    );

    tmr_reg #(.WIDTH(1)) refused_register (
        .clk(clk),
        .reset(reset),
        .load(accept || refuse),
        .next(refuse),
        .value(refused)
    );

    tmr_reg_copies #(.WIDTH(16)) target_register (
        .clk(clk),
        .reset(reset),
        .load(accept),
        .next(event_now + 16'd4),
        .value(target),
        .copies(target_event_copies)
    );

    tmr_reg_copies #(.WIDTH(1)) bank_register (
        .clk(clk),
        .reset(reset),
        .load(accept),
        .next(~bank_new),
        .value(bank_new),
        .copies(coeff_bank_new_copies)
    );

    // The staged set changes four cycles after pending rises, so that the
    // lane configuration sees pending before any staged bit moves. No host
    // write can reach the shadow set in those cycles.
    wire [3:0]   staging_delay;
    wire [443:0] staged_copies;

    tmr_reg #(.WIDTH(4)) staging_register (
        .clk(clk),
        .reset(reset),
        .load(1'b1),
        .next({staging_delay[2:0], accept}),
        .value(staging_delay)
    );

    assign staging = |staging_delay;

    tmr_reg_copies #(.WIDTH(148), .RESET_VALUE({4'd4, {60{1'b1}}, 84'd0})) staged_register (
        .clk(clk),
        .reset(reset),
        .load(staging_delay[3]),
        .next(shadow),
        .value({staged_accept_latency, staged_set}),
        .copies(staged_copies)
    );

    genvar copy;

    generate
        for (copy = 0; copy < 3; copy = copy + 1) begin : staged_copy
            assign staged_set_copies[144*copy +: 144] = staged_copies[148*copy +: 144];
            assign staged_accept_latency_copies[4*copy +: 4] = staged_copies[148*copy + 144 +: 4];
        end
    endgenerate

    tmr_reg #(.WIDTH(4), .RESET_VALUE(4'd4)) active_latency_register (
        .clk(clk),
        .reset(reset),
        .load(finished),
        .next(staged_accept_latency),
        .value(active_accept_latency)
    );

    // The lanes keep the set in force themselves, so this output carries
    // nothing.
    assign active_set = 144'd0;

    assign target_event = target;
    assign config_pending = pending;
    assign coeff_bank_new = bank_new;
    assign coeff_target = target;
    assign coeff_pending = pending;
    assign coeff_target_copies = target_event_copies;
    assign coeff_pending_copies = config_pending_copies;

    // CONTROL PULSES
    always @(posedge clk) begin
        control_reset_alg        <= write_control && write_data[0] && !reset;
        control_reset_link_left  <= write_control && write_data[1] && !reset;
        control_reset_link_right <= write_control && write_data[2] && !reset;
        control_reset_eth        <= write_control && write_data[3] && !reset;
        control_realign          <= write_control && write_data[4] && !reset;
        control_measure          <= write_control && write_data[5] && !reset;
    end

    // COEFFICIENT WINDOW
    // Bank select 0 is the physical bank that is not coeff_bank_new. Writes
    // to it are refused while a commit is pending, because it is then still
    // the active bank of links that have not reached the target.
    wire       window = address[14:13] == 2'b10;
    wire [4:0] window_unit = address[12:8];
    wire       window_active = address[7];
    wire [6:0] window_tower = address[6:0];
    wire       window_valid = window && window_tower < 7'd80;

    wire issue_read  = read_request && window_valid && !coeff_busy;
    wire issue_write = write_request && window_valid && !window_active && !pending && !coeff_busy;

    // Only the handshake is triplicated. The address and data are rewritten
    // by every request, so an upset spoils that request alone.
    tmr_reg #(.WIDTH(2)) coeff_request_register (
        .clk(clk),
        .reset(reset),
        .load(issue_read || issue_write || coeff_done),
        .next({issue_read || issue_write, issue_write}),
        .value({coeff_busy, coeff_write})
    );

    // The unit and tower come straight from the SPI address, which holds
    // until the header of the next transfer, at least 80 clk_hk cycles away.
    // The data must be held here, because the next transfer starts shifting
    // a few cycles after a write.
    reg        coeff_bank_held = 1'b0;
    reg [28:0] coeff_data_held = 29'd0;

    always @(posedge clk)
        if (issue_read || issue_write) begin
            coeff_bank_held <= window_active ? bank_new : ~bank_new;
            coeff_data_held <= write_data[28:0];
        end

    assign coeff_unit = window_unit;
    assign coeff_tower = window_tower;
    assign coeff_bank = coeff_bank_held;
    assign coeff_write_data = coeff_data_held;

    assign coeff_request = coeff_busy;

    // A late answer must not reach a later SPI read, so a new read request
    // disowns any coefficient read still in flight.
    reg window_reading = 1'b0;

    always @(posedge clk)
        if (reset || coeff_done)
            window_reading <= 1'b0;
        else if (read_request)
            window_reading <= issue_read;

    // REMOTE READS
    // EYE, READ_POINT, LINK_STATUS, the active set and the per-link
    // counters stay in their own domains. The address crosses there, and
    // each read takes one word through read_sync, which answers only with
    // the word taken for that read. The word carries the address bits that
    // picked it. If the source clock is stopped the read never answers, and
    // the SPI slave returns all ones.
    reg read_first = 1'b0;
    reg read_second = 1'b0;

    always @(posedge clk) begin
        read_first <= read_request && !reset;
        read_second <= read_first && !reset;
    end

    wire [1:0]  link_clock = {clk_link_right, clk_link_left};
    wire [37:0] link_seen;                          // side s in [19s+18:19s], {link, aligned, width, tap}
    wire [1:0]  link_answer;
    wire        remote_link = address[14:5] == 10'd4;     // EYE
    integer link;

    generate
        for (n = 0; n < 2; n = n + 1) begin : link_side
            wire [3:0]  select;
            reg  [14:0] selected_eye;

            sync_bits #(.WIDTH(4)) select_crossing (.clk(link_clock[n]), .in(address[3:0]), .out(select));

            // Bits 15 and 7 of EYE are unused and never cross.
            always @(*) begin
                selected_eye = 15'd0;
                for (link = 0; link < 16; link = link + 1)
                    selected_eye = selected_eye | {15{select == link[3:0]}}
                                   & {eye[17*(16*n + link) + 16], eye[17*(16*n + link) + 8 +: 7],
                                      eye[17*(16*n + link) +: 7]};
            end

            read_sync #(.WIDTH(19)) eye_read (
                .clk(clk),
                .start(read_first && remote_link && address[4] == n[0]),
                .answer(link_answer[n]),
                .word(link_seen[19*n +: 19]),
                .clk_remote(link_clock[n]),
                .take(1'b1),
                .value({select, selected_eye})
            );
        end
    endgenerate

    function [31:0] set_field(input [143:0] set, input [3:0] offset);
        integer field;
        begin
            set_field = 32'd0;
            for (field = 0; field < 7; field = field + 1)
                if (offset == field[3:0])
                    set_field = {20'd0, set[12*field +: 12]};
            for (field = 0; field < 3; field = field + 1) begin
                if (offset == field[3:0] + 4'd8)
                    set_field = {22'd0, set[84 + 10*field +: 10]};
                if (offset == field[3:0] + 4'd12)
                    set_field = {22'd0, set[114 + 10*field +: 10]};
            end
        end
    endfunction

    // PER-LINK COUNTERS
    // The 64 counters are kept in the algorithm domain, where their pulses
    // arrive, as two rings of 32 that rotate through one incrementer each.
    // A pulse waits in its hold flop until its counter comes round, so
    // pulses on one link must be at least 32 clk_alg cycles apart, which one
    // event always gives. A read or a clear waits for its counter to pass.
    wire [7:0]   alg_select;
    wire         counter_reset, clear_crossed;
    wire [4:0]   turn;                              // link at the head of both rings
    reg  [31:0]  turn_mark = 32'd1;                 // one-hot copy of turn
    reg  [31:0]  crc_held = 32'd0, mismatch_held = 32'd0;
    reg  [255:0] crc_ring = 256'd0, mismatch_ring = 256'd0;   // link turn + p in [8p+7:8p]
    reg          clear_toggle = 1'b0;
    reg          clear_last = 1'b0, clear_pending = 1'b0;

    // The turn is a pointer, so it is triplicated. Its one-hot copy is
    // refilled from it once per round, so an upset there dies out within
    // 32 cycles instead of moving counts to the wrong link for good.
    // The increment is written as gates, so that no carry chain drives the
    // copies and ties them into one placement cluster.
    wire [4:0] turn_next = turn ^ {&turn[3:0], &turn[2:0], &turn[1:0], turn[0], 1'b1};

    tmr_reg #(.WIDTH(5)) turn_register (
        .clk(clk_alg),
        .reset(1'b0),
        .load(1'b1),
        .next(turn_next),
        .value(turn)
    );

    sync_bits #(.WIDTH(8)) alg_select_crossing (.clk(clk_alg), .in({address[8], address[6:0]}), .out(alg_select));
    sync_bits #(.WIDTH(1)) counter_reset_crossing (.clk(clk_alg), .in(reset), .out(counter_reset));

    always @(posedge clk)
        if (write_request && address[14:6] == 9'd1)
            clear_toggle <= ~clear_toggle;

    sync_bits #(.WIDTH(1)) clear_crossing (.clk(clk_alg), .in(clear_toggle), .out(clear_crossed));

    wire counter_here = alg_select[7:6] == 2'b01 && alg_select[4:0] == turn;
    wire clear_crc = clear_pending && counter_here && !alg_select[5];
    wire clear_mismatch = clear_pending && counter_here && alg_select[5];
    wire [7:0] crc_head = crc_ring[7:0];
    wire [7:0] mismatch_head = mismatch_ring[7:0];
    wire crc_step = |(crc_held & turn_mark);
    wire mismatch_step = |(mismatch_held & turn_mark);

    always @(posedge clk_alg) begin
        turn_mark <= {turn_mark[30:0], turn == 5'd31};
        clear_last <= clear_crossed;
        if (clear_crossed != clear_last)
            clear_pending <= 1'b1;
        else if (counter_here)
            clear_pending <= 1'b0;

        if (counter_reset) begin
            crc_held <= 32'd0;
            mismatch_held <= 32'd0;
        end else begin
            crc_held <= (crc_held & ~turn_mark) | (reset_alg ? 32'd0 : crc_error);
            mismatch_held <= (mismatch_held & ~turn_mark) | (reset_alg ? 32'd0 : event_mismatch);
        end

        if (counter_reset) begin
            crc_ring <= 256'd0;
            mismatch_ring <= 256'd0;
        end else begin
            crc_ring <= {clear_crc ? 8'd0 : crc_head + {7'd0, crc_step && !(&crc_head)}, crc_ring[255:8]};
            mismatch_ring <= {clear_mismatch ? 8'd0 : mismatch_head + {7'd0, mismatch_step && !(&mismatch_head)},
                              mismatch_ring[255:8]};
        end
    end

    // ALGORITHM-DOMAIN READS
    reg  [31:0] alg_value;
    wire [39:0] alg_seen;
    wire        alg_answer;

    always @(*)
        casez (alg_select)
            8'b0_000_0110: alg_value = {event_offset, 7'd0, read_point_valid, read_point};
            8'b0_000_1000: alg_value = link_status;
            8'b0_1??_????: alg_value = {24'd0, alg_select[5] ? mismatch_head : crc_head};
            8'b1_???_????: alg_value = set_field(lane_set, alg_select[3:0]);
            default:       alg_value = 32'd0;
        endcase

    wire remote = remote_link || address == 15'h0006 || address == 15'h0008 || address[14:6] == 9'd1
                  || address[14:4] == 11'h011;

    // A counter is taken only as it passes the head.
    read_sync #(.WIDTH(40)) alg_read (
        .clk(clk),
        .start(read_first && remote && !remote_link),
        .answer(alg_answer),
        .word(alg_seen),
        .clk_remote(clk_alg),
        .take(alg_select[7:6] != 2'b01 || alg_select[4:0] == turn),
        .value({alg_select, alg_value})
    );

    wire [18:0] side_seen = address[4] ? link_seen[37:19] : link_seen[18:0];
    wire [39:0] remote_now = remote_link ? {4'd0, side_seen[18:15], 15'd0, side_seen[14], 1'b0,
                                            side_seen[13:7], 1'b0, side_seen[6:0]} : alg_seen;
    wire [7:0]  remote_tag = remote_link ? {4'd0, address[3:0]} : {address[8], address[6:0]};
    wire remote_answer = remote_link ? link_answer[address[4]] : alg_answer;
    wire remote_ready = remote_answer && remote_now[39:32] == remote_tag;

    // COUNTERS
    // Per-event pulses cross as toggles, and the sums of several units or
    // decoders through sum_sync.
    wire slip_pulse;

    pulse_sync slip_crossing (
        .clk_source(clk_alg),
        .reset_source(reset_alg),
        .pulse_in(fifo_slip),
        .clk_destination(clk),
        .reset_destination(reset),
        .pulse_out(slip_pulse)
    );

    // Several units can report in one cycle, so their pulses are added in
    // their own domain and the sums cross whole.
    function [5:0] ones(input [31:0] pulses);
        integer bit_index;
        begin
            ones = 6'd0;
            for (bit_index = 0; bit_index < 32; bit_index = bit_index + 1)
                ones = ones + {5'd0, pulses[bit_index]};
        end
    endfunction

    reg [4:0] left_corrected_step = 5'd0, left_uncorrectable_step = 5'd0;
    reg [4:0] right_corrected_step = 5'd0, right_uncorrectable_step = 5'd0;
    reg [5:0] fifo_corrected_step = 6'd0, fifo_uncorrectable_step = 6'd0;

    wire [5:0] left_corrected_ones = ones({16'd0, coeff_corrected_left});
    wire [5:0] left_uncorrectable_ones = ones({16'd0, coeff_uncorrectable_left});
    wire [5:0] right_corrected_ones = ones({16'd0, coeff_corrected_right});
    wire [5:0] right_uncorrectable_ones = ones({16'd0, coeff_uncorrectable_right});

    always @(posedge clk_link_left) begin
        left_corrected_step <= left_corrected_ones[4:0];
        left_uncorrectable_step <= left_uncorrectable_ones[4:0];
    end

    always @(posedge clk_link_right) begin
        right_corrected_step <= right_corrected_ones[4:0];
        right_uncorrectable_step <= right_uncorrectable_ones[4:0];
    end

    always @(posedge clk_alg) begin
        fifo_corrected_step <= ones(fifo_corrected);
        fifo_uncorrectable_step <= ones(fifo_uncorrectable);
    end

    // The backlogs hold what arrives in one handshake, at most 3 clk_hk and
    // 3 source cycles: 8 x 32 + 32 FIFO events, 8 x 36 + 36 map events,
    // 10 x 16 unit events or 9 x 15 list events. The six algorithm-domain
    // sums share one handshake.
    wire [7:0] left_corrected_delta, left_uncorrectable_delta;
    wire [7:0] right_corrected_delta, right_uncorrectable_delta;
    wire [8:0] fifo_corrected_delta, fifo_uncorrectable_delta;
    wire [8:0] map_corrected_delta, map_uncorrectable_delta;
    wire [8:0] list_corrected_delta, list_uncorrectable_delta;

    sum_sync #(.STEP_WIDTH(5), .SUM_WIDTH(8), .CHANNELS(2)) left_crossing (
        .clk_source(clk_link_left), .reset_source(reset_link_left),
        .step({left_uncorrectable_step, left_corrected_step}),
        .clk_destination(clk), .reset_destination(reset),
        .delta({left_uncorrectable_delta, left_corrected_delta})
    );

    sum_sync #(.STEP_WIDTH(5), .SUM_WIDTH(8), .CHANNELS(2)) right_crossing (
        .clk_source(clk_link_right), .reset_source(reset_link_right),
        .step({right_uncorrectable_step, right_corrected_step}),
        .clk_destination(clk), .reset_destination(reset),
        .delta({right_uncorrectable_delta, right_corrected_delta})
    );

    wire [5:0] map_corrected_step, map_uncorrectable_step;

    generate
        if (MAP_STEP_WIDTH < 6) begin : map_narrow
            assign map_corrected_step = {{(6-MAP_STEP_WIDTH){1'b0}}, map_corrected};
            assign map_uncorrectable_step = {{(6-MAP_STEP_WIDTH){1'b0}}, map_uncorrectable};
        end else begin : map_full
            assign map_corrected_step = map_corrected;
            assign map_uncorrectable_step = map_uncorrectable;
        end
    endgenerate

    sum_sync #(.STEP_WIDTH(6), .SUM_WIDTH(9), .CHANNELS(6)) alg_crossing (
        .clk_source(clk_alg), .reset_source(reset_alg),
        .step({2'b00, list_uncorrectable, 2'b00, list_corrected, map_uncorrectable_step, map_corrected_step,
               fifo_uncorrectable_step, fifo_corrected_step}),
        .clk_destination(clk), .reset_destination(reset),
        .delta({list_uncorrectable_delta, list_corrected_delta, map_uncorrectable_delta, map_corrected_delta,
                fifo_uncorrectable_delta, fifo_corrected_delta})
    );

    wire [9:0] coeff_corrected_delta = {2'b00, left_corrected_delta} + {2'b00, right_corrected_delta}
                                       + {9'd0, coeff_corrected_scrub};
    wire [9:0] coeff_uncorrectable_delta = {2'b00, left_uncorrectable_delta} + {2'b00, right_uncorrectable_delta}
                                           + {9'd0, coeff_uncorrectable_scrub};

    // EVENT COUNTERS
    wire [7:0]  spi_error_count;
    wire [15:0] slip_count;
    wire [15:0] map_corrected_count, map_uncorrectable_count;
    wire [15:0] coeff_corrected_count, coeff_uncorrectable_count;

    saturating_counter #(.WIDTH(8), .STEP_WIDTH(1)) spi_error_counter (
        .clk(clk), .reset(reset), .clear(1'b0), .step(length_error), .count(spi_error_count)
    );

    saturating_counter #(.WIDTH(16), .STEP_WIDTH(9)) map_corrected_counter (
        .clk(clk), .reset(reset), .clear(write_request && address == 15'h00A0),
        .step(map_corrected_delta), .count(map_corrected_count)
    );

    saturating_counter #(.WIDTH(16), .STEP_WIDTH(9)) map_uncorrectable_counter (
        .clk(clk), .reset(reset), .clear(write_request && address == 15'h00A1),
        .step(map_uncorrectable_delta), .count(map_uncorrectable_count)
    );

    saturating_counter #(.WIDTH(16), .STEP_WIDTH(10)) coeff_corrected_counter (
        .clk(clk), .reset(reset), .clear(write_request && address == 15'h00A2),
        .step(coeff_corrected_delta), .count(coeff_corrected_count)
    );

    saturating_counter #(.WIDTH(16), .STEP_WIDTH(10)) coeff_uncorrectable_counter (
        .clk(clk), .reset(reset), .clear(write_request && address == 15'h00A3),
        .step(coeff_uncorrectable_delta), .count(coeff_uncorrectable_count)
    );

    saturating_counter #(.WIDTH(16), .STEP_WIDTH(1)) slip_counter (
        .clk(clk), .reset(reset), .clear(write_request && address == 15'h00A4),
        .step(slip_pulse), .count(slip_count)
    );

    wire [15:0] fifo_corrected_count, fifo_uncorrectable_count;
    wire [15:0] list_corrected_count, list_uncorrectable_count;
    wire [15:0] scrub_fixed_count, scrub_error_count, scrub_pass_count;

    saturating_counter #(.WIDTH(16), .STEP_WIDTH(9)) fifo_corrected_counter (
        .clk(clk), .reset(reset), .clear(write_request && address == 15'h00A5),
        .step(fifo_corrected_delta), .count(fifo_corrected_count)
    );

    saturating_counter #(.WIDTH(16), .STEP_WIDTH(9)) fifo_uncorrectable_counter (
        .clk(clk), .reset(reset), .clear(write_request && address == 15'h00A6),
        .step(fifo_uncorrectable_delta), .count(fifo_uncorrectable_count)
    );

    saturating_counter #(.WIDTH(16), .STEP_WIDTH(9)) list_corrected_counter (
        .clk(clk), .reset(reset), .clear(write_request && address == 15'h00A7),
        .step(list_corrected_delta), .count(list_corrected_count)
    );

    saturating_counter #(.WIDTH(16), .STEP_WIDTH(9)) list_uncorrectable_counter (
        .clk(clk), .reset(reset), .clear(write_request && address == 15'h00A8),
        .step(list_uncorrectable_delta), .count(list_uncorrectable_count)
    );

    saturating_counter #(.WIDTH(16), .STEP_WIDTH(1)) scrub_fixed_counter (
        .clk(clk), .reset(reset), .clear(write_request && address == 15'h00C0),
        .step(scrub_fixed), .count(scrub_fixed_count)
    );

    saturating_counter #(.WIDTH(16), .STEP_WIDTH(1)) scrub_error_counter (
        .clk(clk), .reset(reset), .clear(write_request && address == 15'h00C1),
        .step(coeff_uncorrectable_scrub), .count(scrub_error_count)
    );

    saturating_counter #(.WIDTH(16), .STEP_WIDTH(1)) scrub_pass_counter (
        .clk(clk), .reset(reset), .clear(write_request && address == 15'h00C2),
        .step(scrub_pass), .count(scrub_pass_count)
    );

    // READ MULTIPLEXER
    reg [31:0] register_value;

    always @(*) begin
        register_value = 32'd0;
        casez (address)
            15'h0000: register_value = ID_VALUE;
            15'h0002: register_value = {23'd0, status_now};
            15'h0004: register_value = {target, 14'd0, refused, pending};
            15'h0005: register_value = alg_stopped ? 32'hFFFF_FFFF : {16'd0, event_now};
            15'h0007: register_value = aligned_now;
            15'h0009: register_value = {24'd0, spi_error_count};
            15'h000A: register_value = {24'd0, margin};
            15'b000_0000_0001_????: register_value = set_field(shadow[143:0], address[3:0]);
            15'h0020: register_value = {28'd0, shadow[147:144]};
            15'h0120: register_value = {28'd0, active_accept_latency};
            15'h00A0: register_value = {16'd0, map_corrected_count};
            15'h00A1: register_value = {16'd0, map_uncorrectable_count};
            15'h00A2: register_value = {16'd0, coeff_corrected_count};
            15'h00A3: register_value = {16'd0, coeff_uncorrectable_count};
            15'h00A4: register_value = {16'd0, slip_count};
            15'h00A5: register_value = {16'd0, fifo_corrected_count};
            15'h00A6: register_value = {16'd0, fifo_uncorrectable_count};
            15'h00A7: register_value = {16'd0, list_corrected_count};
            15'h00A8: register_value = {16'd0, list_uncorrectable_count};
            15'h00C0: register_value = {16'd0, scrub_fixed_count};
            15'h00C1: register_value = {16'd0, scrub_error_count};
            15'h00C2: register_value = {16'd0, scrub_pass_count};
            default:  register_value = 32'd0;
        endcase
    end

    // REGISTER EXTENSION BUS
    // 0x0030 to 0x003F and 0x00B0 to 0x00FF belong to other units, except
    // the scrub counters held here.
    wire extended = (address[14:4] == 11'h003 || address[14:4] >= 11'h00B && address[14:4] <= 11'h00F)
                    && !(address >= 15'h00C0 && address <= 15'h00C2);
    reg       ext_waiting = 1'b0;
    reg [5:0] ext_wait = 6'd0;

    assign ext_address = address;
    assign ext_write_data = write_data;

    always @(posedge clk) begin
        ext_request <= (read_request || write_request) && extended && !reset;
        ext_write <= write_request;
    end

    // READ RESPONSE
    // Local registers answer three cycles after the request, remote ones
    // once their word has crossed, window reads on coeff_done and extension
    // reads on ext_read_valid or with all ones after 32 cycles. A window
    // read that finds the port busy gets no answer, and the SPI slave then
    // returns all ones. A new request disowns any answer still due.
    reg remote_reading = 1'b0;

    always @(posedge clk) begin
        read_valid <= 1'b0;
        if (reset) begin
            read_valid <= 1'b0;
            remote_reading <= 1'b0;
            ext_waiting <= 1'b0;
        end else begin
            if (read_request)
                remote_reading <= remote;
            else if (remote_ready)
                remote_reading <= 1'b0;

            if (ext_request && !ext_write)
                ext_waiting <= 1'b1;
            else if (read_request || ext_read_valid || ext_wait == 6'd32)
                ext_waiting <= 1'b0;
            ext_wait <= ext_waiting ? ext_wait + 6'd1 : 6'd0;

            if (read_second && !window && !remote && !extended) begin
                read_valid <= 1'b1;
                read_data <= register_value;
            end else if (read_second && window && !window_valid) begin
                read_valid <= 1'b1;
                read_data <= 32'd0;
            end else if (remote_reading && remote_ready && !read_request) begin
                read_valid <= 1'b1;
                read_data <= remote_now[31:0];
            end else if (coeff_done && window_reading && !read_request) begin
                read_valid <= 1'b1;
                read_data <= {coeff_uncorrectable, coeff_corrected, 1'b0, coeff_read_data};
            end else if (ext_waiting && !read_request && (ext_read_valid || ext_wait == 6'd32)) begin
                read_valid <= 1'b1;
                read_data <= ext_read_valid ? ext_read_data : 32'hFFFF_FFFF;
            end
        end
    end

endmodule

// Saturating event counter.
module saturating_counter #(
    parameter WIDTH = 32,
    parameter STEP_WIDTH = 1
) (
    input  wire                  clk,
    input  wire                  reset,
    input  wire                  clear,
    input  wire [STEP_WIDTH-1:0] step,
    output reg  [WIDTH-1:0]      count = {WIDTH{1'b0}}
);
    wire [WIDTH:0] sum = {1'b0, count} + {{(WIDTH+1-STEP_WIDTH){1'b0}}, step};

    // A single step only needs to stop at all ones.
    generate
        if (STEP_WIDTH == 1) begin : single
            always @(posedge clk)
                if (reset || clear)
                    count <= {WIDTH{1'b0}};
                else if (step[0] && !(&count))
                    count <= sum[WIDTH-1:0];
        end else begin : multiple
            always @(posedge clk)
                if (reset || clear)
                    count <= {WIDTH{1'b0}};
                else
                    count <= sum[WIDTH] ? {WIDTH{1'b1}} : sum[WIDTH-1:0];
        end
    endgenerate
endmodule
