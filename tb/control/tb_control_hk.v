// SPI slave, register file and lane configuration on unrelated clocks, driven through the SPI pins.
`timescale 1ps / 1ps

module tb_control_hk;

    localparam HK_PERIOD    = 19997;        // 50 MHz oscillator, slightly off
    localparam ALG_PERIOD   = 13331;        // 75 MHz
    localparam LEFT_PERIOD  = 10007;        // 100 MHz
    localparam RIGHT_PERIOD = 9991;
    localparam SCK_HALF     = 50000;        // 10 MHz SCK
    localparam EVENT_CYCLES = 150;
    localparam SCAN_PHASE   = 30;

    // CLOCKS AND RESETS
    // The right link clock is stopped from power-up until the first check.
    reg clk_hk = 1'b0, clk_alg = 1'b0, clk_link_left = 1'b0, clk_link_right = 1'b0;
    reg alg_stopped = 1'b0, right_stopped = 1'b1;
    integer alg_half = ALG_PERIOD / 2;
    always #(HK_PERIOD / 2) clk_hk = ~clk_hk;
    initial #3100 forever #(alg_half) clk_alg = alg_stopped ? clk_alg : ~clk_alg;
    initial #1700 forever #(LEFT_PERIOD / 2) clk_link_left = ~clk_link_left;
    initial #900 forever #(RIGHT_PERIOD / 2) clk_link_right = right_stopped ? clk_link_right : ~clk_link_right;

    reg  hk_reset_request = 1'b1;
    reg  alg_reset_request = 1'b1;
    wire reset_hk, reset_alg, reset_link_left, reset_link_right;

    reset_sync hk_reset_sync (.clk(clk_hk), .reset_in(hk_reset_request), .reset(reset_hk));
    reset_sync alg_reset_sync (.clk(clk_alg), .reset_in(alg_reset_request || reset_hk), .reset(reset_alg));
    reset_sync left_reset_sync (.clk(clk_link_left), .reset_in(reset_hk), .reset(reset_link_left));
    reset_sync right_reset_sync (.clk(clk_link_right), .reset_in(reset_hk), .reset(reset_link_right));

    // Planted faults, each of which one check must catch
    reg [8*16-1:0] plant;
    initial if (!$value$plusargs("plant=%s", plant)) plant = "none";

    integer errors = 0;

    task fail(input [8*64-1:0] what);
        begin
            errors = errors + 1;
            $display("FAIL %0s at %0t", what, $time);
        end
    endtask

    // EVENT CONTROL MODEL
    // The event number runs on through an algorithm-domain reset, as the
    // frame numbers do, and starts just below the 16-bit wrap.
    reg  [7:0]  phase = 8'd0;
    reg  [15:0] event_number = 16'hFFF8;
    reg         scan_regular = 1'b0;
    reg         scan_after_reset = 1'b0;
    reg  [15:0] scan_event = 16'd0;
    wire        scan_start = scan_regular || scan_after_reset;

    always @(posedge clk_alg) begin
        phase <= (phase == EVENT_CYCLES - 1) ? 8'd0 : phase + 1'b1;
        if (phase == EVENT_CYCLES - 1)
            event_number <= event_number + 1'b1;
        scan_regular <= !reset_alg && phase == SCAN_PHASE - 1;
        if (phase == SCAN_PHASE - 1)
            scan_event <= event_number;
    end

    wire [15:0] scan_event_seen = (plant == "switch") ? scan_event + 16'd1 : scan_event;
    wire [31:0] link_status = {event_number, ~event_number};

    // Counter pulses
    reg [31:0] crc_error = 32'd0, event_mismatch = 32'd0;
    reg        fifo_slip = 1'b0;
    reg [5:0]  map_corrected = 6'd0, map_uncorrectable = 6'd0;   // decoder reports per cycle, up to 36
    reg [15:0] coeff_corrected_left = 16'd0, coeff_uncorrectable_left = 16'd0;
    reg [15:0] coeff_corrected_right = 16'd0, coeff_uncorrectable_right = 16'd0;
    reg        coeff_corrected_scrub = 1'b0, coeff_uncorrectable_scrub = 1'b0;
    reg [31:0] fifo_corrected = 32'd0, fifo_uncorrectable = 32'd0;
    reg [3:0]  list_corrected = 4'd0, list_uncorrectable = 4'd0;
    reg        scrub_fixed = 1'b0, scrub_pass = 1'b0;

    // SPI PINS
    reg  spi_sck = 1'b0, spi_cs_n = 1'b1, spi_mosi = 1'b0;
    wire spi_miso;

    // DEVICES UNDER TEST
    wire        read_request, write_request, read_valid, length_error;
    wire [14:0] bus_address;
    wire [31:0] bus_write_data, bus_read_data;
    wire [143:0] staged_set, active_set, lane_set;
    wire [3:0]  staged_accept_latency, active_accept_latency;
    wire [15:0] target_event, coeff_target;
    wire        config_pending, coeff_bank_new, coeff_pending;
    wire [7:0]  read_margin;
    wire        control_reset_alg, control_reset_link_left, control_reset_link_right;
    wire        control_reset_eth, control_realign;
    wire        coeff_request, coeff_write, coeff_bank;
    wire [4:0]  coeff_unit;
    wire [6:0]  coeff_tower;
    wire [28:0] coeff_write_data;
    reg  [28:0] coeff_read_data = 29'd0;
    reg         coeff_corrected = 1'b0, coeff_uncorrectable = 1'b0, coeff_done = 1'b0;
    wire [83:0] threshold;
    wire [29:0] ring_fraction, had_fraction;
    wire        control_measure;
    wire [431:0] staged_set_copies;
    wire [11:0] staged_accept_latency_copies;
    wire [47:0] target_event_copies, coeff_target_copies;
    wire [2:0]  config_pending_copies, coeff_bank_new_copies, coeff_pending_copies;
    wire [23:0] read_margin_copies;
    wire        ext_request, ext_write;
    wire [14:0] ext_address;
    wire [31:0] ext_write_data;
    reg         ext_read_valid = 1'b0;
    reg  [31:0] ext_read_data = 32'd0;
    reg         latency_settled = 1'b1;
    reg  [31:0] unit_bank_seen = 32'd0;
    reg         read_point_valid = 1'b1, offset_pending = 1'b0;
    reg  [8:0]  status = 9'h1AF;
    reg  [31:0] link_aligned = 32'hF0F0_1234;

    reg  [543:0] eye;
    integer n;
    initial
        for (n = 0; n < 32; n = n + 1)
            eye[17*n +: 17] = {1'b1, 1'b0, n[6:0] + 7'd20, 1'b0, n[6:0]};

    spi_slave slave (
        .clk(clk_hk), .reset(reset_hk),
        .spi_sck(spi_sck), .spi_cs_n(spi_cs_n), .spi_mosi(spi_mosi), .spi_miso(spi_miso),
        .read_request(read_request), .write_request(write_request),
        .address(bus_address), .write_data(bus_write_data),
        .read_valid(read_valid), .read_data(bus_read_data),
        .length_error(length_error)
    );

    register_file #(.MAP_STEP_WIDTH(6)) registers (
        .clk(clk_hk), .reset(reset_hk),
        .read_request(read_request), .write_request(write_request),
        .address(bus_address), .write_data(bus_write_data),
        .read_valid(read_valid), .read_data(bus_read_data),
        .length_error(length_error),
        .clk_alg(clk_alg), .reset_alg(reset_alg),
        .event_number(event_number),
        .read_point(8'd37), .read_point_valid(read_point_valid), .event_offset(16'h0102),
        .offset_pending(offset_pending),
        .link_status(link_status),
        .crc_error(crc_error), .event_mismatch(event_mismatch), .fifo_slip(fifo_slip),
        .map_corrected(map_corrected), .map_uncorrectable(map_uncorrectable),
        .fifo_corrected(fifo_corrected), .fifo_uncorrectable(fifo_uncorrectable),
        .list_corrected(list_corrected), .list_uncorrectable(list_uncorrectable),
        .latency_settled(latency_settled),
        .lane_set(lane_set),
        .clk_link_left(clk_link_left), .reset_link_left(reset_link_left),
        .coeff_corrected_left(coeff_corrected_left), .coeff_uncorrectable_left(coeff_uncorrectable_left),
        .clk_link_right(clk_link_right), .reset_link_right(reset_link_right),
        .coeff_corrected_right(coeff_corrected_right), .coeff_uncorrectable_right(coeff_uncorrectable_right),
        .coeff_corrected_scrub(coeff_corrected_scrub), .coeff_uncorrectable_scrub(coeff_uncorrectable_scrub),
        .scrub_fixed(scrub_fixed), .scrub_pass(scrub_pass), .unit_bank_seen(unit_bank_seen),
        .status(status), .link_aligned(link_aligned), .eye(eye),
        .staged_set(staged_set), .active_set(active_set),
        .staged_accept_latency(staged_accept_latency), .active_accept_latency(active_accept_latency),
        .target_event(target_event), .config_pending(config_pending),
        .read_margin(read_margin),
        .coeff_bank_new(coeff_bank_new), .coeff_target(coeff_target), .coeff_pending(coeff_pending),
        .staged_set_copies(staged_set_copies), .staged_accept_latency_copies(staged_accept_latency_copies),
        .target_event_copies(target_event_copies), .config_pending_copies(config_pending_copies),
        .read_margin_copies(read_margin_copies), .coeff_bank_new_copies(coeff_bank_new_copies),
        .coeff_target_copies(coeff_target_copies), .coeff_pending_copies(coeff_pending_copies),
        .control_reset_alg(control_reset_alg), .control_reset_link_left(control_reset_link_left),
        .control_reset_link_right(control_reset_link_right), .control_reset_eth(control_reset_eth),
        .control_realign(control_realign), .control_measure(control_measure),
        .coeff_request(coeff_request), .coeff_write(coeff_write), .coeff_unit(coeff_unit),
        .coeff_bank(coeff_bank), .coeff_tower(coeff_tower), .coeff_write_data(coeff_write_data),
        .coeff_read_data(coeff_read_data), .coeff_corrected(coeff_corrected),
        .coeff_uncorrectable(coeff_uncorrectable), .coeff_done(coeff_done),
        .ext_request(ext_request), .ext_write(ext_write), .ext_address(ext_address),
        .ext_write_data(ext_write_data), .ext_read_valid(ext_read_valid), .ext_read_data(ext_read_data)
    );

    alg_config lanes_config (
        .clk(clk_alg), .reset(reset_alg),
        .staged_set_copies(staged_set_copies), .target_event_copies(target_event_copies),
        .config_pending_copies(config_pending_copies),
        .scan_start(scan_start), .scan_event(scan_event_seen),
        .threshold(threshold), .ring_fraction(ring_fraction), .had_fraction(had_fraction),
        .lane_set(lane_set)
    );

    // COEFFICIENT PORT MODEL
    // Both banks power up with pedestal 0 and gain 128. Tower 5 reads as
    // corrected and tower 6 as uncorrectable.
    reg [28:0] coeff_memory [0:8191];       // {bank, unit, tower}
    integer    coeff_delay = 3;
    integer    coeff_requests = 0;
    integer    wait_count = 0;
    reg        coeff_serving = 1'b0;
    reg [43:0] coeff_held;
    integer    m;

    initial
        for (m = 0; m < 8192; m = m + 1)
            coeff_memory[m] = 29'h0_8000;

    always @(posedge clk_hk) begin
        coeff_done <= 1'b0;
        if (coeff_request && !coeff_done) begin
            if (!coeff_serving) begin
                coeff_serving <= 1'b1;
                coeff_held <= {coeff_write, coeff_unit, coeff_bank, coeff_tower, coeff_write_data, 1'b0};
                coeff_requests = coeff_requests + 1;
                wait_count = 0;
            end else begin
                if (coeff_held != {coeff_write, coeff_unit, coeff_bank, coeff_tower, coeff_write_data, 1'b0})
                    fail("coefficient request changed before done");
                wait_count = wait_count + 1;
                if (wait_count >= coeff_delay) begin
                    coeff_done <= 1'b1;
                    coeff_serving <= 1'b0;
                    if (coeff_write)
                        coeff_memory[{coeff_bank, coeff_unit, coeff_tower}] <= coeff_write_data;
                    coeff_read_data <= coeff_memory[{coeff_bank, coeff_unit, coeff_tower}]
                                       ^ ((plant == "coeff") ? 29'h100 : 29'h0);
                    coeff_corrected <= coeff_tower == 7'd5;
                    coeff_uncorrectable <= coeff_tower == 7'd6;
                end
            end
        end
    end

    // CONTROL PULSE MONITOR
    integer control_pulses [0:5];
    initial for (m = 0; m < 6; m = m + 1) control_pulses[m] = 0;

    always @(posedge clk_hk) begin
        if (control_reset_alg)        control_pulses[0] = control_pulses[0] + 1;
        if (control_reset_link_left)  control_pulses[1] = control_pulses[1] + 1;
        if (control_reset_link_right) control_pulses[2] = control_pulses[2] + 1;
        if (control_reset_eth)        control_pulses[3] = control_pulses[3] + 1;
        if (control_realign)          control_pulses[4] = control_pulses[4] + 1;
        if (control_measure)          control_pulses[5] = control_pulses[5] + 1;
    end

    // COPY CROSSINGS
    wire [7:0] margin_alg, margin_stable_alg;

    sync_copies #(.WIDTH(8)) margin_crossing (.clk(clk_alg), .copies(read_margin_copies), .out(margin_alg));
    sync_stable_copies #(.WIDTH(8)) margin_stable_crossing (
        .clk(clk_alg), .copies(read_margin_copies), .out(margin_stable_alg)
    );

    // EXTENSION BUS RESPONDER
    // Answers reads of 0x0030 to 0x003F and 0x00B0 to 0x00BF after
    // ext_delay cycles and leaves the rest of the forwarded range unanswered.
    integer    ext_delay = 5;
    integer    ext_accesses = 0, ext_owned_accesses = 0;
    reg [46:0] ext_last_write = 47'd0;

    always @(posedge clk_hk)
        if (ext_request) begin
            ext_accesses = ext_accesses + 1;
            if (ext_address >= 15'h00C0 && ext_address <= 15'h00C2 || ext_address < 15'h0030
                || ext_address > 15'h003F && ext_address < 15'h00B0 || ext_address > 15'h00FF)
                ext_owned_accesses = ext_owned_accesses + 1;
            if (ext_write)
                ext_last_write <= {ext_address, ext_write_data};
            else if (ext_address <= 15'h003F || ext_address <= 15'h00BF && ext_address >= 15'h00B0
                     || plant == "ext_timeout")
                begin : answer
                    reg [14:0] asked;
                    asked = ext_address;
                    repeat (ext_delay) @(posedge clk_hk);
                    #1;
                    ext_read_valid = 1'b1;
                    ext_read_data = {16'hE0E0, 1'b0, asked} ^ ((plant == "ext") ? 32'h0001_0000 : 32'h0);
                    @(posedge clk_hk);
                    #1;
                    ext_read_valid = 1'b0;
                end
        end

    integer    answers = 0;
    reg [31:0] last_answer = 32'd0;

    // Longest time from a remote read request to an answer that the SPI
    // slave takes
    integer remote_age = -1, remote_longest = 0;

    always @(posedge clk_hk) begin
        if (read_request)
            remote_age <= registers.remote ? 0 : -1;
        else if (remote_age >= 0)
            remote_age <= remote_age + 1;
        if (read_valid && slave.waiting && remote_age >= 0 && remote_age + 1 > remote_longest)
            remote_longest = remote_age + 1;
    end

    always @(posedge clk_hk)
        if (read_valid) begin
            answers = answers + 1;
            last_answer <= bus_read_data;
        end

    // BANK REPORT MODEL
    // Every unit reports the bank it reads from the first frame that
    // reaches the target, unit 20 eight events late, after the latency
    // change is over.
    reg [15:0] bank_late_event = 16'd0;

    always @(posedge clk_alg) begin : bank_model
        reg [15:0] since;
        integer unit;
        since = event_number - coeff_target;
        for (unit = 0; unit < 32; unit = unit + 1)
            if (!coeff_pending || !since[15] && (unit != 20 || since >= 16'd8))
                unit_bank_seen[unit] <= (plant == "bank_report" && unit == 20) ? unit_bank_seen[unit] : coeff_bank_new;
    end

    // LATENCY CHANGE MODEL
    // latency_settled falls at the target event and rises ten events later
    // for the first commit and six for the next, in turn, so that the latency
    // change and the bank report of unit 20 each end a commit.
    integer    settle_events = 0;
    reg        settled_after_target = 1'b0;
    reg        settle_long = 1'b1;
    reg [15:0] model_target = 16'hFFFF;

    always @(posedge clk_alg)
        if (config_pending && phase == 8'd0 && event_number == target_event && target_event != model_target) begin
            model_target <= target_event;
            latency_settled <= 1'b0;
            settled_after_target <= 1'b0;
            settle_long <= !settle_long;
            settle_events = settle_long ? 10 : 6;
        end else if (phase == 8'd0 && settle_events > 0) begin
            settle_events = settle_events - 1;
            if (settle_events == 0) begin
                latency_settled <= 1'b1;
                settled_after_target <= 1'b1;
            end
        end

    // PENDING CLEAR ASSERTION
    // Pending may fall only after every unit reported the new bank and the
    // latency change is over, or while clk_alg is held in reset.
    // The inputs are taken at the edge that cleared pending.
    reg        pending_before = 1'b0;
    reg [31:0] bank_seen_before = 32'd0;
    reg        settled_before = 1'b0, alg_reset_before = 1'b0;

    always @(posedge clk_hk) begin
        bank_seen_before <= unit_bank_seen;
        settled_before <= settled_after_target;
        alg_reset_before <= registers.alg_in_reset;
        if (pending_before && !config_pending && !reset_hk) begin
            if (bank_seen_before !== {32{coeff_bank_new}})
                fail("pending cleared before every unit reported the new bank");
            if (!settled_before && !alg_reset_before) begin
                fail("pending cleared before the latency change was over");
                $display("     event %h target %h settled %b", event_number, target_event, latency_settled);
            end
        end
        pending_before <= config_pending;
    end

    initial
        if (plant == "settled") force registers.settled = 1'b1;
    initial
        if (plant == "swapped") force registers.right_swapped = 1'b1;
    initial
        if (plant == "hold") force lanes_config.hold = 1'b0;
    initial
        if (plant == "numbered") force registers.numbered = 1'b1;
    initial
        if (plant == "lost") begin
            force registers.alg_down = 1'b0;
            force registers.side_down = 2'b00;
        end

    // STAGED SET ASSERTION
    // The staged set, target and bank must not move while a commit is
    // pending, on the register side and after the crossing alike. The staged
    // set itself lands four clk_hk cycles after pending rises, so the check
    // starts six cycles after the rise, and twelve clk_alg cycles after it
    // behind the crossing.
    reg [164:0] staged_before = 165'd0;
    integer     pending_age = 0;

    always @(posedge clk_hk) begin
        if (config_pending && pending_age >= 6 && !reset_hk
            && {staged_accept_latency, staged_set, target_event, coeff_bank_new} != staged_before)
            fail("staged set changed while pending");
        staged_before <= {staged_accept_latency, staged_set, target_event, coeff_bank_new};
        pending_age <= config_pending ? pending_age + 1 : 0;
    end

    // Behind the crossing, the set in use may change while pending only
    // after the switch decision, and the target not at all.
    reg [159:0] crossed_before = 160'd0;
    integer     crossed_pending_age = 0;

    always @(posedge clk_alg) begin
        if (lanes_config.pending && crossed_pending_age >= 12 && !lanes_config.switched && !lanes_config.first
            && {lane_set, lanes_config.target} != crossed_before)
            fail("crossed staged set changed while pending");
        if (lanes_config.pending && crossed_pending_age >= 12 && lanes_config.target != crossed_before[15:0])
            fail("crossed target changed while pending");
        crossed_before <= {lane_set, lanes_config.target};
        crossed_pending_age <= lanes_config.pending ? crossed_pending_age + 1 : 0;
    end

    // SCAN LOG
    // Every scan's set is logged with its event for the switch check, as the
    // lanes see it in cycle 11 of the scan, before their first compare.
    reg [15:0]  scan_log_event [0:4095];
    reg [143:0] scan_log_set [0:4095];
    integer     scan_count = 0;
    reg [10:0]  scan_seen = 11'd0;

    always @(posedge clk_alg) begin
        scan_seen <= {scan_seen[9:0], scan_start && !reset_alg};
        if (scan_seen[10]) begin
            scan_log_event[scan_count] = scan_event;
            scan_log_set[scan_count] = lane_set;
            scan_count = scan_count + 1;
        end
    end

    // Event numbers seen at the bus requests
    reg [15:0] request_event = 16'd0, commit_event = 16'd0;

    always @(posedge clk_hk) begin
        if (read_request)
            request_event <= event_number;
        if (write_request && bus_address == 15'h0003 && !config_pending)
            commit_event <= event_number;
    end

    // LATE DATA BITS
    // While skew_on is high, the data bits of the crossed answer words reach
    // the clk_hk synchronizers 2 ns after the echo and tag bits.
    reg         skew_on = 1'b0;
    wire [40:0] alg_answer_word = {registers.alg_read.echo, registers.alg_read.held};
    wire [19:0] right_answer_word = {registers.link_side[1].eye_read.echo, registers.link_side[1].eye_read.held};
    wire [31:0] alg_data_late;
    wire [14:0] right_data_late;

    assign #2000 alg_data_late = alg_answer_word[31:0];
    assign #2000 right_data_late = right_answer_word[14:0];

    wire [40:0] alg_answer_skewed = {alg_answer_word[40:32], alg_data_late};
    wire [19:0] right_answer_skewed = {right_answer_word[19:15], right_data_late};

    always @(skew_on)
        if (skew_on) begin
            force registers.alg_read.answer_crossing.in = alg_answer_skewed;
            force registers.link_side[1].eye_read.answer_crossing.in = right_answer_skewed;
        end else begin
            release registers.alg_read.answer_crossing.in;
            release registers.link_side[1].eye_read.answer_crossing.in;
        end

    // SPI MASTER
    reg [63:0] received;

    task spi_transfer(input integer bits, input [63:0] sent);
        integer b;
        begin
            received = 64'd0;
            spi_cs_n = 1'b0;
            for (b = bits - 1; b >= 0; b = b - 1) begin
                spi_mosi = sent[b];
                #(SCK_HALF);
                spi_sck = 1'b1;
                received = {received[62:0], spi_miso};
                #(SCK_HALF);
                spi_sck = 1'b0;
            end
            #(SCK_HALF);
            spi_cs_n = 1'b1;
            spi_mosi = 1'b0;
            #(4 * SCK_HALF);
        end
    endtask

    task spi_write(input [14:0] address, input [31:0] data);
        spi_transfer(56, {8'd0, 1'b0, address, 8'd0, data});
    endtask

    reg [31:0] read_value;

    task spi_read(input [14:0] address);
        begin
            spi_transfer(56, {8'd0, 1'b1, address, 8'd0, 32'd0});
            read_value = received[31:0];
            if (plant == "miso" && address == 15'h0000)
                read_value[7] = ~read_value[7];
            if (received[55:32] !== 24'd0)
                fail("MISO not zero before the data");
        end
    endtask

    task expect_read(input [14:0] address, input [31:0] expected, input [8*40-1:0] what);
        begin
            spi_read(address);
            if (read_value !== expected) begin
                fail(what);
                $display("     address %h read %h expected %h", address, read_value, expected);
            end
        end
    endtask

    // CHECK HELPERS
    task wait_events(input integer count);
        repeat (count * EVENT_CYCLES) @(posedge clk_alg);
    endtask

    function [143:0] set_of(input integer base);
        integer i;
        begin
            for (i = 0; i < 7; i = i + 1)
                set_of[12*i +: 12] = base + 100 * (i + 1);
            for (i = 0; i < 3; i = i + 1) begin
                set_of[84 + 10*i +: 10] = base + 3 * i + 1;
                set_of[114 + 10*i +: 10] = base + 5 * i + 2;
            end
        end
    endfunction

    task write_set(input [143:0] set);
        integer i;
        begin
            for (i = 0; i < 7; i = i + 1)
                spi_write(15'h0010 + i, {20'hFFFFF, set[12*i +: 12]});
            for (i = 0; i < 3; i = i + 1) begin
                spi_write(15'h0018 + i, {22'h3FFFFF, set[84 + 10*i +: 10]});
                spi_write(15'h001C + i, {22'h3FFFFF, set[114 + 10*i +: 10]});
            end
        end
    endtask

    task check_set(input [14:0] base, input [143:0] set, input [8*40-1:0] what);
        integer i;
        begin
            for (i = 0; i < 7; i = i + 1)
                expect_read(base + i, {20'd0, set[12*i +: 12]}, what);
            for (i = 0; i < 3; i = i + 1) begin
                expect_read(base + 8 + i, {22'd0, set[84 + 10*i +: 10]}, what);
                expect_read(base + 12 + i, {22'd0, set[114 + 10*i +: 10]}, what);
            end
        end
    endtask

    // Waits for the pending bit to clear and checks the switch: every scan
    // from the commit on used the old or the new set, and the new one from
    // the target event exactly.
    task check_switch(input integer first_scan, input [143:0] old_set, input [143:0] new_set,
                      input [15:0] target);
        integer s, tries, olds, news;
        reg [15:0] past;
        begin
            tries = 0;
            spi_read(15'h0004);
            while (read_value[0] && tries < 40) begin
                spi_read(15'h0004);
                tries = tries + 1;
            end
            if (read_value[0])
                fail("pending never cleared");
            olds = 0;
            news = 0;
            for (s = first_scan; s < scan_count; s = s + 1) begin
                past = scan_log_event[s] - target;
                if (scan_log_set[s] === new_set && !past[15])
                    news = news + 1;
                else if (scan_log_set[s] === old_set && past[15])
                    olds = olds + 1;
                else begin
                    fail("scan used the wrong set");
                    $display("     scan event %h target %h set %h", scan_log_event[s], target, scan_log_set[s]);
                end
            end
            if (olds == 0 || news == 0)
                fail("switch not exercised on both sides");
            $display("switch at target %h: %0d scans with the old set, %0d with the new", target, olds, news);
        end
    endtask

    // Pulses in a source domain
    task pulse_alg(input integer kind, input integer index);
        begin
            @(posedge clk_alg);
            #1;
            case (kind)
                0: crc_error[index] = 1'b1;
                1: event_mismatch[index] = 1'b1;
                2: fifo_slip = 1'b1;
                3: map_corrected = 6'd1;
                4: map_uncorrectable = 6'd1;
            endcase
            @(posedge clk_alg);
            #1;
            crc_error = 32'd0;
            event_mismatch = 32'd0;
            fifo_slip = 1'b0;
            map_corrected = 6'd0;
            map_uncorrectable = 6'd0;
            repeat (40) @(posedge clk_alg);
        end
    endtask

    // TESTS
    integer i, first_scan;
    reg [143:0] old_set, new_set;
    reg [15:0]  target, event_at_commit;

    initial begin
        #200000;
        hk_reset_request = 1'b0;
        #100000;
        alg_reset_request = 1'b0;
        wait_events(2);

        // The right side's answer word has never left its power-up value,
        // whose tag is that of link 16
        expect_read(15'h0090, 32'hFFFF_FFFF, "EYE with its link clock stopped from power-up");
        right_stopped = 1'b0;
        wait_events(1);

        // Reset values
        expect_read(15'h0000, 32'h4C31_4547, "ID");
        expect_read(15'h0001, 32'd0, "CONTROL reads zero");
        expect_read(15'h0002, 32'h0000_01AF, "STATUS");
        expect_read(15'h0003, 32'd0, "COMMIT reads zero");
        expect_read(15'h0004, 32'd0, "COMMIT_STATUS reset");
        expect_read(15'h0006, 32'h0102_0125, "READ_POINT");
        expect_read(15'h0007, 32'hF0F0_1234, "LINK_ALIGNED");
        expect_read(15'h0009, 32'd0, "SPI_ERRORS reset");
        expect_read(15'h000A, 32'd4, "READ_MARGIN reset");
        check_set(15'h0010, {{60{1'b1}}, 84'd0}, "shadow set reset");
        expect_read(15'h0020, 32'd4, "ACCEPT_LATENCY reset");
        check_set(15'h0110, {{60{1'b1}}, 84'd0}, "active set reset");
        expect_read(15'h0120, 32'd4, "active ACCEPT_LATENCY reset");
        expect_read(15'h0017, 32'd0, "unused address");
        expect_read(15'h3FFF, 32'd0, "unused address");
        for (i = 0; i < 32; i = i + 1) begin
            expect_read(15'h0040 + i, 32'd0, "CRC_ERRORS reset");
            expect_read(15'h0060 + i, 32'd0, "EVENT_MISMATCH reset");
            expect_read(15'h0080 + i, {15'd0, eye[17*i +: 17]}, "EYE");
        end
        for (i = 0; i < 5; i = i + 1)
            expect_read(15'h00A0 + i, 32'd0, "error counter reset");

        // Values that change with the event, against the event number at the
        // read request
        spi_read(15'h0005);
        if (read_value[15:0] !== request_event && read_value[15:0] !== request_event - 16'd1
            || read_value[31:16] !== 16'd0)
            fail("EVENT_NUMBER");
        // LINK_STATUS is picked in its own domain a few cycles after the
        // request, so it may already belong to the next event.
        spi_read(15'h0008);
        if (read_value !== {request_event, ~request_event}
            && read_value !== {request_event - 16'd1, ~(request_event - 16'd1)}
            && read_value !== {request_event + 16'd1, ~(request_event + 16'd1)})
            fail("LINK_STATUS");

        // Writes, unused bits and read-only registers
        spi_write(15'h000A, 32'hFFFF_FFFF);
        expect_read(15'h000A, 32'h0000_00FF, "READ_MARGIN unused bits");
        spi_write(15'h000A, 32'h0000_0012);
        expect_read(15'h000A, 32'h0000_0012, "READ_MARGIN");
        if (read_margin !== 8'h12)
            fail("read_margin output");
        old_set = {{60{1'b1}}, 84'd0};
        new_set = set_of(0);
        write_set(new_set);
        check_set(15'h0010, new_set, "shadow set write");
        check_set(15'h0110, old_set, "active set before commit");
        spi_write(15'h0020, 32'hFFFF_FFF7);
        expect_read(15'h0020, 32'd7, "ACCEPT_LATENCY");
        spi_write(15'h0000, 32'd0);
        spi_write(15'h0002, 32'd0);
        spi_write(15'h0004, 32'hFFFF_FFFF);
        spi_write(15'h0009, 32'hFFFF_FFFF);
        spi_write(15'h0083, 32'd0);
        spi_write(15'h0110, 32'd5);
        expect_read(15'h0000, 32'h4C31_4547, "ID after write");
        expect_read(15'h0002, 32'h0000_01AF, "STATUS after write");
        expect_read(15'h0004, 32'd0, "COMMIT_STATUS after write");
        expect_read(15'h0083, {15'd0, eye[17*3 +: 17]}, "EYE after write");

        // A read whose source clock is stopped gets no answer, so the SPI
        // slave returns all ones. The other side still answers.
        expect_read(15'h0091, {15'd0, eye[17*17 +: 17]}, "EYE before the clock stops");
        right_stopped = 1'b1;
        expect_read(15'h0091, 32'hFFFF_FFFF, "EYE read again with its link clock stopped");
        expect_read(15'h0090, 32'hFFFF_FFFF, "EYE with its link clock stopped");
        expect_read(15'h0085, {15'd0, eye[17*5 +: 17]}, "EYE of the running side");
        right_stopped = 1'b0;
        expect_read(15'h0090, {15'd0, eye[17*16 +: 17]}, "EYE after the clock returns");
        expect_read(15'h0006, 32'h0102_0125, "READ_POINT before clk_alg stops");
        @(posedge clk_alg);
        alg_stopped = 1'b1;
        expect_read(15'h0006, 32'hFFFF_FFFF, "READ_POINT read again with clk_alg stopped");
        expect_read(15'h0008, 32'hFFFF_FFFF, "LINK_STATUS with clk_alg stopped");
        expect_read(15'h0091, {15'd0, eye[17*17 +: 17]}, "EYE with clk_alg stopped");
        alg_stopped = 1'b0;
        expect_read(15'h0006, 32'h0102_0125, "READ_POINT after clk_alg returns");

        // Flags of a domain whose clock is missing or that is held in reset
        status = 9'h1EF;
        link_aligned = 32'hFFFF_FFFF;
        expect_read(15'h0002, 32'h0000_01EF, "STATUS with every clock present");
        expect_read(15'h0007, 32'hFFFF_FFFF, "LINK_ALIGNED with every clock present");
        status = 9'h1EB;
        expect_read(15'h0002, 32'h0000_01AB, "STATUS with the right clock missing");
        expect_read(15'h0007, 32'h0000_FFFF, "LINK_ALIGNED with the right clock missing");
        status = 9'h1ED;
        expect_read(15'h0002, 32'h0000_01AD, "STATUS with the left clock missing");
        expect_read(15'h0007, 32'hFFFF_0000, "LINK_ALIGNED with the left clock missing");
        status = 9'h1C6;
        expect_read(15'h0002, 32'h0000_00C6, "STATUS with the reference missing");
        expect_read(15'h0005, 32'hFFFF_FFFF, "EVENT_NUMBER with the reference missing");
        status = 9'h1EF;
        @(posedge clk_alg);
        alg_stopped = 1'b1;
        alg_reset_request = 1'b1;
        expect_read(15'h0002, 32'h0000_00EF, "STATUS with clk_alg stopped in reset");
        alg_stopped = 1'b0;
        alg_reset_request = 1'b0;
        expect_read(15'h0002, 32'h0000_01EF, "STATUS after the clk_alg reset");
        status = 9'h1AF;
        link_aligned = 32'hF0F0_1234;

        // Remote words whose data bits reach the clk_hk flops 2 ns after their
        // echo and tag bits. clk_alg runs at 13.5 ns here, so that its phase
        // against clk_hk moves from read to read, and the right link clock
        // drifts by about 5 ns a read.
        alg_half = 6750;
        skew_on = 1'b1;
        for (i = 0; i < 54; i = i + 1) begin
            expect_read(15'h0006, 32'h0102_0125, "READ_POINT with late data bits");
            spi_read(15'h0008);
            if (read_value[31:16] !== ~read_value[15:0]) begin
                fail("LINK_STATUS with late data bits");
                $display("     read %h", read_value);
            end
            expect_read(15'h0090 + i % 16, {15'd0, eye[17*(16 + i % 16) +: 17]}, "EYE with late data bits");
            expect_read(15'h0090 + (i + 1) % 16, {15'd0, eye[17*(16 + (i + 1) % 16) +: 17]},
                        "EYE with late data bits");
        end
        skew_on = 1'b0;
        alg_half = ALG_PERIOD / 2;
        expect_read(15'h0110, 32'd0, "active set after write");

        spi_write(15'h0001, 32'h0000_0015);
        spi_write(15'h0001, 32'h0000_000A);
        spi_write(15'h0001, 32'h0000_0010);
        if (control_pulses[0] !== 1 || control_pulses[1] !== 1 || control_pulses[2] !== 1
            || control_pulses[3] !== 1 || control_pulses[4] !== 2 || control_pulses[5] !== 0)
            fail("CONTROL pulses");
        spi_write(15'h0001, (plant == "measure") ? 32'h0000_0010 : 32'h0000_0020);
        if (control_pulses[5] !== 1 || control_pulses[4] !== 2)
            fail("CONTROL bit 5 measure pulse");

        // Register extension bus
        expect_read(15'h0031, 32'hE0E0_0031, "extension read");
        expect_read(15'h00B8, 32'hE0E0_00B8, "extension read");
        ext_delay = 31;
        expect_read(15'h003A, 32'hE0E0_003A, "extension read answered late");
        ext_delay = 5;
        i = answers;
        expect_read(15'h00C5, 32'hFFFF_FFFF, "extension read time-out");
        if (answers != i + 1 || last_answer !== 32'hFFFF_FFFF)
            fail("extension time-out not answered by the register file");
        expect_read(15'h00FF, 32'hFFFF_FFFF, "extension read time-out");
        expect_read(15'h0031, 32'hE0E0_0031, "extension read after a time-out");
        spi_write(15'h0035, 32'h1234_5678);
        if (ext_last_write !== {15'h0035, 32'h1234_5678})
            fail("extension write");
        i = ext_accesses;
        expect_read(15'h00C1, 32'd0, "SCRUB_COEFF_ERRORS reset");
        expect_read(15'h002F, 32'd0, "address below the extension range");
        expect_read(15'h00AF, 32'd0, "address below the extension range");
        spi_write(15'h00C2, 32'd0);
        if (ext_accesses != i || ext_owned_accesses != 0)
            fail("extension bus carried a register file address");
        if (ext_accesses != 7)
            fail("extension access count");

        // Transfers of the wrong length
        if (plant == "length")
            spi_write(15'h000A, 32'h0000_0033);
        else
            spi_transfer(55, {8'd0, 1'b0, 15'h000A, 8'd0, 32'h0000_0033} >> 1);
        spi_transfer(57, {7'd0, 1'b0, 15'h000A, 8'd0, 32'h0000_0034, 1'b0});
        spi_transfer(0, 64'd0);
        spi_transfer(40, {24'd0, 1'b1, 15'h0000, 8'd0, 16'd0});
        expect_read(15'h000A, 32'h0000_0012, "wrong-length write ignored");
        expect_read(15'h0009, 32'd4, "SPI_ERRORS count");

        // Coefficient window, bank 0 active
        spi_write(15'h4000, 32'hFABC_DEF5);
        spi_write(15'h5F4F, 32'h0123_4567);
        if (coeff_memory[{1'b1, 5'd0, 7'd0}] !== 29'h1ABC_DEF5 || coeff_memory[{1'b1, 5'd31, 7'd79}] !== 29'h0123_4567
            || coeff_memory[{1'b0, 5'd0, 7'd0}] !== 29'h0_8000)
            fail("shadow bank write");
        expect_read(15'h4000, 32'h1ABC_DEF5, "shadow bank read");
        expect_read(15'h5F4F, 32'h0123_4567, "shadow bank read");
        expect_read(15'h4080, 32'h0000_8000, "active bank read");
        i = coeff_requests;
        spi_write(15'h4080, 32'h0000_1111);
        spi_write(15'h4050, 32'h0000_2222);
        if (coeff_memory[{1'b0, 5'd0, 7'd0}] !== 29'h0_8000 || coeff_requests != i)
            fail("active bank or tower 80 write not refused");
        expect_read(15'h4050, 32'd0, "tower 80 reads zero");
        expect_read(15'h4105, 32'h4000_8000, "corrected flag");
        expect_read(15'h4106, 32'h8000_8000, "uncorrectable flag");
        coeff_delay = 60;
        expect_read(15'h4000, 32'hFFFF_FFFF, "slow port read");
        coeff_delay = 3;
        expect_read(15'h5F4F, 32'h0123_4567, "read after a slow one");

        // Counters
        for (i = 0; i < ((plant == "counter") ? 4 : 3); i = i + 1)
            pulse_alg(0, 5);
        pulse_alg(0, 31);
        pulse_alg(1, 0);
        pulse_alg(1, 0);
        pulse_alg(2, 0);
        pulse_alg(4, 0);
        @(posedge clk_alg);
        #1 map_corrected = 6'd1;
        repeat (10) @(posedge clk_alg);
        #1 map_corrected = 6'd0;
        for (i = 0; i < 5; i = i + 1)
            pulse_alg(3, 0);
        @(posedge clk_link_left);
        #1 coeff_corrected_left = 1'b1;
        repeat (5) @(posedge clk_link_left);
        #1 coeff_corrected_left = 1'b0;
        @(posedge clk_link_right);
        #1 coeff_corrected_right = 1'b1;
        coeff_uncorrectable_right = 1'b1;
        @(posedge clk_link_right);
        #1 coeff_uncorrectable_right = 1'b0;
        repeat (2) @(posedge clk_link_right);
        #1 coeff_corrected_right = 1'b0;
        @(posedge clk_hk);
        #1 coeff_corrected_scrub = 1'b1;
        repeat (2) @(posedge clk_hk);
        #1 coeff_corrected_scrub = 1'b0;
        expect_read(15'h0045, 32'd3, "CRC_ERRORS[5]");
        expect_read(15'h005F, 32'd1, "CRC_ERRORS[31]");
        expect_read(15'h0044, 32'd0, "CRC_ERRORS[4]");
        expect_read(15'h0060, 32'd2, "EVENT_MISMATCH[0]");
        expect_read(15'h0061, 32'd0, "EVENT_MISMATCH[1]");
        expect_read(15'h00A0, 32'd15, "MAP_CORRECTED");
        expect_read(15'h00A1, 32'd1, "MAP_UNCORRECTABLE");
        expect_read(15'h00A2, 32'd10, "COEFF_CORRECTED");
        expect_read(15'h00A3, 32'd1, "COEFF_UNCORRECTABLE");
        expect_read(15'h00A4, 32'd1, "FIFO_SLIPS");
        spi_write(15'h0045, 32'd0);
        spi_write(15'h00A0, 32'hFFFF_FFFF);
        expect_read(15'h0045, 32'd0, "CRC_ERRORS cleared");
        expect_read(15'h00A0, 32'd0, "MAP_CORRECTED cleared");
        expect_read(15'h005F, 32'd1, "other counter kept");

        // Coincident events: every unit of a group reports in the same cycle
        fork
            begin
                @(posedge clk_alg);
                #1 fifo_corrected = 32'hFFFF_FFFF;
                fifo_uncorrectable = (plant == "coincident") ? 32'h0000_003F : 32'h0000_001F;
                list_corrected = 4'd15;
                list_uncorrectable = (plant == "coincident") ? 4'd4 : 4'd3;
                map_corrected = 6'd36;
                map_uncorrectable = (plant == "coincident") ? 6'd3 : 6'd2;
                @(posedge clk_alg);
                #1 fifo_uncorrectable = 32'd0;
                list_uncorrectable = 4'd0;
                map_uncorrectable = 6'd0;
                map_corrected = 6'd35;
                @(posedge clk_alg);
                #1 map_corrected = 6'd0;
                repeat ((plant == "coincident") ? 2 : 1) @(posedge clk_alg);
                #1 fifo_corrected = 32'd0;
                repeat (7) @(posedge clk_alg);
                #1 list_corrected = (plant == "coincident") ? 4'd14 : 4'd0;
                @(posedge clk_alg);
                #1 list_corrected = 4'd0;
            end
            begin
                @(posedge clk_link_left);
                #1 coeff_corrected_left = 16'hFFFF;
                repeat ((plant == "coincident") ? 5 : 4) @(posedge clk_link_left);
                #1 coeff_corrected_left = 16'd0;
            end
            begin
                @(posedge clk_link_right);
                #1 coeff_corrected_right = 16'hFFFF;
                coeff_uncorrectable_right = (plant == "coincident") ? 16'h01FF : 16'h00FF;
                @(posedge clk_link_right);
                #1 coeff_corrected_right = 16'd0;
                coeff_uncorrectable_right = 16'd0;
            end
            begin
                @(posedge clk_hk);
                #1 coeff_corrected_scrub = 1'b1;
                coeff_uncorrectable_scrub = 1'b1;
                scrub_fixed = 1'b1;
                scrub_pass = 1'b1;
                @(posedge clk_hk);
                #1 coeff_uncorrectable_scrub = (plant == "coincident");
                coeff_corrected_scrub = 1'b0;
                scrub_pass = (plant == "coincident");
                @(posedge clk_hk);
                #1 scrub_pass = 1'b0;
                coeff_uncorrectable_scrub = 1'b0;
                repeat ((plant == "coincident") ? 2 : 1) @(posedge clk_hk);
                #1 scrub_fixed = 1'b0;
            end
        join
        expect_read(15'h00A0, 32'd71, "MAP_CORRECTED, 36 decoders at once");
        expect_read(15'h00A1, 32'd3, "MAP_UNCORRECTABLE, 2 decoders at once");
        expect_read(15'h00A5, 32'd96, "FIFO_CORRECTED, 32 links at once");
        expect_read(15'h00A6, 32'd5, "FIFO_UNCORRECTABLE, 5 links at once");
        expect_read(15'h00A7, 32'd150, "LIST_CORRECTED, counts of 15");
        expect_read(15'h00A8, 32'd3, "LIST_UNCORRECTABLE");
        expect_read(15'h00A2, 32'd91, "COEFF_CORRECTED, 16 units at once");
        expect_read(15'h00A3, 32'd10, "COEFF_UNCORRECTABLE, 9 at once");
        expect_read(15'h00C0, 32'd3, "SCRUB_COEFF_FIXED");
        expect_read(15'h00C1, 32'd1, "SCRUB_COEFF_ERRORS");
        expect_read(15'h00C2, 32'd1, "SCRUB_COEFF_PASSES");

        // Worst rate: every source reports its maximum in every cycle for
        // 300 of its cycles.
        for (i = 0; i < 11; i = i + 1)
            spi_write((i < 4) ? 15'h00A5 + i : (i < 6) ? 15'h00A2 + i - 4 : (i < 9) ? 15'h00C0 + i - 6
                      : 15'h00A0 + i - 9, 32'd0);
        fork
            begin
                @(posedge clk_alg);
                #1 fifo_corrected = 32'hFFFF_FFFF;
                fifo_uncorrectable = 32'hFFFF_FFFF;
                list_corrected = 4'd15;
                list_uncorrectable = 4'd15;
                map_corrected = 6'd36;
                map_uncorrectable = 6'd36;
                repeat ((plant == "rate") ? 301 : 300) @(posedge clk_alg);
                #1 fifo_corrected = 32'd0;
                fifo_uncorrectable = 32'd0;
                list_corrected = 4'd0;
                list_uncorrectable = 4'd0;
                map_corrected = 6'd0;
                map_uncorrectable = 6'd0;
            end
            begin
                @(posedge clk_link_left);
                #1 coeff_corrected_left = 16'hFFFF;
                coeff_uncorrectable_left = 16'hFFFF;
                repeat ((plant == "rate") ? 301 : 300) @(posedge clk_link_left);
                #1 coeff_corrected_left = 16'd0;
                coeff_uncorrectable_left = 16'd0;
            end
            begin
                @(posedge clk_link_right);
                #1 coeff_corrected_right = 16'hFFFF;
                repeat ((plant == "rate") ? 301 : 300) @(posedge clk_link_right);
                #1 coeff_corrected_right = 16'd0;
            end
            begin
                @(posedge clk_hk);
                #1 coeff_corrected_scrub = 1'b1;
                repeat ((plant == "rate") ? 301 : 300) @(posedge clk_hk);
                #1 coeff_corrected_scrub = 1'b0;
            end
        join
        expect_read(15'h00A0, 32'd10800, "MAP_CORRECTED at the worst rate");
        expect_read(15'h00A1, 32'd10800, "MAP_UNCORRECTABLE at the worst rate");
        expect_read(15'h00A5, 32'd9600, "FIFO_CORRECTED at the worst rate");
        expect_read(15'h00A6, 32'd9600, "FIFO_UNCORRECTABLE at the worst rate");
        expect_read(15'h00A7, 32'd4500, "LIST_CORRECTED at the worst rate");
        expect_read(15'h00A8, 32'd4500, "LIST_UNCORRECTABLE at the worst rate");
        expect_read(15'h00A2, 32'd9900, "COEFF_CORRECTED at the worst rate");
        expect_read(15'h00A3, 32'd4800, "COEFF_UNCORRECTABLE at the worst rate");

        // Commit refused for thresholds out of order
        spi_write(15'h0012, (plant == "order") ? 32'd300 : 32'd150);
        spi_write(15'h0003, 32'd1);
        expect_read(15'h0004, 32'h0000_0002, "commit refused, out of order");
        if ({staged_accept_latency, staged_set} !== {4'd4, old_set})
            fail("refused commit changed the staged set");

        // Commit refused while the event number waits for its offset and
        // while the read point is not valid
        spi_write(15'h0012, 32'd300);
        offset_pending = 1'b1;
        spi_write(15'h0003, 32'd1);
        expect_read(15'h0004, 32'h0000_0002, "commit refused while the offset is pending");
        offset_pending = 1'b0;
        read_point_valid = 1'b0;
        spi_write(15'h0003, 32'd1);
        expect_read(15'h0004, 32'h0000_0002, "commit refused while the read point is not valid");
        read_point_valid = 1'b1;
        if ({staged_accept_latency, staged_set} !== {4'd4, old_set})
            fail("refused commit changed the staged set");

        // Commit accepted, then refused while pending
        first_scan = scan_count;
        spi_write(15'h0003, 32'd1);
        if (plant == "staged") begin
            registers.staged_register.copy_a = ~registers.staged_register.copy_a;
            registers.staged_register.copy_b = ~registers.staged_register.copy_b;
            registers.staged_register.copy_c = ~registers.staged_register.copy_c;
        end
        if (plant == "pending") begin
            wait (!config_pending);
            wait_events(1);
        end
        spi_write(15'h0003, 32'd1);
        spi_read(15'h0004);
        target = read_value[31:16];
        if (read_value[1:0] !== 2'b11)
            fail("commit not refused while pending");
        if (target !== commit_event + 16'd4 && target !== commit_event + 16'd3)
            fail("target event");
        if (coeff_target !== target || coeff_bank_new !== 1'b1)
            fail("coefficient bank outputs after commit");
        check_switch(first_scan, old_set, new_set, target);
        check_set(15'h0110, new_set, "active set after commit");
        expect_read(15'h0120, 32'd7, "active ACCEPT_LATENCY after commit");
        expect_read(15'h0004, {target, 16'h0002}, "COMMIT_STATUS after the switch");

        // Banks have swapped roles
        expect_read(15'h4080, 32'h1ABC_DEF5, "new active bank");
        spi_write(15'h4000, 32'h0000_4444);
        if (coeff_memory[{1'b0, 5'd0, 7'd0}] !== 29'h0_4444)
            fail("new shadow bank write");

        // A second raise in mid-run, across the event number wrap. The event
        // number jumps first, as after a realignment.
        old_set = new_set;
        new_set = set_of(7);
        write_set(new_set);
        @(posedge clk_alg);
        #1 event_number = 16'hFFFD;
        wait_events(1);
        first_scan = scan_count;
        spi_write(15'h0003, 32'd1);
        spi_write(15'h4001, 32'h0000_3333);
        spi_read(15'h0004);
        target = read_value[31:16];
        if (read_value[1:0] !== 2'b01)
            fail("second commit not accepted");
        if (coeff_memory[{1'b0, 5'd0, 7'd1}] !== 29'h0_8000 || coeff_memory[{1'b1, 5'd0, 7'd1}] !== 29'h0_8000)
            fail("shadow bank write not refused while pending");
        check_switch(first_scan, old_set, new_set, target);

        // Upsets in one copy and later in another
        spi_write(15'h000A, 32'h0000_005A);
        @(posedge clk_hk);
        #1;
        registers.read_margin_register.copy_a = registers.read_margin_register.copy_a ^ 8'hFF;
        if (plant == "upset2")
            registers.read_margin_register.copy_b = registers.read_margin_register.copy_b ^ 8'hFF;
        #1;
        if (registers.read_margin_register.copy_a === registers.read_margin_register.copy_c)
            fail("upset not injected");
        @(posedge clk_hk);
        #1;
        if (registers.read_margin_register.copy_a !== 8'h5A && plant != "upset2")
            fail("upset copy not repaired");
        expect_read(15'h000A, 32'h0000_005A, "READ_MARGIN after an upset");
        registers.read_margin_register.copy_b = registers.read_margin_register.copy_b ^ 8'h0F;
        expect_read(15'h000A, 32'h0000_005A, "READ_MARGIN after a second upset");

        // Copy-by-copy crossing: one copy held wrong for many cycles never
        // reaches the voted value in clk_alg
        if (margin_alg !== 8'h5A || margin_stable_alg !== 8'h5A)
            fail("READ_MARGIN copies crossed");
        force registers.read_margin_register.copy_a = 8'hA5;
        if (plant == "copies")
            force registers.read_margin_register.copy_c = 8'hA5;
        repeat (20) begin
            @(posedge clk_alg);
            if (margin_alg !== 8'h5A || margin_stable_alg !== 8'h5A)
                fail("READ_MARGIN copy upset crossed");
        end
        release registers.read_margin_register.copy_a;
        release registers.read_margin_register.copy_c;
        repeat (3) @(posedge clk_hk);
        if ({staged_set_copies[287:144], staged_set_copies[143:0]} !== {2{staged_set}}
            || staged_set_copies[431:288] !== staged_set || target_event_copies !== {3{target_event}}
            || config_pending_copies !== {3{config_pending}} || coeff_bank_new_copies !== {3{coeff_bank_new}}
            || staged_accept_latency_copies !== {3{staged_accept_latency}}
            || coeff_target_copies !== {3{coeff_target}} || coeff_pending_copies !== {3{coeff_pending}})
            fail("copies differ from the voted outputs");

        @(posedge clk_alg);
        #1;
        lanes_config.set_crossing.sync_b = ~lanes_config.set_crossing.sync_b;
        #1;
        if (lane_set !== new_set)
            fail("lane set after an upset");
        repeat (3) @(posedge clk_alg);
        #1;
        lanes_config.set_crossing.sync_c = ~lanes_config.set_crossing.sync_c;
        repeat (3) @(posedge clk_alg);
        if (lane_set !== new_set || lanes_config.set_crossing.sync_c !== new_set
            || lanes_config.set_crossing.sync_b !== new_set)
            fail("lane set after upsets");

        // clk_hk reset during a write that ends in reset
        fork
            spi_write(15'h000A, 32'h0000_0077);
            begin
                #(60 * SCK_HALF);
                if (plant != "hk_reset")
                    hk_reset_request = 1'b1;
                #(70 * SCK_HALF);
                hk_reset_request = 1'b0;
            end
        join
        #(20 * SCK_HALF);
        expect_read(15'h000A, 32'd4, "READ_MARGIN after clk_hk reset");
        expect_read(15'h0009, 32'd0, "SPI_ERRORS after clk_hk reset");
        expect_read(15'h0004, 32'd0, "COMMIT_STATUS after clk_hk reset");
        expect_read(15'h005F, 32'd0, "counter after clk_hk reset");

        // clk_hk reset that ends in mid-transfer, which must be ignored
        fork
            spi_write(15'h000A, 32'h0000_0066);
            begin
                #(40 * SCK_HALF);
                hk_reset_request = 1'b1;
                #(10 * SCK_HALF);
                hk_reset_request = 1'b0;
            end
        join
        expect_read(15'h000A, 32'd4, "transfer across a reset release");

        // Access in the first cycle after the reset ends
        hk_reset_request = 1'b1;
        #(10 * SCK_HALF);
        hk_reset_request = 1'b0;
        @(negedge reset_hk);
        spi_write(15'h000A, 32'h0000_0055);
        expect_read(15'h000A, 32'h0000_0055, "write in the first cycle after reset");
        hk_reset_request = 1'b1;
        #(10 * SCK_HALF);
        hk_reset_request = 1'b0;
        @(negedge reset_hk);
        expect_read(15'h0000, 32'h4C31_4547, "read in the first cycle after reset");

        // clk_alg reset in mid-traffic
        new_set = set_of(20);
        write_set(new_set);
        spi_write(15'h0003, 32'd1);
        wait_events(1);
        fork
            begin
                alg_reset_request = 1'b1;
                #(40 * SCK_HALF);
                alg_reset_request = 1'b0;
            end
            begin
                expect_read(15'h0000, 32'h4C31_4547, "read during clk_alg reset");
                expect_read(15'h000A, 32'd4, "read during clk_alg reset");
            end
            begin
                #(10 * SCK_HALF);
                pulse_alg(0, 9);
            end
            begin
                @(negedge reset_alg);
                if (plant != "alg_reset") begin
                    scan_after_reset = 1'b1;
                    crc_error[9] = 1'b1;
                end
                @(posedge clk_alg);
                #1;
                scan_after_reset = 1'b0;
                crc_error[9] = 1'b0;
                @(posedge clk_alg);
                #1;
                if (lane_set !== new_set)
                    fail("lane set after clk_alg reset");
            end
        join
        expect_read(15'h0049, 32'd1, "counting after clk_alg reset");
        i = 0;
        spi_read(15'h0004);
        while (read_value[0] && i < 40) begin
            spi_read(15'h0004);
            i = i + 1;
        end
        if (read_value[0])
            fail("commit still pending after clk_alg reset");

        wait_events(1);

        $display("longest remote read %0d clk_hk cycles from the request to read_valid", remote_longest);
        $display("%0d scans logged, %0d coefficient requests, %0d errors", scan_count, coeff_requests, errors);
        if (errors == 0 && scan_count > 20)
            $display("TEST PASSED tb_control_hk");
        else
            $display("TEST FAILED tb_control_hk");
        $finish;
    end

    initial begin
        #5_000_000_000;
        $display("TEST FAILED tb_control_hk time-out");
        $finish;
    end

endmodule
