`timescale 1ns/1ps
// Self-checking testbench of map_core driven by modelled link FIFOs.
module tb_map_core;
    parameter [15:0] COUNTER_START = 16'd0;
    parameter [15:0] FRAME_START = 16'd100;       // frame number of event 0

    localparam MARKER_FIRST = 40;                 // cycle of the first marker edge
    localparam MAPS = 64;
    localparam OUTPUT_OFFSET = 300;
    localparam SCAN_OFFSET = 130;

    // CLOCK AND CONTROL
    reg clk = 1'b0;
    always #6.667 clk = !clk;

    reg         reset = 1'b1;
    reg         event_marker = 1'b0;
    reg  [31:0] link_aligned = 32'd0;
    reg         measure_request = 1'b0;
    reg  [7:0]  read_margin = 8'd4;
    reg  [7:0]  margin_expected = 8'd4;
    reg         margin_changing = 1'b0;        // new margin written, R not yet moved

    reg  [575:0] fifo_read_data = 576'd0;
    reg  [31:0]  fifo_empty = 32'hFFFF_FFFF;
    wire [31:0]  fifo_read_enable;

    wire [7:0]   phase, read_point;
    wire         read_point_valid, read_start, scan_start, frame_start;
    wire [15:0]  event_number, event_offset, scan_event, frame_event;
    wire [1:0]   write_slot, scan_slot;
    wire [31:0]  scan_link_status, link_status, link_included;
    wire         column_valid;
    wire [5:0]   column_eta;
    wire [1511:0] column_towers;
    wire [31:0]  crc_error, event_mismatch;
    wire         fifo_slip, write_overflow;
    wire [4:0]   map_corrected, map_uncorrectable;
    reg  [31:0]  fifo_read_corrected = 32'd0, fifo_read_uncorrectable = 32'd0;
    wire [5:0]   fifo_corrected_count, fifo_uncorrectable_count;

    map_core #(
        .OUTPUT_OFFSET(OUTPUT_OFFSET),
        .COUNTER_START(COUNTER_START)
    ) dut (
        .clk_alg(clk), .reset(reset),
        .event_marker(event_marker), .link_aligned(link_aligned),
        .measure_request(measure_request), .read_margin(read_margin),
        .fifo_read_enable(fifo_read_enable), .fifo_read_data(fifo_read_data), .fifo_empty(fifo_empty),
        .fifo_read_corrected(fifo_read_corrected), .fifo_read_uncorrectable(fifo_read_uncorrectable),
        .phase(phase), .read_point(read_point), .read_point_valid(read_point_valid),
        .read_start(read_start), .event_number(event_number), .event_offset(event_offset),
        .write_slot(write_slot), .scan_start(scan_start), .scan_slot(scan_slot),
        .scan_event(scan_event), .scan_link_status(scan_link_status),
        .frame_start(frame_start), .frame_event(frame_event),
        .link_status(link_status), .link_included(link_included),
        .column_valid(column_valid), .column_eta(column_eta), .column_towers(column_towers),
        .crc_error(crc_error), .event_mismatch(event_mismatch), .fifo_slip(fifo_slip),
        .map_corrected(map_corrected), .map_uncorrectable(map_uncorrectable),
        .write_overflow(write_overflow),
        .fifo_corrected_count(fifo_corrected_count), .fifo_uncorrectable_count(fifo_uncorrectable_count)
    );

    // TEST SELECTION
    reg [8*16-1:0] test_name;
    reg [8*16-1:0] inject_name;
    integer seed;

    initial begin
        if (!$value$plusargs("test=%s", test_name)) test_name = "dense";
        if (!$value$plusargs("inject=%s", inject_name)) inject_name = "none";
        if (!$value$plusargs("seed=%d", seed)) seed = 1;
    end

    integer errors = 0;
    integer cycle = 0;
    reg     summary = 1'b0;

    always @(posedge clk)
        cycle <= cycle + 1;

    task fail;
        input [8*64-1:0] message;
        begin
            errors = errors + 1;
            if (errors <= 20 || summary)
                $display("ERROR %0t cycle %0d: %0s", $time, cycle, message);
        end
    endtask

    // MAPS
    // Energies are never zero, so every tower of the map is checked.
    reg [10:0] em_map [0:MAPS*1280-1];
    reg [10:0] had_map [0:MAPS*1280-1];
    integer position;

    initial begin
        for (position = 0; position < MAPS*1280; position = position + 1) begin
            em_map[position] = {($random(seed) & 15) == 0, 10'd1 + ($random(seed) & 10'h3FF) % 10'd1023};
            had_map[position] = {($random(seed) & 15) == 0, 10'd1 + ($random(seed) & 10'h3FF) % 10'd1023};
        end
    end

    // LINK SETUP AND FAULT PLAN
    integer offset [0:31];                       // head write, cycles after the marker edge
    reg  [31:0] link_running = 32'd0;
    reg  [31:0] expected_included = 32'hFFFF_FFFF;
    reg  [31:0] expected_status [0:MAPS-1];
    reg  [31:0] unknown_links [0:MAPS-1];         // towers of these links are not compared
    reg  [31:0] status_unknown [0:MAPS-1];        // status bits of these links are not compared
    integer corrupt_link = -1, corrupt_event = -1;
    integer crc_link = -1, crc_event = -1;
    integer slip_link = -1, slip_event = -1;
    integer short_link = -1, short_event = -1;
    integer skip_event = -1;
    reg [31:0] number_shifted = 32'd0;           // heads of these links carry a number 64 ahead
    integer swap_event = -1;
    integer expected_crc = 0, expected_mismatch = 0, expected_slips = 0;
    integer link, event_index;

    initial begin
        for (link = 0; link < 32; link = link + 1)
            offset[link] = 20 + (link * 7) % 11;
        for (event_index = 0; event_index < MAPS; event_index = event_index + 1) begin
            expected_status[event_index] = 32'd0;
            unknown_links[event_index] = 32'd0;
            status_unknown[event_index] = 32'd0;
        end
    end

    // LINK FIFO MODEL
    // As link_fifo, 31 usable words of block RAM (its full flag rises one
    // early) and four places in its read queue, 35 entries. An entry becomes
    // visible 4 to 6 cycles after its write (4 + link mod 3), three for the
    // pointer crossing and three for the read stages. The writer judges full
    // from a pop four cycles old, one for the fetch that follows the pop and
    // three (40 ns) for the crossing. Either reset clears both pointers.
    localparam DEPTH = 35;

    reg [17:0] fifo_memory [0:32*64-1];
    integer write_pointer [0:31];
    integer read_pointer [0:31];
    integer visible_delay [0:31][0:5];
    integer visible_pointer [0:31];
    integer read_seen [0:31];
    integer read_seen_early [0:31];
    integer read_seen_middle [0:31];
    integer read_seen_late [0:31];
    integer overflows [0:31];
    integer entry_position [0:149];               // -1 none, 0 to 79 tower, 80 head, 81 trailer
    integer relative, frame, spot, tower;
    reg [17:0] entry;
    reg        has_entry;

    initial begin
        for (spot = 0; spot < 150; spot = spot + 1)
            entry_position[spot] = -1;
        entry_position[0] = 80;
        for (tower = 0; tower < 80; tower = tower + 1)
            entry_position[(3 * tower + 3) / 2] = tower;
        entry_position[123] = 81;
        for (link = 0; link < 32; link = link + 1) begin
            write_pointer[link] = 0;
            read_pointer[link] = 0;
            for (spot = 0; spot < 6; spot = spot + 1)
                visible_delay[link][spot] = 0;
            visible_pointer[link] = 0;
            read_seen[link] = 0;
            read_seen_early[link] = 0;
            read_seen_middle[link] = 0;
            read_seen_late[link] = 0;
            overflows[link] = 0;
        end
    end

    function [10:0] tower_value;
        input integer link_number, event_count, tower_number;
        integer side, pair, eta, phi, address;
        begin
            side = link_number / 16;
            pair = link_number % 16;
            eta = 20 * side + tower_number / 4;
            phi = 4 * (pair % 8) + tower_number % 4;
            address = (event_count % MAPS) * 1280 + eta * 32 + phi;
            tower_value = (pair < 8) ? em_map[address] : had_map[address];
        end
    endfunction

    // The FIFO read side leaves reset a few cycles before map_core in the reset
    // test, so that entries wait at the outputs in the first cycle after it.
    reg fifo_reset = 1'b1;

    always @(posedge clk) begin
        for (link = 0; link < 32; link = link + 1) begin
            // read side
            if (fifo_read_enable[link]) begin
                if (fifo_empty[link])
                    fail("read of an empty FIFO");
                else
                    read_pointer[link] = read_pointer[link] + 1;
            end

            // write side
            has_entry = 1'b0;
            relative = cycle - MARKER_FIRST - offset[link];
            if (!link_aligned[link])
                link_running[link] = 1'b0;
            else if (relative >= 0 && relative % 150 == 0)
                link_running[link] = 1'b1;
            if (link_running[link] && relative >= 0) begin
                frame = relative / 150;
                spot = relative % 150;
                tower = entry_position[spot];
                if (tower == 80) begin
                    has_entry = 1'b1;
                    entry = {2'b10, FRAME_START + frame[15:0]};
                    if (link == corrupt_link && frame == corrupt_event)
                        entry[15:0] = entry[15:0] ^ 16'h0100;
                    if (skip_event >= 0 && frame >= skip_event)
                        entry[15:0] = entry[15:0] + 16'd1;
                    if (number_shifted[link])
                        entry[15:0] = entry[15:0] + 16'd64;
                end else if (tower == 81) begin
                    has_entry = 1'b1;
                    entry = {2'b01, 14'd0, 1'b1, !(link == crc_link && frame == crc_event)};
                end else if (tower >= 0) begin
                    has_entry = !(link == short_link && frame == short_event && tower == 79);
                    if (frame == swap_event && link == 3 && (tower == 10 || tower == 11))
                        entry = {7'd0, tower_value(link, frame, 21 - tower)};
                    else
                        entry = {7'd0, tower_value(link, frame, tower)};
                end else if (spot == 140 && link == slip_link && frame == slip_event - 1) begin
                    has_entry = 1'b1;
                    entry = {7'd0, 11'h123};
                end
            end
            if (has_entry) begin
                if (write_pointer[link] - read_seen[link] >= DEPTH) begin
                    overflows[link] = overflows[link] + 1;
                end else begin
                    fifo_memory[64 * link + write_pointer[link] % 64] = entry;
                    write_pointer[link] = write_pointer[link] + 1;
                end
            end
            visible_pointer[link] = visible_delay[link][2 + link % 3];
            for (spot = 5; spot > 0; spot = spot - 1)
                visible_delay[link][spot] = visible_delay[link][spot - 1];
            visible_delay[link][0] = write_pointer[link];
            read_seen[link] = read_seen_late[link];
            read_seen_late[link] = read_seen_middle[link];
            read_seen_middle[link] = read_seen_early[link];
            read_seen_early[link] = read_pointer[link];

            if (fifo_reset) begin
                write_pointer[link] = 0;
                read_pointer[link] = 0;
                for (spot = 0; spot < 6; spot = spot + 1)
                    visible_delay[link][spot] = 0;
                visible_pointer[link] = 0;
                read_seen[link] = 0;
                read_seen_early[link] = 0;
                read_seen_middle[link] = 0;
                read_seen_late[link] = 0;
            end

            fifo_empty[link] <= (read_pointer[link] == visible_pointer[link]);
            fifo_read_data[18*link +: 18] <= fifo_memory[64 * link + read_pointer[link] % 64];
        end
    end

    // MARKER
    always @(negedge clk)
        event_marker <= (cycle >= MARKER_FIRST) && ((cycle - MARKER_FIRST) % 150 < 8);

    // HEAD ARRIVAL AND READ MARGIN
    // The testbench notes the phase at which each head shows at its FIFO
    // output and checks the wait of every included head before it is taken.
    reg [31:0] head_shown = 32'd0;
    integer arrival [0:31];
    integer arrival_cycle [0:31];
    integer shortest_wait, waited;
    reg [17:0] shown;

    always @(posedge clk) begin
        for (link = 0; link < 32; link = link + 1) begin
            shown = fifo_read_data[18*link +: 18];
            if (!fifo_empty[link] && shown[17:16] == 2'b10 && !head_shown[link]) begin
                arrival[link] = phase;
                arrival_cycle[link] = cycle;
            end
            head_shown[link] = !fifo_empty[link] && shown[17:16] == 2'b10;
        end
    end

    // Only links that the last completed measurement saw aligned are held to
    // the margin. While one of them is unaligned, R may stay later than the
    // remaining heads need, so only the underflow side is checked then.
    reg [31:0] measured_links = 32'd0;
    reg [31:0] measured_complete = 32'd0;
    reg [31:0] steady_links = 32'd0;              // aligned since the last measurement

    always @(posedge clk) begin
        measured_links = measured_links & link_aligned;
        steady_links = steady_links & link_aligned;
        if (!reset && read_point_valid && dut.reader.head_step) begin
            shortest_wait = 1000;
            for (link = 0; link < 32; link = link + 1) begin
                shown = fifo_read_data[18*link +: 18];
                if (expected_included[link] && measured_links[link] && !fifo_empty[link]
                    && shown[17:16] == 2'b10) begin
                    waited = cycle - arrival_cycle[link];
                    if (waited < shortest_wait)
                        shortest_wait = waited;
                end
            end
            if (shortest_wait < 1000 && shortest_wait + 1 < margin_expected && !margin_changing)
                fail("latest head not taken within the margin and its one-cycle tolerance");
            if (shortest_wait < 1000 && shortest_wait > margin_expected + 1 && measured_links == measured_complete)
                fail("latest head not taken within the margin and its one-cycle tolerance");
        end
    end

    // READ POINT
    // The expected R is the circular latest arrival of the included links plus
    // the margin, held when it moves by at most one cycle. A re-measurement
    // while R is in use keeps R and the reads when the result is held, or when
    // it is earlier while links of the held set are unaligned, and otherwise
    // drops to the full sequence. An arrival from R + 1 to R + 127 is hidden
    // behind the trailers or that of a link out of step. A winner there also
    // drops to the full sequence. Other such links keep their inclusion if
    // they stayed aligned, and those that realigned and lie in the window are
    // included on trial until the next link status word, which excludes
    // them if it is bad.
    integer held_point = -1;                      // no measured value yet
    integer reference, latest, spread, new_point, step_size;
    integer measurements = 0;
    integer held_retains = 0, earlier_retains = 0, fallbacks = 0, hidden_kept = 0, unsure_set_aside = 0;
    integer ticks_without_read = 0;
    reg     point_was_valid = 1'b0;
    reg     valid_at_tick = 1'b0;
    reg     retain_seen = 1'b0;
    reg     status_seen = 1'b0;
    reg     selection_moves = 1'b0;
    reg     links_missing = 1'b0;
    reg [31:0] held_included = 32'd0;
    reg [31:0] hidden = 32'd0;
    reg [31:0] trial_links = 32'd0;
    reg        trial_open = 1'b0;
    integer    trials = 0, trial_rejects = 0;
    reg [31:0] selection_expected;
    reg        unsure = 1'b0;
    reg [7:0]  point_in_use = 8'd0;
    integer    latest_link;

    task measure_arrivals;
        begin
            reference = -1;
            latest = 0;
            latest_link = 0;
            for (link = 0; link < 32; link = link + 1)
                if (expected_included[link] && link_aligned[link]) begin
                    if (reference < 0) begin
                        reference = arrival[link];
                        latest_link = link;
                    end
                    spread = (arrival[link] - reference + 150 + 75) % 150 - 75;
                    if (spread > latest) begin
                        latest = spread;
                        latest_link = link;
                    end
                end
            new_point = (reference + latest + margin_expected + 300) % 150;
            step_size = (new_point - held_point + 150) % 150;
            links_missing = (held_included & ~link_aligned) != 32'd0;
            for (link = 0; link < 32; link = link + 1) begin
                spread = (arrival[link] - read_point + 150) % 150;
                hidden[link] = link_aligned[link] && spread >= 1 && spread <= 127;
            end
            unsure = hidden[latest_link];
            trial_links = hidden & ~steady_links & expected_included & link_aligned;
            selection_expected = (expected_included & link_aligned & ~(hidden & steady_links))
                                 | (held_included & hidden & steady_links);
        end
    endtask

    // The end of EVALUATE as the state machine sees it, and the loads that
    // event control decides a cycle ahead of it.
    wire evaluate_end = dut.control.state == 3'd2 && dut.control.evaluate_done && !dut.control.restart
                        && dut.control.install_ready;
    wire control_install = evaluate_end && !dut.control.background;
    wire control_retain = evaluate_end && dut.control.background && dut.control.point_retained;

    always @(posedge clk)
        if (!reset && (dut.control.install_load !== control_install
                       || dut.control.selection_retained !== (control_retain && dut.control.point_held)
                       || (dut.control.point_load_ahead && !dut.control.restart)
                          !== (control_install && !(dut.control.point_held && dut.control.point_known))))
            fail("early load differs from the end of EVALUATE");

    always @(posedge clk) begin
        // selection of a retained measurement, one cycle after it
        if (retain_seen) begin
            if (selection_moves && link_included != selection_expected)
                fail("included links differ");
            if (!selection_moves && link_included != held_included)
                fail("included links changed by a result that was set aside");
            held_included = link_included;
            retain_seen = 1'b0;
            trial_open = selection_moves && trial_links != 32'd0;
        end else if (trial_open && status_seen) begin
            // the first status word after the retain, one cycle after it
            trials = trials + 1;
            if (link_included != (held_included & ~(trial_links & number_shifted)))
                fail("included links differ after the trial of hidden links");
            trial_rejects = trial_rejects + ((held_included & ~link_included) != 32'd0);
            steady_links = steady_links & ~(trial_links & number_shifted);
            held_included = link_included;
            trial_open = 1'b0;
        end
        status_seen = dut.reader.status_valid;

        if (!reset && control_retain) begin
            measure_arrivals;
            $display("cycle %0d re-measured %0d, read point %0d kept, included %h, hidden %h", cycle, new_point,
                     read_point, link_included, hidden);
            selection_moves = (step_size <= 1 || step_size >= 149) && !unsure;
            if (!selection_moves && !(step_size > 75 && links_missing) && !(unsure && links_missing)) begin
                fail("re-measurement kept R although it moves R");
            end else if (unsure && !links_missing) begin
                fail("re-measurement kept R on a result with hidden heads");
            end else if (selection_moves) begin
                held_retains = held_retains + 1;
                if ((hidden & held_included) != 32'd0)
                    hidden_kept = hidden_kept + 1;
                measured_links = expected_included & link_aligned;
                measured_complete = measured_links;
                steady_links = link_aligned;
            end else if (unsure) begin
                unsure_set_aside = unsure_set_aside + 1;
            end else begin
                earlier_retains = earlier_retains + 1;
            end
            measurements = measurements + 1;
            retain_seen = 1'b1;
        end

        if (!reset && point_was_valid && !read_point_valid) begin
            measure_arrivals;
            fallbacks = fallbacks + 1;
            $display("cycle %0d re-measured %0d, full measurement follows", cycle, new_point);
            if ((unsure && links_missing)
                || (!unsure && (step_size <= 1 || step_size >= 149 || (step_size > 75 && links_missing))))
                fail("read point valid dropped for a re-measurement that keeps R");
        end

        if (read_point_valid && !point_was_valid) begin
            measure_arrivals;
            if (held_point < 0 || (step_size > 1 && step_size < 149))
                held_point = new_point;
            measurements = measurements + 1;
            $display("read point %0d measured %0d expected %0d included %h", read_point, new_point,
                     held_point, link_included);
            if (read_point != held_point)
                fail("read point differs from the latest arrival plus margin rule");
            if (link_included != (expected_included & link_aligned))
                fail("included links differ");
            held_included = link_included;
            measured_links = expected_included & link_aligned;
            measured_complete = measured_links;
            steady_links = link_aligned;
            point_in_use = read_point;
        end

        // reads at every R while R is valid, and R never moves under them
        if (read_point_valid && point_was_valid && read_point != point_in_use)
            fail("read point changed while valid");
        if (dut.control.pulse_tick) begin
            if (read_point_valid && valid_at_tick && !read_start)
                fail("a period passed without a read while the read point was valid");
            if (!read_start && !reset)
                ticks_without_read = ticks_without_read + 1;
            valid_at_tick = read_point_valid;
        end
        if (reset)
            valid_at_tick = 1'b0;
        point_was_valid = read_point_valid;
    end

    // COLUMN STREAM
    integer scan_cycle = -1000;
    integer columns_seen = 0;
    integer next_column = 2;
    integer scans = 0;
    integer skipped_events = 0;
    integer scan_index = 0;
    integer last_scan_index = -10;
    integer last_scan_slot = 0;
    integer lane, item, eta, phi, side, em_link, address, column_offset;
    reg [20:0] expected_tower, seen_tower;
    reg [10:0] em_value, had_value;
    integer tower_errors = 0;
    integer double_copy = -1, double_eta = -1, double_phi = -1, double_event = -1;

    // The copy whose read of phi reaches the lanes. Each copy reads eight
    // phi of a column, and every phi is read once.
    function integer phi_copy;
        input integer phi_value;
        begin
            case (phi_value)
                0, 2, 3, 4, 16, 18, 20, 21:     phi_copy = 0;
                8, 9, 10, 11, 24, 25, 26, 29:   phi_copy = 1;
                1, 5, 6, 7, 17, 19, 22, 23:     phi_copy = 2;
                default:                        phi_copy = 3;
            endcase
        end
    endfunction
    integer frame_due [0:7];
    integer frame_number [0:7];
    integer frames_pending = 0;
    integer frame_slot;

    initial
        for (frame_slot = 0; frame_slot < 8; frame_slot = frame_slot + 1)
            frame_due[frame_slot] = -1;

    always @(posedge clk) begin
        // a reset abandons the scan in flight
        if (reset)
            next_column = 38;

        if (scan_start) begin
            if ($test$plusargs("trace"))
                $display("scan_start cycle %0d event %0d slot %0d status %h phase %0d", cycle, scan_event, scan_slot,
                         scan_link_status, phase);
            if (next_column != 38 && scans > 0)
                fail("previous scan did not deliver 36 columns");
            scan_cycle = cycle;
            next_column = 2;
            scans = scans + 1;
            scan_index = (scan_event - FRAME_START) & 16'hFFFF;
            if (scan_index == last_scan_index + 1 && scan_slot != (last_scan_slot + 1) % 3)
                fail("scan slot did not rotate");
            if (scan_index <= last_scan_index)
                fail("scan event went backwards or repeated");
            if ((scan_link_status & ~status_unknown[scan_index % MAPS])
                != (expected_status[scan_index % MAPS] & ~status_unknown[scan_index % MAPS]))
                fail("scan link status differs");
            if (scans > 1 && scan_index > last_scan_index + 1)
                skipped_events = skipped_events + scan_index - last_scan_index - 1;
            last_scan_index = scan_index;
            last_scan_slot = scan_slot;
            frame_due[scans % 8] = cycle + OUTPUT_OFFSET - SCAN_OFFSET;
            frame_number[scans % 8] = scan_event;
        end

        if (frame_start) begin
            frame_slot = -1;
            for (item = 0; item < 8; item = item + 1)
                if (frame_due[item] == cycle)
                    frame_slot = item;
            if (frame_slot < 0)
                fail("frame_start without a scan 170 cycles before");
            else begin
                if (frame_event != frame_number[frame_slot])
                    fail("frame event differs from the scanned event");
                frame_due[frame_slot] = -1;
            end
        end

        if (column_valid) begin
            if (column_eta != next_column)
                fail("column out of order");
            column_offset = (next_column < 8) ? 2 * (next_column - 2) : 12 + 4 * (next_column - 8);
            if (cycle - scan_cycle != column_offset)
                fail("column off its schedule");
            next_column = next_column + 1;
            columns_seen = columns_seen + 1;
            eta = column_eta;
            side = (eta >= 20);
            for (lane = 0; lane < 8; lane = lane + 1)
                for (item = 0; item < 9; item = item + 1) begin
                    phi = (4 * lane - 2 + item + 32) % 32;
                    em_link = 16 * side + phi / 4;
                    if (!unknown_links[scan_index % MAPS][em_link]
                        && !unknown_links[scan_index % MAPS][em_link + 8]) begin
                        address = (scan_index % MAPS) * 1280 + eta * 32 + phi;
                        em_value = em_map[address];
                        had_value = had_map[address];
                        expected_tower = {em_value[10] | had_value[10], had_value[9:0], em_value[9:0]};
                        if (scan_index == double_event && eta == double_eta && phi == double_phi
                            && phi_copy(phi) == double_copy)
                            expected_tower = expected_tower ^ 21'd3;
                        seen_tower = column_towers[189*lane + 21*item +: 21];
                        if (seen_tower !== expected_tower) begin
                            tower_errors = tower_errors + 1;
                            if (tower_errors <= 5)
                                $display("  event %0d lane %0d eta %0d phi %0d got %h expected %h",
                                         scan_index, lane, eta, phi, seen_tower, expected_tower);
                            fail("tower differs from the written map");
                        end
                    end
                end
        end
    end

    // PULSES, QUEUES AND RESET BEHAVIOUR
    integer crc_pulses = 0, mismatch_pulses = 0, slip_pulses = 0;
    integer corrected_pulses = 0, uncorrectable_pulses = 0;
    integer queue_peak = 0, occupancy, bank;
    integer counter_wraps = 0;
    reg [15:0] last_count = 16'd0;

    always @(posedge clk) if (!reset) begin
        // excluded links deliver whatever their FIFOs hold, so only included ones count
        for (link = 0; link < 32; link = link + 1) begin
            crc_pulses = crc_pulses + (crc_error[link] & expected_included[link]);
            mismatch_pulses = mismatch_pulses + (event_mismatch[link] & expected_included[link]);
        end
        slip_pulses = slip_pulses + fifo_slip;
        corrected_pulses = corrected_pulses + map_corrected;
        uncorrectable_pulses = uncorrectable_pulses + map_uncorrectable;

        for (bank = 0; bank < 16; bank = bank + 1) begin
            occupancy = dut.writer.write_enable[bank] + dut.writer.hold_valid[bank];
            if (occupancy > queue_peak)
                queue_peak = occupancy;
            if (dut.writer.overflow[bank])
                fail("bank write queue above its bound of one waiting word");
        end
        if (write_overflow)
            fail("write overflow pulse");

        if (dut.control.event_count == 16'd0 && last_count == 16'hFFFF)
            counter_wraps = counter_wraps + 1;
        last_count = dut.control.event_count;
    end

    always @(posedge clk) begin
        if (reset && cycle > 1) begin
            if (fifo_read_enable !== 32'd0)
                fail("FIFO read during reset");
            if (column_valid !== 1'b0 || read_start !== 1'b0 || scan_start !== 1'b0 || frame_start !== 1'b0)
                fail("event or column pulse during reset");
        end else if (!reset) begin
            if (^{fifo_read_enable, read_start, scan_start, frame_start, column_valid, read_point_valid,
                  crc_error, event_mismatch, fifo_slip, |map_corrected, |map_uncorrectable, write_overflow} === 1'bx)
                fail("unknown control output after reset");
        end
    end

    // FIFO CORRECTION COUNTS
    // Random correction pulses from the FIFOs, often several in one cycle.
    // Each count must equal the pulses of two cycles before.
    integer pulse_link, count_checks = 0, coincident_cycles = 0;
    integer corrected_due [0:1];
    integer uncorrectable_due [0:1];
    integer corrected_total, uncorrectable_total;

    initial begin
        corrected_due[0] = 0; corrected_due[1] = 0;
        uncorrectable_due[0] = 0; uncorrectable_due[1] = 0;
    end

    always @(posedge clk) begin
        if (!reset && cycle > 2) begin
            if (fifo_corrected_count !== corrected_due[1][5:0] || fifo_uncorrectable_count !== uncorrectable_due[1][5:0])
                fail("FIFO correction count differs from the pulses two cycles before");
            count_checks = count_checks + 1;
        end
        corrected_total = 0;
        uncorrectable_total = 0;
        for (pulse_link = 0; pulse_link < 32; pulse_link = pulse_link + 1) begin
            corrected_total = corrected_total + fifo_read_corrected[pulse_link];
            uncorrectable_total = uncorrectable_total + fifo_read_uncorrectable[pulse_link];
        end
        if (corrected_total > 1)
            coincident_cycles = coincident_cycles + 1;
        corrected_due[1] = reset ? 0 : corrected_due[0];
        uncorrectable_due[1] = reset ? 0 : uncorrectable_due[0];
        corrected_due[0] = reset ? 0 : corrected_total;
        uncorrectable_due[0] = reset ? 0 : uncorrectable_total;
        if (cycle % 97 == 5)
            fifo_read_corrected <= 32'hFFFF_FFFF;
        else if (cycle % 5 == 0)
            fifo_read_corrected <= $random(seed) & $random(seed) & $random(seed);
        else
            fifo_read_corrected <= 32'd0;
        fifo_read_uncorrectable <= (cycle % 7 == 0) ? ($random(seed) & $random(seed) & $random(seed) & $random(seed)) : 32'd0;
    end

    // WRITE TO SCAN GAP
    // Every read of a slot must come after the last write into that slot.
    integer last_write [0:3];
    integer read_gap = 1000;
    integer slot_number, copy_number;

    initial
        for (slot_number = 0; slot_number < 4; slot_number = slot_number + 1)
            last_write[slot_number] = -1000;

    always @(posedge clk) if (!reset) begin
        for (bank = 0; bank < 16; bank = bank + 1)
            if (dut.write_enable[bank])
                last_write[dut.write_address[9*bank+7 +: 2]] = cycle;
        for (copy_number = 0; copy_number < 64; copy_number = copy_number + 1)
            if (dut.read_enable[copy_number]) begin
                slot_number = dut.read_address[9*copy_number+7 +: 2];
                if (cycle - last_write[slot_number] < read_gap)
                    read_gap = cycle - last_write[slot_number];
            end
    end

    // SEQUENCES
    integer events_to_run = 14;
    integer reset_cycle = -1;
    integer first_after_reset_checked = 0;
    integer point_before_reset;
    integer point_before, measurements_before, ticks_before, give_up, rejects_before;
    integer upset_copy, upset_bank, upset_address;

    task wait_cycles;
        input integer count;
        begin
            repeat (count) @(posedge clk);
        end
    endtask

    task wait_scans;
        input integer count;
        integer target;
        begin
            target = scans + count;
            while (scans < target)
                @(posedge clk);
        end
    endtask

    // Reads go on while a link is away, so the events around its outage are
    // not compared on that link. The marks are set before the outage starts.
    task mark_outage;
        input [31:0] links;
        input integer length;
        integer first_event, last_event;
        begin
            first_event = (cycle - MARKER_FIRST) / 150 - 1;
            last_event = (cycle + length - MARKER_FIRST) / 150 + 4;
            for (event_index = first_event; event_index <= last_event; event_index = event_index + 1) begin
                unknown_links[event_index % MAPS] = unknown_links[event_index % MAPS] | links;
                status_unknown[event_index % MAPS] = status_unknown[event_index % MAPS] | links;
            end
        end
    endtask

    task realign;
        input integer link_number, new_offset;
        begin
            mark_outage(32'd1 << link_number, 400);
            link_aligned[link_number] = 1'b0;
            wait_cycles(400);
            offset[link_number] = new_offset;
            link_aligned[link_number] = 1'b1;
        end
    endtask

    // One side away for a while, then back with its heads moved by shift.
    task side_outage;
        input integer side_number, length, shift;
        begin
            mark_outage(32'hFFFF << (16 * side_number), length);
            link_aligned[16*side_number +: 16] = 16'd0;
            wait_cycles(length);
            for (link = 16 * side_number; link < 16 * side_number + 16; link = link + 1)
                offset[link] = offset[link] + shift;
            link_aligned[16*side_number +: 16] = 16'hFFFF;
        end
    endtask

    // Flip code bits of one word of one copy, counted from the event read.
    task flip_word;
        input integer copy_number, eta_value, phi_value;
        input [26:0] pattern;
        integer side_value, bank_number, word;
        begin
            side_value = eta_value >= 20;
            bank_number = (phi_value + 2 * side_value) % 16;
            word = 128 * write_slot + 40 * side_value + 20 * (phi_value >= 16) + eta_value % 20;
            case (copy_number)
                0: flip_copy0(bank_number, word, pattern);
                1: flip_copy1(bank_number, word, pattern);
                2: flip_copy2(bank_number, word, pattern);
                default: flip_copy3(bank_number, word, pattern);
            endcase
        end
    endtask

    `define FLIP_TASK(NAME, COPY) \
    task NAME; \
        input integer bank_number, word; \
        input [26:0] pattern; \
        begin \
            case (bank_number) \
                0: dut.banks.copy[COPY].bank[0].block.memory[word] = dut.banks.copy[COPY].bank[0].block.memory[word] ^ pattern; \
                1: dut.banks.copy[COPY].bank[1].block.memory[word] = dut.banks.copy[COPY].bank[1].block.memory[word] ^ pattern; \
                2: dut.banks.copy[COPY].bank[2].block.memory[word] = dut.banks.copy[COPY].bank[2].block.memory[word] ^ pattern; \
                3: dut.banks.copy[COPY].bank[3].block.memory[word] = dut.banks.copy[COPY].bank[3].block.memory[word] ^ pattern; \
                4: dut.banks.copy[COPY].bank[4].block.memory[word] = dut.banks.copy[COPY].bank[4].block.memory[word] ^ pattern; \
                5: dut.banks.copy[COPY].bank[5].block.memory[word] = dut.banks.copy[COPY].bank[5].block.memory[word] ^ pattern; \
                6: dut.banks.copy[COPY].bank[6].block.memory[word] = dut.banks.copy[COPY].bank[6].block.memory[word] ^ pattern; \
                7: dut.banks.copy[COPY].bank[7].block.memory[word] = dut.banks.copy[COPY].bank[7].block.memory[word] ^ pattern; \
                8: dut.banks.copy[COPY].bank[8].block.memory[word] = dut.banks.copy[COPY].bank[8].block.memory[word] ^ pattern; \
                9: dut.banks.copy[COPY].bank[9].block.memory[word] = dut.banks.copy[COPY].bank[9].block.memory[word] ^ pattern; \
                10: dut.banks.copy[COPY].bank[10].block.memory[word] = dut.banks.copy[COPY].bank[10].block.memory[word] ^ pattern; \
                11: dut.banks.copy[COPY].bank[11].block.memory[word] = dut.banks.copy[COPY].bank[11].block.memory[word] ^ pattern; \
                12: dut.banks.copy[COPY].bank[12].block.memory[word] = dut.banks.copy[COPY].bank[12].block.memory[word] ^ pattern; \
                13: dut.banks.copy[COPY].bank[13].block.memory[word] = dut.banks.copy[COPY].bank[13].block.memory[word] ^ pattern; \
                14: dut.banks.copy[COPY].bank[14].block.memory[word] = dut.banks.copy[COPY].bank[14].block.memory[word] ^ pattern; \
                default: dut.banks.copy[COPY].bank[15].block.memory[word] = dut.banks.copy[COPY].bank[15].block.memory[word] ^ pattern; \
            endcase \
        end \
    endtask

    `FLIP_TASK(flip_copy0, 0)
    `FLIP_TASK(flip_copy1, 1)
    `FLIP_TASK(flip_copy2, 2)
    `FLIP_TASK(flip_copy3, 3)

    // Flips one copy of the winner, of the new R and of the decision bits
    // in the EVALUATE cycles that use them. The planted fault flips all
    // three copies, as a single register would be upset.
    integer flips_done = 0;

    task evaluate_flip;
        input integer request;
        begin
            if (request) begin
                @(negedge clk) measure_request = 1'b1;
                @(negedge clk) measure_request = 1'b0;
            end
            wait (dut.control.state == 3'd2 && dut.control.evaluate_count == 6'd38);
            @(negedge clk) begin
                dut.control.best_register.copy_a = dut.control.best_register.copy_a ^ 19'h00022;
                if (inject_name == "triple") begin
                    dut.control.best_register.copy_b = dut.control.best_register.copy_b ^ 19'h00022;
                    dut.control.best_register.copy_c = dut.control.best_register.copy_c ^ 19'h00022;
                end
            end
            wait (dut.control.evaluate_count == 6'd41);
            @(negedge clk) begin
                dut.control.point_pipeline.copy_b = dut.control.point_pipeline.copy_b ^ 29'h00005000;
                dut.control.point_pipeline.copy_c = dut.control.point_pipeline.copy_c ^ 29'h00000004;
                dut.control.unsure_register.copy_a = ~dut.control.unsure_register.copy_a;
                if (inject_name == "triple") begin
                    dut.control.point_pipeline.copy_a = dut.control.point_pipeline.copy_a ^ 29'h00005004;
                    dut.control.point_pipeline.copy_b = dut.control.point_pipeline.copy_b ^ 29'h00000004;
                    dut.control.point_pipeline.copy_c = dut.control.point_pipeline.copy_c ^ 29'h00005000;
                end
            end
            flips_done = flips_done + 1;
        end
    endtask

    task wait_read_of;
        input integer event_wanted;
        begin
            @(posedge clk);
            while (!(dut.reader.head_check && ((event_number - FRAME_START) & 16'hFFFF) == event_wanted))
                @(posedge clk);
        end
    endtask

    initial begin
        // PLAN
        if (test_name == "readpoint") begin
            for (link = 0; link < 32; link = link + 1)
                offset[link] = 137 + link % 9;         // R lands on 149
            // The latest heads show at 145 + 6. Link 12 shows 33 cycles before
            // them, 35 (the window at M = 4) once link 3 has moved two
            // cycles later. Link 7 is one cycle beyond the window.
            offset[12] = 114;
            offset[7] = 110;
            offset[25] = 204;                             // late, alone
            expected_included = ~((32'd1 << 7) | (32'd1 << 25));
            for (event_index = 0; event_index < MAPS; event_index = event_index + 1) begin
                expected_status[event_index] = ~expected_included;
                unknown_links[event_index] = ~expected_included;
            end
        end
        if (test_name == "remeasure_late") begin
            // the left heads 26 cycles before the right ones, all hidden while R is read
            for (link = 0; link < 32; link = link + 1)
                offset[link] = (link / 16 != 0 ? 70 : 44) + link % 5;
        end
        if (test_name == "remeasure_hold" || test_name == "remeasure_move" || test_name == "remeasure_hidden"
            || test_name == "remeasure_stray") begin
            // the right side's latest head comes six cycles after the left one's
            for (link = 0; link < 32; link = link + 1)
                offset[link] = 60 + 6 * (link / 16 != 0 && test_name != "remeasure_hidden"
                                         && test_name != "remeasure_stray") + link % 5;
            // two left links 34 cycles early, hidden behind the trailers while R is read
            offset[0] = 42;
            offset[1] = 42;
        end
        if (test_name == "errors") begin
            corrupt_link = 5;  corrupt_event = 5;
            crc_link = 9;      crc_event = 6;
            slip_link = 20;    slip_event = 7;
            short_link = 12;   short_event = 8;
            expected_status[5] = 32'd1 << 5;
            expected_status[6] = 32'd1 << 9;
            expected_status[7] = 32'd1 << 20;
            expected_status[8] = 32'd1 << 12;
            unknown_links[7] = 32'd1 << 20;
            unknown_links[8] = 32'd1 << 12;
            expected_mismatch = 1;
            expected_crc = 1;
            expected_slips = 1;
            if (inject_name == "status")
                expected_status[6] = 32'd0;
        end
        if (inject_name == "swap")
            swap_event = 6;
        if (inject_name == "number")
            skip_event = 6;
        if (inject_name == "margin")
            read_margin = 8'd6;
        if (inject_name == "full")
            force dut.control.point_retained = 1'b0;
        if (inject_name == "kept")
            force dut.control.point_retained = 1'b1;
        if (inject_name == "unhide")
            force dut.control.overlapped = 32'd0;
        if (inject_name == "unsure")
            force dut.control.unsure = 1'b1;
        if (inject_name == "fallback")
            force dut.control.point_retained = (dut.control.point_held
                                                || (dut.control.point_earlier && dut.control.links_missing))
                                               && !dut.control.unsure;
        if (inject_name == "notrial")
            force dut.control.trial = 32'd0;
        if (inject_name == "noretry")
            force dut.control.retry = 1'b0;
        if (inject_name == "nopark")
            force dut.reader.park_now = 1'b0;

        // START
        link_aligned = 32'hFFFF_FFFF;
        wait_cycles(20);
        @(negedge clk) begin
            reset = 1'b0;
            fifo_reset = 1'b0;
        end

        if (inject_name == "slot")
            force dut.scanner.issue_slot = dut.control.slot_next;

        if (test_name == "readpoint") begin
            wait_scans(4);
            // a new latest arrival one cycle later is absorbed
            realign(3, 148);
            wait_scans(4);
            // two cycles later moves the read point
            realign(3, 149);
            wait_scans(5);
            // a host request measures again and holds the new point
            measurements_before = measurements;
            @(negedge clk) measure_request = 1'b1;
            @(negedge clk) measure_request = 1'b0;
            wait_scans(4);
            if (measurements != measurements_before + 1)
                fail("measure_request did not give one more measurement");
        end else if (test_name == "remeasure_hold") begin
            wait_scans(4);
            point_before = read_point;
            // The left side alone would give R six cycles earlier, which is set
            // aside. Back one cycle later, R is held and the side is included.
            side_outage(1, 900, 1);
            wait_scans(6);
            summary = 1'b1;
            if (read_point != point_before)
                fail("read point moved by a re-measurement that keeps it");
            if (fallbacks != 0)
                fail("a re-measurement that keeps R stopped the reads");
            if (earlier_retains == 0)
                fail("no re-measurement without the right side set its result aside");
            if (held_retains == 0)
                fail("no re-measurement held R after the right side came back");
            if (hidden_kept == 0)
                fail("no hidden head kept its inclusion");
            if (skipped_events != 0)
                fail("events were skipped while R was held");
            if (link_included != 32'hFFFF_FFFF)
                fail("returned side not included again");
        end else if (test_name == "remeasure_late") begin
            wait_scans(4);
            point_before = read_point;
            // Without the right side, the winner is a hidden left head in the
            // band, which is set aside. Back one cycle later, R is held.
            side_outage(1, 900, 1);
            wait_scans(6);
            summary = 1'b1;
            if (read_point != point_before)
                fail("read point moved by the loss and return of the late side");
            if (fallbacks != 0)
                fail("the loss of the late side stopped the reads");
            if (unsure_set_aside == 0)
                fail("no unsure result without the right side was set aside");
            if (held_retains == 0)
                fail("no re-measurement held R after the right side came back");
            if (skipped_events != 0)
                fail("events were skipped while the late side was away");
            if (link_included != 32'hFFFF_FFFF)
                fail("returned side not included again");
        end else if (test_name == "remeasure_hidden" || test_name == "remeasure_stray") begin
            wait_scans(4);
            point_before = read_point;
            // Both sides share the latest arrival. The right side comes back 28
            // cycles earlier, hidden behind the trailers. R is kept, the side is
            // on trial and included again after its first good status word. In
            // the stray case link 20 comes back with wrong head numbers and is
            // excluded at that word.
            if (test_name == "remeasure_stray")
                for (event_index = (cycle - MARKER_FIRST) / 150 - 1; event_index < MAPS; event_index = event_index + 1)
                    expected_status[event_index] = expected_status[event_index] | (32'd1 << 20);
            side_outage(1, 900, -28);
            if (test_name == "remeasure_stray")
                number_shifted[20] = 1'b1;
            wait_scans(10);
            summary = 1'b1;
            if (fallbacks != 0)
                fail("a hidden returning side stopped the reads");
            if (read_point != point_before)
                fail("read point moved after a hidden return");
            if (skipped_events != 0)
                fail("events were skipped after a hidden return");
            if (trials == 0)
                fail("no trial of hidden links was judged");
            if (test_name == "remeasure_hidden" && link_included != 32'hFFFF_FFFF)
                fail("returned side not included again");
            if (test_name == "remeasure_stray" && (trial_rejects == 0 || (link_included | (32'd1 << 20)) != 32'hFFFF_FFFF))
                fail("stray link not excluded or returned side not included");
            if (test_name == "remeasure_stray" && mismatch_pulses == 0)
                fail("no mismatch pulse from the stray link");

            // Link 20 must be tried again while it stays aligned. Its numbers
            // come right just after such a trial has excluded it again, so the
            // next trial is judged on right heads. A later measurement must
            // then include it, with R and every read kept. Its status bit is
            // not compared until then.
            if (test_name == "remeasure_stray") begin
                rejects_before = trial_rejects;
                give_up = scans + 16;
                while (trial_rejects == rejects_before && scans < give_up)
                    @(posedge clk);
                if (trial_rejects == rejects_before)
                    fail("stray link not tried again while its numbers were wrong");
                for (event_index = (cycle - MARKER_FIRST) / 150 - 1; event_index < MAPS; event_index = event_index + 1) begin
                    expected_status[event_index] = expected_status[event_index] & ~(32'd1 << 20);
                    if (event_index < (cycle - MARKER_FIRST) / 150 + 24)
                        status_unknown[event_index] = status_unknown[event_index] | (32'd1 << 20);
                end
                number_shifted[20] = 1'b0;
                give_up = scans + 24;
                while (link_included != 32'hFFFF_FFFF && scans < give_up)
                    @(posedge clk);
                $display("stray link included again after %0d scans", scans + 24 - give_up);
                if (link_included != 32'hFFFF_FFFF)
                    fail("stray link not included again after its numbers came right");
                wait_scans(4);
                if (link_included != 32'hFFFF_FFFF)
                    fail("stray link excluded again after its numbers came right");
                if (read_point != point_before)
                    fail("read point moved while the stray link was tried again");
                if (fallbacks != 0 || skipped_events != 0)
                    fail("events were skipped while the stray link was tried again");
            end
        end else if (test_name == "remeasure_move") begin
            wait_scans(4);
            point_before = read_point;
            // Back five cycles later, the right side's heads miss the held R, so
            // R moves through the full sequence and events are skipped once.
            side_outage(1, 900, 5);
            give_up = cycle + 1500;
            while (fallbacks == 0 && cycle < give_up)
                @(posedge clk);
            ticks_before = ticks_without_read;
            wait (read_point_valid);
            wait_scans(6);
            summary = 1'b1;
            if (fallbacks != 1)
                fail("the move did not drop the read point valid exactly once");
            if (read_point != (point_before + 5) % 150)
                fail("read point did not move with the right side");
            if (skipped_events != ticks_without_read - ticks_before)
                fail("skipped events differ from the periods without a read");
            if (skipped_events < 4 || skipped_events > 5)
                fail("number of events without a frame outside four to five");
        end else if (test_name == "measure_request") begin
            wait_scans(4);
            point_before = read_point;
            measurements_before = measurements;
            // A request with nothing changed measures beside the reads and keeps R.
            @(negedge clk) measure_request = 1'b1;
            @(negedge clk) measure_request = 1'b0;
            wait_scans(4);
            if (measurements != measurements_before + 1 || held_retains != 1)
                fail("measure_request did not give one measurement that keeps R");
            if (fallbacks != 0 || skipped_events != 0)
                fail("measure_request stopped the reads although R is kept");
            // A new margin applies at the next request and moves R by the difference.
            @(negedge clk) begin
                read_margin = 8'd7;
                margin_expected = 8'd7;
                margin_changing = 1'b1;
            end
            wait_cycles(10);
            @(negedge clk) measure_request = 1'b1;
            @(negedge clk) measure_request = 1'b0;
            give_up = cycle + 1500;
            while (fallbacks == 0 && cycle < give_up)
                @(posedge clk);
            wait (read_point_valid);
            margin_changing = 1'b0;
            wait_scans(4);
            summary = 1'b1;
            if (fallbacks != 1)
                fail("request with a new margin did not take the full sequence once");
            if (read_point != (point_before + 3) % 150)
                fail("measure_request did not move R by the new margin");
        end else if (test_name == "evaluate_upset") begin
            // Upsets in one copy of the evaluation and of the keep-or-move
            // decision, first in the full measurement and then in a request.
            evaluate_flip(0);
            wait_scans(4);
            point_before = read_point;
            evaluate_flip(1);
            wait_scans(4);
            summary = 1'b1;
            if (flips_done != 2)
                fail("upsets not placed in both evaluations");
            if (read_point != point_before || held_retains != 1 || fallbacks != 0)
                fail("a single upset changed the keep-or-move decision");
        end else if (test_name == "upset") begin
            wait_read_of(6);
            wait_cycles(127);
            upset_copy = 1;
            flip_word(1, 30, 9, 27'd1 << 17);
            flip_word(2, 33, 17, 27'h28);
            double_copy = 2; double_eta = 33; double_phi = 17; double_event = 6;
            if (inject_name == "triple")
                flip_word(1, 31, 9, 27'h1C0);
            wait_scans(4);
            if (corrected_pulses == 0)
                fail("single-bit upset not reported as corrected");
            if (uncorrectable_pulses == 0)
                fail("double-bit upset not reported as uncorrectable");
        end else if (test_name == "reset") begin
            wait_read_of(5);
            wait_cycles(60);
            point_before_reset = read_point;
            @(negedge clk) begin
                reset = 1'b1;
                fifo_reset = 1'b1;
            end
            if (inject_name == "access")
                force fifo_read_enable[0] = 1'b1;
            if (inject_name == "moved")
                for (link = 0; link < 32; link = link + 1)
                    offset[link] = offset[link] + 3;
            wait_cycles(2);
            @(negedge clk) fifo_reset = 1'b0;
            wait_cycles(8);
            @(negedge clk) begin
                reset = 1'b0;
                if (inject_name == "access")
                    release fifo_read_enable[0];
                if (inject_name == "nodrain")
                    force fifo_read_enable = 32'd0;
            end
            // first cycle after the reset ends
            @(posedge clk);
            if (fifo_empty == 32'hFFFF_FFFF)
                fail("no FIFO entry present in the first cycle after reset");
            if (fifo_read_enable !== ~fifo_empty)
                fail("first cycle after reset does not drain the FIFOs");
            #1 if (inject_name == "nodrain")
                release fifo_read_enable;
            first_after_reset_checked = 1;
            wait_scans(6);
            if (read_point != point_before_reset)
                fail("read point moved across the reset");
        end else begin
            wait_scans(events_to_run - 4);
        end

        wait_cycles(400);

        // SUMMARY
        summary = 1'b1;
        if (scans < 5)
            fail("too few scans");
        if (measurements == 0)
            fail("read point never measured");
        if (dut.banks.collisions != 0)
            fail("write and read met in one slot of one block");
        if (crc_pulses != expected_crc)
            fail("CRC error pulses differ");
        if (mismatch_pulses != expected_mismatch && inject_name != "number" && test_name != "remeasure_stray")
            fail("event mismatch pulses differ");
        if (slip_pulses != expected_slips && test_name != "readpoint" && test_name != "reset"
            && test_name != "remeasure_hold" && test_name != "remeasure_move" && test_name != "remeasure_hidden"
            && test_name != "remeasure_stray" && test_name != "remeasure_late")
            fail("slip pulses differ");
        if (test_name == "wrap" && counter_wraps != 1)
            fail("event counter did not wrap");
        for (link = 0; link < 32; link = link + 1)
            if (overflows[link] != 0 && expected_included[link])
                fail("FIFO overflow on an included link");
        if (queue_peak > 2)
            fail("bank queue peak above two");
        if (read_gap < 1)
            fail("a slot was read before its last write");
        if (coincident_cycles == 0 || count_checks < 1000)
            fail("FIFO correction counts checked too little");
        $display("FIFO correction counts checked in %0d cycles, %0d of them with coincident pulses",
                 count_checks, coincident_cycles);

        $display("test %0s inject %0s: scans %0d columns %0d measurements %0d kept %0d set aside %0d unsure set aside %0d full %0d skipped %0d queue peak %0d write-read gap %0d corrected %0d uncorrectable %0d crc %0d mismatch %0d slips %0d wraps %0d errors %0d",
                 test_name, inject_name, scans, columns_seen, measurements, held_retains, earlier_retains,
                 unsure_set_aside, fallbacks, skipped_events, queue_peak, read_gap,
                 corrected_pulses, uncorrectable_pulses, crc_pulses, mismatch_pulses, slip_pulses,
                 counter_wraps, errors);
        if (errors == 0)
            $display("PASS");
        else
            $display("FAIL");
        $finish;
    end

    // PLANTED FAULTS ON THE OUTPUTS
    // Each one forces an output of map_core so that a named check must fail.
    reg [15:0] frozen_event;
    reg [7:0]  shifted_point;

    initial begin
        wait (scans >= 3);
        if (inject_name == "column") begin
            wait_cycles(20);
            @(negedge clk) force dut.column_valid = 1'b1;
            @(negedge clk) release dut.column_valid;
        end
        if (inject_name == "frame")
            force dut.frame_event = 16'hDEAD;
        if (inject_name == "rotation")
            force dut.scan_slot = 2'd0;
        if (inject_name == "repeat") begin
            frozen_event = scan_event;
            force dut.scan_event = frozen_event;
        end
        if (inject_name == "pulses") begin
            @(negedge clk) begin
                force dut.crc_error = 32'h8;
                force dut.event_mismatch = 32'h8;
                force dut.fifo_slip = 1'b1;
            end
            @(negedge clk) begin
                release dut.crc_error;
                release dut.event_mismatch;
                release dut.fifo_slip;
            end
        end
        if (inject_name == "silent") begin
            force dut.map_corrected = 1'b0;
            force dut.map_uncorrectable = 1'b0;
        end
        if (inject_name == "queue") begin
            @(negedge clk) force dut.writer.overflow = 16'h0001;
            @(negedge clk) release dut.writer.overflow;
        end
        if (inject_name == "shift") begin
            shifted_point = read_point + 8'd10;
            force dut.control.read_point = shifted_point;
        end
        if (inject_name == "count")
            force dut.fifo_corrected_count = 6'd1;
        if (inject_name == "ahead")
            force dut.control.keep_ahead = 1'b0;
        if (inject_name == "norequest")
            force dut.control.measure_request = 1'b0;
        if (inject_name == "noread") begin
            @(negedge clk) force dut.control.read_next = 1'b0;
            wait_cycles(150);
            @(negedge clk) release dut.control.read_next;
        end
    end

    // WATCHDOG
    initial begin
        #(13.334 * 20000);
        $display("ERROR watchdog expired");
        $display("FAIL");
        $finish;
    end

endmodule
