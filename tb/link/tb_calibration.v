`timescale 1ns / 1ps

// Calibration arithmetic, bank selection, host port and RAM upsets of one unit.
module tb_calibration;

    reg clk_link = 1'b0;
    reg clk_hk = 1'b0;
    reg reset_link = 1'b1;
    reg reset_hk = 1'b1;

    always #5 clk_link = !clk_link;
    always #9.65 clk_hk = !clk_hk;

    // DUT
    reg        head_next = 1'b0;
    reg [15:0] event_next = 16'd0;
    reg        frame_start = 1'b0;
    reg [15:0] event_number = 16'd0;
    reg        tower_valid = 1'b0;
    reg [7:0]  tower_raw = 8'd0;
    reg        frame_end = 1'b0;
    reg        crc_good = 1'b0;
    reg        frame_complete = 1'b0;
    reg        bank_new = 1'b0;
    reg [15:0] bank_target = 16'd0;
    reg        bank_pending = 1'b0;
    wire       fifo_write;
    wire [17:0] fifo_data;
    wire       read_corrected, read_uncorrectable;

    reg        coeff_request = 1'b0;
    reg        coeff_write = 1'b0;
    reg        coeff_bank = 1'b0;
    reg [6:0]  coeff_tower = 7'd0;
    reg [28:0] coeff_write_data = 29'd0;
    wire [28:0] coeff_read_data;
    wire       coeff_corrected, coeff_uncorrectable, coeff_done;
    wire       unit_request, unit_write, unit_bank, unit_done;
    wire [6:0] unit_tower;
    wire [35:0] unit_write_code, unit_read_code;

    coeff_port #(
        .UNITS(1),
        .SIDES(1)
    ) port (
        .clk_hk(clk_hk),
        .reset_hk(reset_hk),
        .coeff_request(coeff_request),
        .coeff_write(coeff_write),
        .coeff_unit(5'd0),
        .coeff_bank(coeff_bank),
        .coeff_tower(coeff_tower),
        .coeff_write_data(coeff_write_data),
        .coeff_read_data(coeff_read_data),
        .coeff_corrected(coeff_corrected),
        .coeff_uncorrectable(coeff_uncorrectable),
        .coeff_done(coeff_done),
        .unit_request(unit_request),
        .unit_write(unit_write),
        .unit_bank(unit_bank),
        .unit_tower(unit_tower),
        .unit_write_code(unit_write_code),
        .side_done(unit_done),
        .side_read_code(unit_read_code)
    );

    wire        port_enable, port_write;
    wire [8:0]  port_address;
    wire [17:0] port_write_data, port_read_data;

    coeff_sequencer #(
        .UNITS(1)
    ) sequencer (
        .clk_hk(clk_hk),
        .reset_hk(reset_hk),
        .host_request(unit_request),
        .host_write(unit_write),
        .host_bank(unit_bank),
        .host_tower(unit_tower),
        .host_write_code(unit_write_code),
        .host_done(unit_done),
        .scrub_request(1'b0),
        .scrub_unit(1'b0),
        .scrub_write(1'b0),
        .scrub_bank(1'b0),
        .scrub_tower(7'd0),
        .scrub_write_code(36'd0),
        .scrub_done(),
        .unit_enable(port_enable),
        .unit_write(port_write),
        .unit_address(port_address),
        .unit_write_data(port_write_data),
        .unit_read_data(port_read_data),
        .read_code(unit_read_code)
    );

    calibration dut (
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
        .bank_new(bank_new),
        .bank_target(bank_target),
        .bank_pending(bank_pending),
        .fifo_write(fifo_write),
        .fifo_data(fifo_data),
        .read_corrected(read_corrected),
        .read_uncorrectable(read_uncorrectable),
        .clk_hk(clk_hk),
        .host_enable(port_enable),
        .host_write(port_write),
        .host_address(port_address),
        .host_write_data(port_write_data),
        .host_read_data(port_read_data)
    );

    // CHECK BOOKKEEPING
    integer errors = 0;
    reg [8*24-1:0] break_name;
    reg planted = 1'b0;
    reg broken_arith = 1'b0, broken_bank = 1'b0, broken_host = 1'b0, broken_single = 1'b0;
    reg broken_double = 1'b0, broken_power = 1'b0, broken_reset = 1'b0, broken_order = 1'b0;
    reg broken_pulse = 1'b0, broken_latency = 1'b0;

    initial begin
        if ($value$plusargs("break=%s", break_name)) begin
            planted = (break_name != "none");
            broken_arith  = (break_name == "arith");
            broken_bank   = (break_name == "bank");
            broken_host   = (break_name == "host");
            broken_single = (break_name == "single");
            broken_double = (break_name == "double");
            broken_power  = (break_name == "power");
            broken_reset  = (break_name == "reset");
            broken_order  = (break_name == "order");
            broken_pulse  = (break_name == "pulse");
            broken_latency = (break_name == "latency");
        end
    end

    task fail;
        input [8*64-1:0] message;
        begin
            errors = errors + 1;
            if (errors < 20)
                $display("FAIL %0t: %0s", $time, message);
            // A planted fault needs only its first catch
            if (planted) begin
                $display("FAIL tb_calibration: planted fault caught");
                $finish;
            end
        end
    endtask

    // REFERENCE MODEL
    reg [7:0] model_pedestal [0:255];        // {bank, tower}
    reg [9:0] model_gain     [0:255];
    integer   index;

    initial
        for (index = 0; index < 256; index = index + 1) begin
            model_pedestal[index] = 8'd0;
            model_gain[index] = 10'd128;
        end

    function [17:0] expected_tower;
        input [7:0] raw;
        input [7:0] pedestal;
        input [9:0] gain;
        integer above, energy;
        begin
            above = (raw > pedestal) ? raw - pedestal : 0;
            energy = (above * gain) / 128;
            if (broken_arith && raw == 8'd77)
                energy = energy + 1;
            expected_tower = {7'd0, (raw == 8'd255) || (energy > 1023), energy > 1023 ? 10'd1023 : energy[9:0]};
        end
    endfunction

    function active_bank;
        input [15:0] number;
        reg [15:0] since;
        begin
            since = number - bank_target;
            active_bank = (!bank_pending || !since[15]) ? bank_new : !bank_new;
            if (broken_bank && number == 16'd1000)
                active_bank = !active_bank;
        end
    endfunction

    // Entries expected from the FIFO write port, in order
    // Each entry is written 8 cycles after its last nibble reaches the
    // receiver, which is 6 cycles after frame_start for the head, 6 after
    // tower_valid for a tower and 6 after frame_end for the trailer.
    reg [17:0] expected [0:8191];
    integer    expected_time [0:8191];
    integer expected_head = 0, expected_tail = 0;
    integer cycle_count = 0;
    reg checking = 1'b1;

    always @(posedge clk_link) begin
        cycle_count = cycle_count + 1;
        if (fifo_write && checking) begin
            if (expected_head == expected_tail)
                fail("unexpected FIFO entry");
            else if (fifo_data !== expected[expected_head])
                fail("FIFO entry");
            else if (cycle_count != expected_time[expected_head] + (broken_latency ? 1 : 0))
                fail("FIFO entry written off its cycle");
            expected_head = expected_head + 1;
        end
    end

    integer corrected_pulses = 0, uncorrectable_pulses = 0;

    always @(posedge clk_link) begin
        corrected_pulses = corrected_pulses + read_corrected;
        uncorrectable_pulses = uncorrectable_pulses + read_uncorrectable;
    end

    // FRAME DRIVER
    reg [7:0] raw_tower [0:79];

    task drive_frame;
        input [15:0] number;
        input good;
        input whole;
        integer tower, cycle, start;
        reg bank;
        begin
            bank = active_bank(number);
            start = cycle_count + 2;
            expected[expected_tail] = broken_order ? {2'b11, number} : {2'b10, number};
            expected_time[expected_tail] = start + 6;
            expected_tail = expected_tail + 1;
            for (tower = 0; tower < 80; tower = tower + 1) begin
                expected[expected_tail] = expected_tower(raw_tower[tower],
                    model_pedestal[{bank, tower[6:0]}], model_gain[{bank, tower[6:0]}]);
                expected_time[expected_tail] = start + 2 + 2 * tower + 6;
                expected_tail = expected_tail + 1;
            end
            expected[expected_tail] = {2'b01, 14'd0, whole, good};
            expected_time[expected_tail] = start + 164 + 6;
            expected_tail = expected_tail + 1;

            // The receiver gives the head's number a cycle ahead of the head
            for (cycle = -1; cycle < 200; cycle = cycle + 1) begin
                head_next <= (cycle == -1);
                event_next <= (cycle == -1) ? number : $random;
                frame_start <= (cycle == 0);
                event_number <= (cycle == 0) ? number : $random;
                tower_valid <= (cycle >= 2 && cycle < 162 && cycle[0] == 1'b0);
                tower_raw <= (cycle >= 2 && cycle < 162 && cycle[0] == 1'b0) ? raw_tower[(cycle - 2) / 2] : $random;
                frame_end <= (cycle == 164);
                crc_good <= (cycle >= 164) ? good : $random;
                frame_complete <= (cycle >= 164) ? whole : $random;
                @(posedge clk_link);
            end
            head_next <= 1'b0;
            frame_start <= 1'b0;
            tower_valid <= 1'b0;
            frame_end <= 1'b0;
        end
    endtask

    task random_towers;
        integer tower;
        begin
            for (tower = 0; tower < 80; tower = tower + 1)
                raw_tower[tower] = $random;
            raw_tower[0] = 8'd255;
            raw_tower[1] = 8'd0;
            raw_tower[2] = 8'd77;
        end
    endtask

    // HOST ACCESS
    task host;
        input write;
        input bank;
        input [6:0] tower;
        input [28:0] data;
        integer wait_cycles;
        begin
            @(posedge clk_hk);
            coeff_request <= 1'b1;
            coeff_write <= write;
            coeff_bank <= bank;
            coeff_tower <= tower;
            coeff_write_data <= data;
            wait_cycles = 0;
            @(posedge clk_hk);
            while (!coeff_done && wait_cycles < 50) begin
                @(posedge clk_hk);
                wait_cycles = wait_cycles + 1;
            end
            if (!coeff_done)
                fail("host access never done");
            coeff_request <= 1'b0;
        end
    endtask

    task host_write;
        input bank;
        input [6:0] tower;
        input [7:0] pedestal;
        input [9:0] gain;
        begin
            host(1'b1, bank, tower, {11'd0, gain, pedestal});
            model_pedestal[{bank, tower}] = pedestal;
            model_gain[{bank, tower}] = gain;
        end
    endtask

    task host_check;
        input bank;
        input [6:0] tower;
        input expect_corrected;
        input expect_uncorrectable;
        begin
            host(1'b0, bank, tower, 29'd0);
            if (coeff_read_data !== {11'd0, model_gain[{bank, tower}], model_pedestal[{bank, tower}]} ^
                                    (broken_host ? 29'd1 : 29'd0))
                fail("host read data");
            if (coeff_corrected !== (expect_corrected && !broken_single))
                fail("host corrected flag");
            if (coeff_uncorrectable !== (expect_uncorrectable && !broken_double))
                fail("host uncorrectable flag");
        end
    endtask

    // SEQUENCE
    integer tower, pulses_before, cycles;
    reg [35:0] code;

    initial begin
        repeat (4) @(posedge clk_hk);
        reset_hk <= 1'b0;
        reset_link <= 1'b0;
        repeat (4) @(posedge clk_hk);

        // Power-up content of both banks
        for (tower = 0; tower < 80; tower = tower + 1) begin
            host_check(1'b0, tower, 1'b0, 1'b0);
            host_check(1'b1, tower, 1'b0, 1'b0);
        end
        if (broken_power)
            model_gain[5] = 10'd127;
        random_towers;
        drive_frame(16'd10, 1'b1, 1'b1);

        // Shadow bank 1 written while bank 0 calibrates, then read back
        fork
            begin
                for (tower = 0; tower < 80; tower = tower + 1)
                    host_write(1'b1, tower, (tower < 8) ? 8'd250 : $random, (tower < 16) ? 10'd1023 : $random);
                host_write(1'b1, 7'd2, 8'd11, 10'd300);
            end
            begin
                random_towers;
                drive_frame(16'd20, 1'b0, 1'b1);
                random_towers;
                drive_frame(16'd21, 1'b1, 1'b0);
            end
        join
        for (tower = 0; tower < 80; tower = tower + 1)
            host_check(1'b1, tower, 1'b0, 1'b0);

        // Bank switch on the target event, by the frame's own number
        bank_new <= 1'b1;
        bank_target <= 16'd1000;
        bank_pending <= 1'b1;
        repeat (3) @(posedge clk_link);
        random_towers; drive_frame(16'd998, 1'b1, 1'b1);
        random_towers; drive_frame(16'd999, 1'b1, 1'b1);
        random_towers; drive_frame(16'd1000, 1'b1, 1'b1);
        random_towers; drive_frame(16'd1001, 1'b1, 1'b1);
        random_towers; drive_frame(16'd900, 1'b1, 1'b1);
        random_towers; drive_frame(16'd33768, 1'b1, 1'b1);  // 2^15 past the target counts as before it

        // Across the wrap of the event number
        bank_target <= 16'hFFFF;
        repeat (3) @(posedge clk_link);
        random_towers; drive_frame(16'hFFFE, 1'b1, 1'b1);
        random_towers; drive_frame(16'h0001, 1'b1, 1'b1);
        bank_pending <= 1'b0;
        repeat (3) @(posedge clk_link);
        random_towers; drive_frame(16'd5, 1'b1, 1'b1);

        // Single upset in a data bit, double upset in two check bits
        code = dut.coefficients.memory[{1'b1, 7'd5, 1'b0}];
        dut.coefficients.memory[{1'b1, 7'd5, 1'b0}] = code[17:0] ^ 18'h00100;
        code = dut.coefficients.memory[{1'b1, 7'd9, 1'b0}];
        dut.coefficients.memory[{1'b1, 7'd9, 1'b0}] = code[17:0] ^ 18'h00006;
        host_check(1'b1, 7'd5, 1'b1, 1'b0);
        host_check(1'b1, 7'd9, 1'b0, 1'b1);
        pulses_before = corrected_pulses + uncorrectable_pulses;
        random_towers; drive_frame(16'd6, 1'b1, 1'b1);
        repeat (10) @(posedge clk_link);
        if (corrected_pulses != (broken_pulse ? 2 : 1) || uncorrectable_pulses != 1 || pulses_before != 0)
            fail("coefficient read error pulses");

        // Host rewrite repairs both entries
        host_write(1'b1, 7'd5, 8'd3, 10'd129);
        host_write(1'b1, 7'd9, 8'd4, 10'd130);
        host_check(1'b1, 7'd5, 1'b0, 1'b0);
        host_check(1'b1, 7'd9, 1'b0, 1'b0);

        // Link reset alone in mid-frame: the host port keeps working
        checking = 1'b0;
        fork
            begin
                random_towers;
                drive_frame(16'd7, 1'b1, 1'b1);
            end
            begin
                repeat (60) @(posedge clk_link);
                reset_link <= 1'b1;
                repeat (3) @(posedge clk_link);
                host_check(1'b1, 7'd9, 1'b0, 1'b0);
                @(posedge clk_link);
                reset_link <= 1'b0;
            end
        join
        repeat (20) @(posedge clk_link);
        // A frame in the first cycle after the link reset ends
        @(posedge clk_link);
        reset_link <= 1'b1;
        @(posedge clk_link);
        reset_link <= 1'b0;
        expected_head = 0;
        expected_tail = 0;
        checking = 1'b1;
        random_towers;
        drive_frame(16'd8, 1'b1, 1'b1);
        repeat (10) @(posedge clk_link);
        if (expected_head != expected_tail)
            fail("entries missing after a link reset");

        // Housekeeping reset alone with a request pending: no transfer until
        // the reset ends, then a request in the first cycle after it
        @(posedge clk_hk);
        reset_hk <= 1'b1;
        coeff_request <= 1'b1;
        coeff_write <= 1'b1;
        coeff_bank <= 1'b0;
        coeff_tower <= 7'd40;
        coeff_write_data <= {11'd0, 10'd200, 8'd20};
        cycles = 0;
        repeat (10) begin
            @(posedge clk_hk);
            if (coeff_done || sequencer.step != 0 || broken_reset)
                cycles = cycles + 1;
        end
        if (cycles != 0)
            fail("host transfer during housekeeping reset");
        reset_hk <= 1'b0;
        @(posedge clk_hk);
        while (!coeff_done) @(posedge clk_hk);
        coeff_request <= 1'b0;
        model_pedestal[{1'b0, 7'd40}] = 8'd20;
        model_gain[{1'b0, 7'd40}] = 10'd200;
        host_check(1'b0, 7'd40, 1'b0, 1'b0);
        random_towers; drive_frame(16'd9, 1'b1, 1'b1);

        repeat (20) @(posedge clk_link);
        if (expected_head != expected_tail)
            fail("entries missing at the end");
        if (errors == 0)
            $display("PASS tb_calibration");
        else
            $display("FAIL tb_calibration: %0d errors", errors);
        $finish;
    end

endmodule
