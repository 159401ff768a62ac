// Coefficient scrubber against the real left link side with live frames on all 16 pairs.
`timescale 1ps / 1ps

module tb_scrubber_link;

    localparam FRAMES = 460;
    localparam FIRST_EVENT = 500;
    localparam [35:0] POWER_UP_CODE = 36'h0_0021_0012;

    // CLOCKS AND RESETS
    reg clk_link = 1'b0, clk_alg = 1'b0, clk_hk = 1'b0;

    always #5000 clk_link = !clk_link;
    always #6667 clk_alg = !clk_alg;
    always #9998 clk_hk = !clk_hk;

    reg reset_link = 1'b1, reset_alg = 1'b1, reset_hk = 1'b1, scrub_held = 1'b1;

    reg [8*16-1:0] plant;
    initial if (!$value$plusargs("plant=%s", plant)) plant = "none";

    integer errors = 0;

    task fail(input [8*64-1:0] what);
        begin
            errors = errors + 1;
            $display("FAIL %0s at %0t", what, $time);
            if (plant != "none") begin
                $display("TEST FAILED tb_scrubber_link");
                $finish;
            end
        end
    endtask

    // SOURCES
    // Each pair starts at its own bit, so frame heads fall at different
    // link cycles from pair to pair.
    wire [63:0] nibble;
    wire [15:0] load_n, move, direction, cflag;

    genvar pair;
    generate
        for (pair = 0; pair < 16; pair = pair + 1) begin : source
            link_source #(
                .MAX_FRAMES(FRAMES),
                .BASE_PS(700 + 97 * pair),
                .START_BIT(800 - 52 * pair)
            ) serial (
                .clk(clk_link),
                .load_n(load_n[pair]),
                .move(move[pair]),
                .direction(direction[pair]),
                .cflag(cflag[pair]),
                .nibble(nibble[4*pair +: 4])
            );

            initial begin : frames
                integer frame, tower;
                for (frame = 0; frame < FRAMES; frame = frame + 1) begin
                    for (tower = 0; tower < 80; tower = tower + 1)
                        serial.tower[tower] = $random;
                    serial.append_frame(FIRST_EVENT + frame, 0, 0);
                end
            end
        end
    endgenerate

    // LEFT SIDE
    wire [15:0] read_enable, empty, aligned, coeff_quiet, bank_in_use;
    wire [287:0] read_data;
    wire [15:0] unit_request;
    wire        unit_write, unit_bank;
    wire [6:0]  unit_tower;
    wire [35:0] unit_write_code, left_read_code;
    wire        host_done;
    wire [1:0]  scrub_request, scrub_done;
    wire [15:0] scrub_unit;
    wire        scrub_write, scrub_bank;
    wire [6:0]  scrub_tower;
    wire [35:0] scrub_write_code;
    reg         bank_new = 1'b0, coeff_pending = 1'b0;
    reg  [15:0] bank_target = 16'd0;

    assign read_enable = ~empty;

    link_side dut (
        .clk_link(clk_link), .reset_link(reset_link), .nibble(nibble),
        .delay_load_n(load_n), .delay_move(move), .delay_direction(direction), .delay_cflag(cflag),
        .clk_alg(clk_alg), .reset_alg(reset_alg), .read_enable(read_enable), .read_data(read_data),
        .empty(empty),
        .clk_hk(clk_hk), .reset_hk(reset_hk),
        .coeff_request(unit_request), .coeff_write(unit_write), .coeff_bank(unit_bank),
        .coeff_tower(unit_tower), .coeff_write_code(unit_write_code), .coeff_done(host_done),
        .coeff_read_code(left_read_code),
        .coeff_bank_new_copies({3{bank_new}}), .coeff_target_copies({3{bank_target}}), .coeff_pending_copies({3{coeff_pending}}),
        .realign_toggle(1'b0),
        .scrub_request(scrub_request[0]), .scrub_unit(scrub_unit), .scrub_write(scrub_write),
        .scrub_bank(scrub_bank), .scrub_tower(scrub_tower), .scrub_write_code(scrub_write_code),
        .scrub_done(scrub_done[0]), .coeff_quiet(coeff_quiet), .bank_in_use(bank_in_use),
        .raw_frame_start(), .raw_event(), .raw_valid(), .raw_tower(),
        .aligned(aligned), .tap(), .eye_width(), .crc_error(),
        .coeff_read_corrected(), .coeff_read_uncorrectable()
    );

    // HOST PORT, left side only
    reg         coeff_request = 1'b0;
    wire [28:0] coeff_read_data;
    wire        coeff_done;

    coeff_port #(.UNITS(16), .SIDES(1)) host_port (
        .clk_hk(clk_hk), .reset_hk(reset_hk),
        .coeff_request(coeff_request), .coeff_write(1'b0), .coeff_unit(5'd0), .coeff_bank(1'b0),
        .coeff_tower(7'd0), .coeff_write_data(29'd0),
        .coeff_read_data(coeff_read_data), .coeff_corrected(), .coeff_uncorrectable(),
        .coeff_done(coeff_done),
        .unit_request(unit_request), .unit_write(unit_write), .unit_bank(unit_bank),
        .unit_tower(unit_tower), .unit_write_code(unit_write_code),
        .side_done(host_done), .side_read_code(left_read_code)
    );

    // RIGHT SIDE STAND-IN
    // Answers every scrub request after four cycles with a clean word, so
    // that the scrubber's pass goes on past the left side.
    reg [2:0] right_wait = 3'd0;

    assign scrub_done[1] = right_wait == 3'd4;

    always @(posedge clk_hk)
        right_wait <= (scrub_request[1] && right_wait != 3'd4) ? right_wait + 3'd1 : 3'd0;

    // SCRUBBER
    wire [31:0] bank_seen;
    wire        scrub_corrected, scrub_uncorrectable, scrub_fixed, scrub_pass;

    coeff_scrubber scrubber (
        .clk(clk_hk), .reset(reset_hk || scrub_held),
        .scrub_request(scrub_request), .scrub_unit(scrub_unit), .scrub_write(scrub_write),
        .scrub_bank(scrub_bank), .scrub_tower(scrub_tower), .scrub_write_code(scrub_write_code),
        .scrub_done(scrub_done), .read_code({POWER_UP_CODE, left_read_code}),
        .coeff_quiet({16'hFFFF, coeff_quiet}), .bank_in_use({16'd0, bank_in_use}), .bank_seen(bank_seen),
        .left_present(1'b1), .right_present(1'b1), .coeff_pending(coeff_pending),
        .host_request(coeff_request), .unit_request({16'd0, unit_request}), .unit_write(unit_write),
        .unit_bank(unit_bank), .unit_tower(unit_tower),
        .corrected(scrub_corrected), .uncorrectable(scrub_uncorrectable),
        .fixed(scrub_fixed), .pass_done(scrub_pass)
    );

    initial
        if (plant == "window") force scrubber.window_open = 1'b1;

    // RAM ACCESS
    function [35:0] entry_code(input integer unit, input integer bank, input integer tower);
        integer address;
        begin
            address = 2 * (128 * bank + tower);
            case (unit)
                2:  entry_code = {dut.lane[2].unit.coefficients.memory[address + 1], dut.lane[2].unit.coefficients.memory[address]};
                7:  entry_code = {dut.lane[7].unit.coefficients.memory[address + 1], dut.lane[7].unit.coefficients.memory[address]};
                11: entry_code = {dut.lane[11].unit.coefficients.memory[address + 1], dut.lane[11].unit.coefficients.memory[address]};
                14: entry_code = {dut.lane[14].unit.coefficients.memory[address + 1], dut.lane[14].unit.coefficients.memory[address]};
                default: entry_code = 36'hF_FFFF_FFFF;
            endcase
        end
    endfunction

    task flip(input integer unit, input integer bank, input integer tower, input integer position);
        integer address;
        begin
            address = 2 * (128 * bank + tower) + position / 18;
            case (unit)
                2:  dut.lane[2].unit.coefficients.memory[address][position % 18] = ~dut.lane[2].unit.coefficients.memory[address][position % 18];
                7:  dut.lane[7].unit.coefficients.memory[address][position % 18] = ~dut.lane[7].unit.coefficients.memory[address][position % 18];
                11: dut.lane[11].unit.coefficients.memory[address][position % 18] = ~dut.lane[11].unit.coefficients.memory[address][position % 18];
                14: dut.lane[14].unit.coefficients.memory[address][position % 18] = ~dut.lane[14].unit.coefficients.memory[address][position % 18];
                default: fail("flip of a unit the bench cannot reach");
            endcase
        end
    endtask

    // WINDOW ASSERTIONS
    // As in tb_scrubber, against the calibration units' own reading flag
    // and bank.
    reg [15:0] unit_reading, unit_bank_now;
    integer    windowed_writes = 0, n;

    always @* begin
        unit_reading = {dut.lane[15].unit.reading, dut.lane[14].unit.reading, dut.lane[13].unit.reading,
                        dut.lane[12].unit.reading, dut.lane[11].unit.reading, dut.lane[10].unit.reading,
                        dut.lane[9].unit.reading, dut.lane[8].unit.reading, dut.lane[7].unit.reading,
                        dut.lane[6].unit.reading, dut.lane[5].unit.reading, dut.lane[4].unit.reading,
                        dut.lane[3].unit.reading, dut.lane[2].unit.reading, dut.lane[1].unit.reading,
                        dut.lane[0].unit.reading};
        unit_bank_now = bank_in_use;
    end

    // A port A read is in flight from the cycle of its enable until its data
    // is registered, so reading is widened by one link cycle on each side.
    reg [15:0] reading_before = 16'd0, reading_after = 16'd0;

    always @(posedge clk_link) begin
        reading_before <= unit_reading;
        reading_after <= reading_before;
    end

    always @(posedge clk_hk)
        for (n = 0; n < 16; n = n + 1)
            if (dut.port_enable[n] && dut.port_write) begin : write_check
                reg       bank;
                reg [6:0] tower;
                bank = dut.port_address[8];
                tower = dut.port_address[7:1];
                if (tower < 7'd80 && (coeff_pending || bank == unit_bank_now[n])) begin
                    windowed_writes = windowed_writes + 1;
                    if (!scrubber.quiet_seen[n])
                        fail("write-back into a read bank outside the synchronized window");
                end
                if (tower < 7'd80 && bank == unit_bank_now[n]
                    && (unit_reading[n] || reading_before[n] || reading_after[n]))
                    fail("port B write while port A reads the bank");
            end

    // TESTS
    integer fixed_count = 0, corrected_count = 0, cycles;

    always @(posedge clk_hk) begin
        if (scrub_fixed) fixed_count = fixed_count + 1;
        if (scrub_corrected) corrected_count = corrected_count + 1;
    end

    initial begin
        #1000;
        flip(2, 0, 10, 20);
        flip(7, 0, 79, 1);
        flip(11, 0, 0, 35);
        flip(14, 0, 41, 8);
        flip(14, 1, 50, 3);

        #200000;
        reset_hk = 1'b0;
        #100000;
        reset_link = 1'b0;
        reset_alg = 1'b0;

        cycles = 0;
        while (aligned != 16'hFFFF && cycles < 60000) begin
            @(posedge clk_link);
            cycles = cycles + 1;
        end
        if (aligned != 16'hFFFF)
            fail("not every pair aligned");
        $display("all aligned after %0d link cycles", cycles);

        // Walk the left side while every unit reads frames
        @(posedge clk_hk);
        scrub_held = 1'b0;
        while (!scrubber.entry[12])
            @(posedge clk_hk);
        $display("left side walked at %0t: %0d fixed, %0d corrected, %0d windowed writes",
                 $time, fixed_count, corrected_count, windowed_writes);
        if (entry_code(2, 0, 10) !== POWER_UP_CODE || entry_code(7, 0, 79) !== POWER_UP_CODE
            || entry_code(11, 0, 0) !== POWER_UP_CODE || entry_code(14, 0, 41) !== POWER_UP_CODE
            || entry_code(14, 1, 50) !== POWER_UP_CODE)
            fail("single-bit word not repaired");
        if (fixed_count != 5 || corrected_count != 5)
            fail("single-bit words not counted once");
        if (windowed_writes != 8)
            fail("windowed write count");
        if (dut.lane[0].unit.coeff_quiet === 1'bx || aligned != 16'hFFFF)
            fail("frames stopped during the walk");

        $display("%0d errors", errors);
        if (errors == 0)
            $display("TEST PASSED tb_scrubber_link");
        else
            $display("TEST FAILED tb_scrubber_link");
        $finish;
    end

    initial begin
        #1_000_000_000;
        $display("TEST FAILED tb_scrubber_link time-out");
        $finish;
    end

endmodule
