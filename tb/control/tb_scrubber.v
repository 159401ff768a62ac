// Coefficient scrubber against both sides' port B sequencers, 32 coefficient RAMs and model link frames.
`timescale 1ps / 1ps

module tb_scrubber;

    localparam HK_PERIOD    = 19997;
    localparam LEFT_PERIOD  = 10007;
    localparam RIGHT_PERIOD = 9991;
    localparam FRAME_CYCLES = 200;
    localparam [35:0] POWER_UP_CODE = 36'h0_0021_0012;

    // CLOCKS AND RESETS
    reg clk_hk = 1'b0, clk_link_left = 1'b0, clk_link_right = 1'b0;
    reg left_stopped = 1'b0;

    always #(HK_PERIOD / 2) clk_hk = ~clk_hk;
    initial #1700 forever #(LEFT_PERIOD / 2) clk_link_left = left_stopped ? clk_link_left : ~clk_link_left;
    initial #900 forever #(RIGHT_PERIOD / 2) clk_link_right = ~clk_link_right;

    reg  hk_reset_request = 1'b1;
    wire reset_hk;

    reset_sync hk_reset_sync (.clk(clk_hk), .reset_in(hk_reset_request), .reset(reset_hk));

    reg [8*16-1:0] plant;
    initial if (!$value$plusargs("plant=%s", plant)) plant = "none";

    integer errors = 0;

    task fail(input [8*64-1:0] what);
        begin
            errors = errors + 1;
            $display("FAIL %0s at %0t", what, $time);
            // A planted run has shown its failure and need not go on
            if (plant != "none") begin
                $display("TEST FAILED tb_scrubber");
                $finish;
            end
        end
    endtask

    // HOST PORT
    reg         coeff_request = 1'b0, coeff_write = 1'b0, coeff_bank = 1'b0;
    reg  [4:0]  coeff_unit = 5'd0;
    reg  [6:0]  coeff_tower = 7'd0;
    reg  [28:0] coeff_write_data = 29'd0;
    wire [28:0] coeff_read_data;
    wire        coeff_corrected, coeff_uncorrectable, coeff_done;
    wire [31:0] unit_request;
    wire        unit_write, unit_bank;
    wire [6:0]  unit_tower;
    wire [35:0] unit_write_code;
    wire [1:0]  side_done;
    wire [71:0] side_read_code;

    coeff_port host_port (
        .clk_hk(clk_hk), .reset_hk(reset_hk),
        .coeff_request(coeff_request), .coeff_write(coeff_write), .coeff_unit(coeff_unit),
        .coeff_bank(coeff_bank), .coeff_tower(coeff_tower), .coeff_write_data(coeff_write_data),
        .coeff_read_data(coeff_read_data), .coeff_corrected(coeff_corrected),
        .coeff_uncorrectable(coeff_uncorrectable), .coeff_done(coeff_done),
        .unit_request(unit_request), .unit_write(unit_write), .unit_bank(unit_bank),
        .unit_tower(unit_tower), .unit_write_code(unit_write_code),
        .side_done(side_done), .side_read_code(side_read_code)
    );

    // SCRUBBER
    wire [1:0]  scrub_request;
    wire [15:0] scrub_unit;
    wire        scrub_write, scrub_bank;
    wire [6:0]  scrub_tower;
    wire [35:0] scrub_write_code;
    wire [1:0]  scrub_done;
    wire [31:0] coeff_quiet, bank_in_use, bank_seen;
    reg         left_present = 1'b1, right_present = 1'b1, coeff_pending = 1'b0;
    wire        scrub_corrected, scrub_uncorrectable, scrub_fixed, scrub_pass;

    coeff_scrubber scrubber (
        .clk(clk_hk), .reset(reset_hk),
        .scrub_request(scrub_request), .scrub_unit(scrub_unit), .scrub_write(scrub_write),
        .scrub_bank(scrub_bank), .scrub_tower(scrub_tower), .scrub_write_code(scrub_write_code),
        .scrub_done(scrub_done), .read_code(side_read_code),
        .coeff_quiet(coeff_quiet), .bank_in_use(bank_in_use), .bank_seen(bank_seen),
        .left_present(left_present), .right_present(right_present), .coeff_pending(coeff_pending),
        .host_request(coeff_request), .unit_request(unit_request), .unit_write(unit_write),
        .unit_bank(unit_bank), .unit_tower(unit_tower),
        .corrected(scrub_corrected), .uncorrectable(scrub_uncorrectable),
        .fixed(scrub_fixed), .pass_done(scrub_pass)
    );

    // SIDES
    // Each side has the real port B sequencer and 16 coefficient RAMs. Port
    // A of unit j reads the bank in use at link cycles 12 to 171 of its
    // frames, which start 7j cycles apart, and coeff_quiet is high from
    // cycle 178 to 199.
    wire [1:0]  link_clock = {clk_link_right, clk_link_left};
    reg         bank_new = 1'b0;                // clk_hk
    reg  [15:0] bank_target = 16'd0;
    wire [31:0] port_enable;
    wire [1:0]  port_write;
    wire [17:0] port_address;
    wire [35:0] port_write_data;
    wire [575:0] port_read_data;
    reg  [7:0]  frame_cycle [0:31];
    reg  [31:0] frame_bank = 32'd0;
    reg  [15:0] frame_number = 16'd0;           // both sides number frames alike
    wire [15:0] since_target = frame_number - bank_target;

    always @(posedge clk_link_right)
        if (frame_cycle[16] == FRAME_CYCLES - 1)
            frame_number <= frame_number + 16'd1;

    genvar side, unit;

    generate
        for (side = 0; side < 2; side = side + 1) begin : sides

            coeff_sequencer #(.UNITS(16)) sequencer (
                .clk_hk(clk_hk), .reset_hk(reset_hk),
                .host_request(unit_request[16*side +: 16]), .host_write(unit_write),
                .host_bank(unit_bank), .host_tower(unit_tower), .host_write_code(unit_write_code),
                .host_done(side_done[side]),
                .scrub_request(scrub_request[side]), .scrub_unit(scrub_unit), .scrub_write(scrub_write),
                .scrub_bank(scrub_bank), .scrub_tower(scrub_tower), .scrub_write_code(scrub_write_code),
                .scrub_done(scrub_done[side]),
                .unit_enable(port_enable[16*side +: 16]), .unit_write(port_write[side]),
                .unit_address(port_address[9*side +: 9]), .unit_write_data(port_write_data[18*side +: 18]),
                .unit_read_data(port_read_data[288*side +: 288]),
                .read_code(side_read_code[36*side +: 36])
            );

            for (unit = 0; unit < 16; unit = unit + 1) begin : units
                localparam INDEX = 16 * side + unit;
                wire [7:0]  cycle = frame_cycle[INDEX];
                wire        reading = cycle >= 8'd12 && cycle <= 8'd171;
                wire [17:0] read_data_a;
                reg         quiet = 1'b0;

                initial frame_cycle[INDEX] = (7 * INDEX) % FRAME_CYCLES;

                always @(posedge link_clock[side]) begin
                    frame_cycle[INDEX] <= (cycle == FRAME_CYCLES - 1) ? 8'd0 : cycle + 8'd1;
                    if (cycle == FRAME_CYCLES - 1)
                        frame_bank[INDEX] <= (!coeff_pending || !since_target[15]) ? bank_new : !bank_new;
                    quiet <= cycle >= 8'd177 && cycle <= 8'd198;
                end

                assign coeff_quiet[INDEX] = quiet;
                assign bank_in_use[INDEX] = frame_bank[INDEX];

                ram_tdp #(.ADDR_WIDTH(10), .DATA_WIDTH(18), .POWER_UP(1), .POWER_UP_PAIR(POWER_UP_CODE)) ram (
                    .clk_a(link_clock[side]), .enable_a(reading), .write_a(1'b0),
                    .address_a({1'b0, frame_bank[INDEX], cycle - 8'd12}), .write_data_a(18'd0),
                    .read_data_a(read_data_a),
                    .clk_b(clk_hk), .enable_b(port_enable[INDEX]), .write_b(port_write[side]),
                    .address_b({1'b0, port_address[9*side +: 9]}), .write_data_b(port_write_data[18*side +: 18]),
                    .read_data_b(port_read_data[288*side + 18*unit +: 18])
                );
            end

        end
    endgenerate

    // RAM ACCESS
    function [35:0] entry_code(input integer index, input integer bank, input integer tower);
        entry_code = {read_word(index, 2 * (128 * bank + tower) + 1), read_word(index, 2 * (128 * bank + tower))};
    endfunction

    function [17:0] read_word(input integer index, input integer address);
        case (index)
            0:  read_word = sides[0].units[0].ram.memory[address];
            1:  read_word = sides[0].units[1].ram.memory[address];
            3:  read_word = sides[0].units[3].ram.memory[address];
            7:  read_word = sides[0].units[7].ram.memory[address];
            9:  read_word = sides[0].units[9].ram.memory[address];
            12: read_word = sides[0].units[12].ram.memory[address];
            16: read_word = sides[1].units[0].ram.memory[address];
            20: read_word = sides[1].units[4].ram.memory[address];
            25: read_word = sides[1].units[9].ram.memory[address];
            28: read_word = sides[1].units[12].ram.memory[address];
            31: read_word = sides[1].units[15].ram.memory[address];
            default: read_word = 18'h3FFFF;
        endcase
    endfunction

    task flip(input integer index, input integer bank, input integer tower, input integer position);
        integer address;
        begin
            address = 2 * (128 * bank + tower) + position / 18;
            case (index)
                0:  sides[0].units[0].ram.memory[address][position % 18] = ~sides[0].units[0].ram.memory[address][position % 18];
                1:  sides[0].units[1].ram.memory[address][position % 18] = ~sides[0].units[1].ram.memory[address][position % 18];
                3:  sides[0].units[3].ram.memory[address][position % 18] = ~sides[0].units[3].ram.memory[address][position % 18];
                7:  sides[0].units[7].ram.memory[address][position % 18] = ~sides[0].units[7].ram.memory[address][position % 18];
                9:  sides[0].units[9].ram.memory[address][position % 18] = ~sides[0].units[9].ram.memory[address][position % 18];
                12: sides[0].units[12].ram.memory[address][position % 18] = ~sides[0].units[12].ram.memory[address][position % 18];
                16: sides[1].units[0].ram.memory[address][position % 18] = ~sides[1].units[0].ram.memory[address][position % 18];
                20: sides[1].units[4].ram.memory[address][position % 18] = ~sides[1].units[4].ram.memory[address][position % 18];
                25: sides[1].units[9].ram.memory[address][position % 18] = ~sides[1].units[9].ram.memory[address][position % 18];
                28: sides[1].units[12].ram.memory[address][position % 18] = ~sides[1].units[12].ram.memory[address][position % 18];
                31: sides[1].units[15].ram.memory[address][position % 18] = ~sides[1].units[15].ram.memory[address][position % 18];
                default: fail("flip of a unit the bench cannot reach");
            endcase
        end
    endtask

    // WINDOW ASSERTIONS
    // A port B write into a bank that a unit reads, or into either bank
    // while a commit is pending, must fall in a cycle where the scrubber's
    // synchronized coeff_quiet of that unit is high, unless the side's
    // clock is reported missing. Independently of the scrubber's view, no
    // port B write may reach the bank being read while port A reads it.
    integer windowed_writes = 0, free_writes = 0, n;

    always @(posedge clk_hk)
        for (n = 0; n < 32; n = n + 1)
            if (port_enable[n] && port_write[n / 16]) begin : write_check
                reg       bank;
                reg [6:0] tower;
                reg       present;
                bank = port_address[9 * (n / 16) + 8];
                tower = port_address[9 * (n / 16) + 1 +: 7];
                present = (n < 16) ? left_present : right_present;
                if (present && tower < 7'd80 && (coeff_pending || bank == frame_bank[n])) begin
                    windowed_writes = windowed_writes + 1;
                    if (!scrubber.quiet_seen[n]) begin
                        fail("write-back into a read bank outside the synchronized window");
                        $display("     unit %0d bank %0d tower %0d frame cycle %0d", n, bank, tower, frame_cycle[n]);
                    end
                end else
                    free_writes = free_writes + 1;
                if (present && tower < 7'd80 && bank == frame_bank[n] && frame_cycle[n] >= 8'd11
                    && frame_cycle[n] <= 8'd176) begin
                    fail("port B write while port A reads the bank");
                    $display("     unit %0d bank %0d tower %0d frame cycle %0d", n, bank, tower, frame_cycle[n]);
                end
            end

    // SCRUB READ LOG
    // Every entry's scrub reads are timed, so that the longest gap between
    // two reads of one entry can be checked against 10 ms.
    real    entry_read_time [0:8191];
    integer entry_reads [0:8191];
    real    longest_gap = 0.0;
    integer e;

    initial
        for (e = 0; e < 8192; e = e + 1) begin
            entry_reads[e] = 0;
            entry_read_time[e] = 0.0;
        end

    always @(posedge clk_hk)
        if (scrubber.state == 2'd0 && scrub_done[scrubber.side]) begin : read_log
            integer index;
            index = scrubber.entry;
            if (entry_reads[index] > 0 && $realtime - entry_read_time[index] > longest_gap)
                longest_gap = $realtime - entry_read_time[index];
            entry_reads[index] = entry_reads[index] + 1;
            entry_read_time[index] = $realtime;
        end

    // COUNTS AND PASSES
    integer corrected_count = 0, uncorrectable_count = 0, fixed_count = 0, pass_count = 0;
    real    pass_start = 0.0, pass_time = 0.0, longest_pass = 0.0;

    always @(posedge clk_hk) begin
        if (scrub_corrected) corrected_count = corrected_count + 1;
        if (scrub_uncorrectable) uncorrectable_count = uncorrectable_count + 1;
        if (scrub_fixed) fixed_count = fixed_count + 1;
        if (scrub_pass) begin
            pass_count = pass_count + 1;
            pass_time = $realtime - pass_start;
            if (pass_time > longest_pass)
                longest_pass = pass_time;
            $display("pass %0d done in %0.3f ms at %0t", pass_count, pass_time / 1.0e9, $time);
            pass_start = $realtime;
        end
    end

    // Time from the decision to write back until the word is written, for
    // write-backs that need the window and for the others
    real    hold_start = 0.0, windowed_longest = 0.0, free_longest = 0.0;
    reg     hold_windowed = 1'b0;
    integer windowed_fixes = 0, free_fixes = 0;

    always @(posedge clk_hk) begin
        if (scrubber.state == 2'd1 && scrubber.state_next == 2'd2) begin
            hold_start = $realtime;
            hold_windowed = scrubber.present && scrubber.read_by_link;
        end
        if (scrub_fixed) begin
            if (hold_windowed) begin
                windowed_fixes = windowed_fixes + 1;
                if ($realtime - hold_start > windowed_longest)
                    windowed_longest = $realtime - hold_start;
            end else begin
                free_fixes = free_fixes + 1;
                if ($realtime - hold_start > free_longest)
                    free_longest = $realtime - hold_start;
            end
        end
    end

    task wait_pass(input integer count);
        begin
            while (pass_count < count)
                @(posedge clk_hk);
        end
    endtask

    // HOST WRITE THROUGH THE PORT
    task host_write(input [4:0] index, input bank, input [6:0] tower, input [28:0] data);
        begin
            @(posedge clk_hk);
            #1;
            coeff_request = 1'b1;
            coeff_write = 1'b1;
            coeff_unit = index;
            coeff_bank = bank;
            coeff_tower = tower;
            coeff_write_data = data;
            while (!coeff_done)
                @(posedge clk_hk);
            #1;
            coeff_request = 1'b0;
            coeff_write = 1'b0;
        end
    endtask

    // HOST READ THROUGH THE PORT
    reg [30:0] host_reply;                  // {uncorrectable, corrected, entry}

    task host_read(input [4:0] index, input bank, input [6:0] tower);
        begin
            @(posedge clk_hk);
            #1;
            coeff_request = 1'b1;
            coeff_write = 1'b0;
            coeff_unit = index;
            coeff_bank = bank;
            coeff_tower = tower;
            while (!coeff_done)
                @(posedge clk_hk);
            #1;
            host_reply = {coeff_uncorrectable, coeff_corrected, coeff_read_data};
            coeff_request = 1'b0;
        end
    endtask

    initial begin
        if (plant == "window") force scrubber.window_open = 1'b1;
        if (plant == "cancel") force scrubber.host_writes_entry = 1'b0;
        if (plant == "double") force scrubber.code_uncorrectable = 1'b0;
        if (plant == "repair") force scrubber.repaired = 36'd0;
    end

    // Unit 7, bank 0, tower 33 holds the double-bit word
    always @(scrubber.entry)
        if (plant == "written") begin
            if (scrubber.entry == {1'b0, 4'd7, 1'b0, 7'd33})
                force scrubber.code_corrected = 1'b1;
            else
                release scrubber.code_corrected;
        end

    // TESTS
    // Bank 0 is in use. Upsets: single-bit in the read bank (units 3, 20
    // and 28 on towers below 80, unit 9 on tower 100), single-bit in the
    // other bank (unit 25 tower 40, unit 12 tower 127), on the overall
    // parity bit (unit 1), and a double-bit word (unit 7).
    localparam WAIT_CYCLES = 128;

    integer     i, expected_fixed;
    reg  [35:0] clean;
    real        pass_limit, clean_pass;

    wire [35:0] host_code;
    integer     host_reads, wrong_reads;

    secded_encode host_encoder (.data(29'h0ABC_0123), .code(host_code));

    // Units 7 and 31 hold words of the earlier passes and are left out
    function [4:0] host_unit(input integer index);
        host_unit = (index % 30 < 7) ? index % 30 : index % 30 + 1;
    endfunction

    function [28:0] host_entry(input integer index);
        host_entry = 29'h0123_4000 + index * 29'h0004_0B07;
    endfunction

    initial begin
        pass_limit = (plant == "pass") ? 0.5e9 : 10.0e9;
        clean = POWER_UP_CODE;
        #1000;
        flip(3, 0, 10, 23);
        flip(20, 0, 79, 2);
        flip(28, 0, 0, 35);
        flip(9, 0, 100, 4);
        flip(25, 1, 40, 17);
        flip(12, 1, 127, 30);
        flip(1, 0, 50, 0);
        flip(7, 0, 33, 5);
        flip(7, 0, 33, 9);
        expected_fixed = 7;

        #200000;
        hk_reset_request = 1'b0;
        @(negedge reset_hk);
        pass_start = $realtime;

        // First pass repairs every single-bit word once
        wait_pass(1);
        if (entry_code(3, 0, 10) !== clean || entry_code(20, 0, 79) !== clean || entry_code(28, 0, 0) !== clean
            || entry_code(9, 0, 100) !== clean || entry_code(25, 1, 40) !== clean
            || entry_code(12, 1, 127) !== clean || entry_code(1, 0, 50) !== clean)
            fail("single-bit word not repaired");
        if (entry_code(7, 0, 33) !== (clean ^ 36'h220))
            fail("double-bit word written");
        if (fixed_count != expected_fixed || corrected_count != expected_fixed)
            fail("single-bit words not counted once");
        if (uncorrectable_count != 1)
            fail("double-bit word not counted");
        $display("pass 1: %0d fixed, %0d corrected, %0d uncorrectable, %0d windowed writes, %0d other writes",
                 fixed_count, corrected_count, uncorrectable_count, windowed_writes, free_writes);

        // Second pass: the left clock missing, and a host write that lands
        // after the scrub read of its entry and before the write-back
        flip(16, 0, 60, 7);                     // read bank
        left_stopped = 1'b1;
        left_present = 1'b0;
        flip(3, 0, 70, 14);                     // left read bank, clock missing
        flip(31, 1, 5, 3);                      // cancelled by the host write
        expected_fixed = expected_fixed + 2;
        while (!(scrubber.entry == {1'b1, 4'd15, 1'b1, 7'd5} && scrubber.state == 2'd0))
            @(posedge clk_hk);
        host_write(5'd31, 1'b1, 7'd5, 29'h0ABC_0123);
        wait_pass(2);
        if (entry_code(16, 0, 60) !== clean || entry_code(3, 0, 70) !== clean)
            fail("single-bit word not repaired in the second pass");
        if (entry_code(31, 1, 5) !== host_code)
            fail("host write overwritten by a scrub write-back");
        if (fixed_count != expected_fixed)
            fail("fixed count after the second pass");
        if (uncorrectable_count != 2)
            fail("double-bit word not found again");
        $display("pass 2: %0d fixed, %0d corrected, %0d uncorrectable, %0d windowed writes, %0d other writes",
                 fixed_count, corrected_count, uncorrectable_count, windowed_writes, free_writes);

        // Third pass with a commit pending, so that both banks are read. The
        // commit reaches its target during the pass and the units swap banks
        // before pending clears.
        left_present = 1'b1;
        left_stopped = 1'b0;
        bank_target = frame_number + 16'd300;
        bank_new = 1'b1;
        coeff_pending = 1'b1;
        flip(0, 1, 20, 11);                     // bank 1, not read before the target
        flip(25, 0, 41, 12);
        expected_fixed = expected_fixed + 2;
        wait_pass(3);
        if (entry_code(0, 1, 20) !== clean || entry_code(25, 0, 41) !== clean)
            fail("single-bit word not repaired in the third pass");
        if (bank_seen !== 32'hFFFF_FFFF)
            fail("units did not report the new bank");
        coeff_pending = 1'b0;
        $display("pass 3: %0d fixed, %0d corrected, %0d uncorrectable, %0d windowed writes, %0d other writes",
                 fixed_count, corrected_count, uncorrectable_count, windowed_writes, free_writes);

        // Fourth pass finds nothing new
        wait_pass(4);
        if (fixed_count != expected_fixed)
            fail("a word repaired twice");
        if (uncorrectable_count != 4)
            fail("double-bit word not found in every pass");

        // Fifth pass: every entry of unit 12's bank in use below tower 80
        // and every entry of unit 9's other bank needs a write-back
        clean_pass = pass_time;
        for (i = 0; i < 80; i = i + 1)
            flip(12, 1, i, i % 36);
        for (i = 0; i < 128; i = i + 1)
            flip(9, 0, i, (7 * i) % 36);
        expected_fixed = expected_fixed + 208;
        wait_pass(5);
        if (fixed_count != expected_fixed)
            fail("fixed count after the fifth pass");
        for (i = 0; i < 128; i = i + 1)
            if (i < 80 && entry_code(12, 1, i) !== clean || entry_code(9, 0, i) !== clean) begin
                fail("word not repaired in the fifth pass");
                i = 128;
            end
        $display("pass 5: 208 more write-backs added %0.1f us; longest %0.0f ns with the window (%0d), %0.0f ns without (%0d)",
                 (pass_time - clean_pass) / 1.0e6, windowed_longest / 1.0e3, windowed_fixes,
                 free_longest / 1.0e3, free_fixes);
        if (windowed_longest > (WAIT_CYCLES + 6) * HK_PERIOD
            || free_longest > ((plant == "latency") ? 5 : 6) * HK_PERIOD)
            fail("write-back slower than the pass time derivation allows");

        // Sixth pass: unit 3 has its clock and frames but never opens its
        // window, so the write-back into its bank in use must be dropped after
        // the wait limit and the pass must still end. The seventh pass
        // repairs the word once the window is back.
        force sides[0].units[3].quiet = 1'b0;
        flip(3, 1, 30, 8);
        wait_pass(6);
        if (entry_code(3, 1, 30) === clean)
            fail("write-back issued without a window");
        if (fixed_count != expected_fixed)
            fail("fixed count after a dropped write-back");
        release sides[0].units[3].quiet;
        expected_fixed = expected_fixed + 1;
        wait_pass(7);
        if (entry_code(3, 1, 30) !== clean)
            fail("dropped write-back not repaired in the next pass");
        if (fixed_count != expected_fixed)
            fail("fixed count after the repair of a dropped write-back");
        $display("passes 6 and 7: a write-back without a window dropped and repaired one pass later");

        // Eighth pass: 60 entries of the bank not in use hold their own
        // values, and the host reads them back to back across both sides, so
        // that many reads end while the other side answers the scrubber
        for (i = 0; i < 60; i = i + 1)
            host_write(host_unit(i), 1'b0, i, host_entry(i));
        host_reads = 0;
        wrong_reads = 0;
        while (pass_count < 8) begin
            i = host_reads % 60;
            host_read(host_unit(i), 1'b0, i);
            host_reads = host_reads + 1;
            if (host_reply !== {2'b00, host_entry(i)}) begin
                if (wrong_reads == 0)
                    $display("     unit %0d tower %0d read %h, expected %h", host_unit(i), i, host_reply, host_entry(i));
                wrong_reads = wrong_reads + 1;
            end
        end
        if (wrong_reads != 0)
            fail("host reads during the scrub returned a wrong entry or flag");
        $display("pass 8: %0d host reads during the pass, %0d wrong", host_reads, wrong_reads);

        for (e = 0; e < 8192; e = e + 1)
            if (entry_reads[e] < 4) begin
                fail("entry not read in every pass");
                e = 8192;
            end
        if (longest_pass > pass_limit || longest_gap > pass_limit)
            fail("pass longer than the scrub period");
        if (windowed_writes == 0)
            fail("no write-back needed the window");
        $display("longest pass %0.3f ms, longest gap between reads of one entry %0.3f ms",
                 longest_pass / 1.0e9, longest_gap / 1.0e9);
        $display("%0d errors", errors);
        if (errors == 0)
            $display("TEST PASSED tb_scrubber");
        else
            $display("TEST FAILED tb_scrubber");
        $finish;
    end

    initial begin
        #20_000_000_000;
        $display("TEST FAILED tb_scrubber time-out");
        $finish;
    end

endmodule
