`timescale 1ps/1ps
// Event control between the clock core and a modelled link reader, for marker timing and event numbers.
module tb_event_control;

    // PLAN
    // jitter  the marker rises 0.2 ns before the reference edge in even
    //         events and 0.2 ns after it in odd ones, close to a clk_alg edge
    // move    R is measured at one margin, the margin is changed and a
    //         measurement requested, and the reference link is missing at
    //         the first read at the new R
    // +wiring=pin feeds event control from the pin instead of marker_crossing,
    // and +plant=step holds every step of the event counter at one.
    reg [8*16-1:0] test_name;
    reg [8*8-1:0]  wiring;
    reg [8*8-1:0]  plant;
    integer arrival;                // head arrival phase of every link
    integer margin_first, margin_second;
    integer events;

    // CLOCKS AND MARKER
    localparam real REF_PERIOD = 100000.0;

    reg ref_clk = 1'b0;
    reg osc_clk = 1'b0;
    reg event_marker = 1'b0;
    integer marker_count = 0;
    real marker_shift;

    always #(REF_PERIOD / 2.0) ref_clk = !ref_clk;
    always #10000 osc_clk = !osc_clk;

    // The marker is high for one reference period in twenty. Both edges are
    // scheduled one reference period ahead, so that a shift can be negative.
    integer ref_edges = 0;

    always @(posedge ref_clk) begin
        ref_edges = ref_edges + 1;
        if (ref_edges % 20 == 19) begin
            if (test_name == "jitter")
                marker_shift = (marker_count % 2 == 0) ? -200.0 : 200.0;
            else
                marker_shift = 2000.0;
            marker_count = marker_count + 1;
            event_marker <= #(REF_PERIOD + marker_shift) 1'b1;
            event_marker <= #(2.0 * REF_PERIOD + marker_shift) 1'b0;
        end
    end

    wire clk_hk, eclk_out, clk_alg, clk_fast;
    wire ref_pll_locked, gear_ready_out, phase_ok, marker_phase;
    wire [3:0] align_count;

    clock_core clocks (
        .ref_clk(ref_clk), .osc_clk(osc_clk), .link_left_clk(1'b0), .link_right_clk(1'b0),
        .event_marker(event_marker), .link_restart_l(1'b1), .link_restart_r(1'b1),
        .clk_hk(clk_hk), .eclk_out(eclk_out), .clk_alg(clk_alg), .clk_fast(clk_fast),
        .eclk_l(), .clk_link_l(), .eclk_r(), .clk_link_r(), .clk_eth(), .clk_eth90(),
        .ref_pll_locked(ref_pll_locked), .eth_pll_locked(),
        .gear_reset_out(), .gear_reset_l(), .gear_reset_r(),
        .gear_ready_out(gear_ready_out), .gear_ready_l(), .gear_ready_r(),
        .phase_ok(phase_ok), .marker_phase(marker_phase), .align_count(align_count)
    );

    wire reset;

    reset_sync alg_reset (
        .clk(clk_alg), .reset_in(!ref_pll_locked || !gear_ready_out || !phase_ok), .reset(reset)
    );

    wire marker_alg;

    marker_crossing marker_entry (
        .clk_fast(clk_fast), .clk_alg(clk_alg), .event_marker(event_marker), .marker(marker_alg)
    );

    wire marker_in = (wiring == "pin") ? event_marker : marker_alg;

    // DEVICE
    reg  [7:0]   read_margin = 8'd4;
    reg          measure_request = 1'b0;
    reg          head_check = 1'b0;
    reg  [15:0]  reference_number = 16'd0;
    reg          reference_ok = 1'b0;
    reg          status_valid = 1'b0;
    wire [255:0] arrival_phase = {32{arrival[7:0]}};
    wire [7:0]   phase, read_point;
    wire [15:0]  event_number, event_offset, scan_event, frame_event;
    wire [31:0]  included, scan_link_status;
    wire [4:0]   reference_link;
    wire [1:0]   write_slot, scan_slot, issue_slot;
    wire         read_point_valid, read_start, scan_start, frame_start, scan_issue;
    wire         arrival_clear, arrival_capture, drain, drain_to_head, offset_pending;

    event_control dut (
        .clk(clk_alg), .reset(reset), .event_marker(marker_in), .link_aligned(32'hFFFFFFFF),
        .measure_request(measure_request), .read_margin(read_margin),
        .arrival_phase(arrival_phase), .arrival_fresh(32'hFFFFFFFF), .arrival_clear(arrival_clear),
        .arrival_capture(arrival_capture), .drain(drain), .drain_to_head(drain_to_head),
        .reader_busy(1'b0), .head_check(head_check), .reference_number(reference_number),
        .reference_ok(reference_ok), .majority_mismatch(1'b0), .status_valid(status_valid),
        .status_word(32'd0), .reference_link(reference_link), .offset_pending(offset_pending),
        .included(included), .scan_issue(scan_issue), .issue_slot(issue_slot), .scan_busy(1'b0),
        .phase(phase), .read_point(read_point), .read_point_valid(read_point_valid),
        .read_start(read_start), .event_number(event_number), .event_offset(event_offset),
        .write_slot(write_slot), .scan_start(scan_start), .scan_slot(scan_slot), .scan_event(scan_event),
        .scan_link_status(scan_link_status), .frame_start(frame_start), .frame_event(frame_event)
    );

    // CHECKS
    integer errors = 0;

    task fail;
        input [8*96-1:0] text;
        begin
            errors = errors + 1;
            if (errors <= 10)
                $display("ERROR %0t ps: %0s", $time, text);
        end
    endtask

    // LINK READER MODEL
    // The heads of an event become visible at the arrival phase, and a read
    // takes the latest event whose heads are visible. The upstream number of
    // the first event is 0xF000. The head check follows read_start by one
    // cycle and the status by 127.
    localparam [15:0] FIRST_NUMBER = 16'hF000;

    integer arrived = 0;
    integer reads = 0;
    integer frames = 0;
    integer moves = 0;
    reg [15:0] read_number [0:1023];
    integer status_delay = 0;
    reg [15:0] number_read = 16'd0;
    reg        moved = 1'b0;
    reg        missing_reference = 1'b0;
    reg [7:0]  last_point = 8'd0;
    reg        valid_seen = 1'b0;
    integer    last_read_cycle = 0;
    integer    cycle = 0;
    integer    to_head_run = 0;
    integer    to_head_last = 0;
    integer    gap_periods;

    always @(posedge clk_alg) begin
        cycle = cycle + 1;
        if (!reset && phase == arrival[7:0])
            arrived = arrived + 1;
        to_head_last = to_head_run;
        to_head_run = drain_to_head ? to_head_run + 1 : 0;

        head_check <= read_start;
        if (read_start) begin
            number_read = FIRST_NUMBER + arrived - 1;
            read_number[reads % 1024] = number_read;
            missing_reference = moved;
            reference_ok <= !moved;
            reference_number <= moved ? 16'h5A5A : number_read;
            if (moved) begin
                gap_periods = (cycle - last_read_cycle + 75) / 150;
                $display("first read at R = %0d after the move, %0d periods after the last one, number %h",
                         read_point, gap_periods, number_read);
                if (to_head_last < 140)
                    fail("the FIFOs were not emptied to their heads for a full period before the first read");
            end
            moved = 1'b0;
            last_read_cycle = cycle;
            status_delay = 127;
        end
        status_valid <= (status_delay == 1);
        if (status_delay > 0)
            status_delay = status_delay - 1;

        if (head_check && reads > 0 && offset_pending)
            fail("the event number offset is pending at a read after the first");
        if (status_valid) begin
            if (event_number !== read_number[reads % 1024]) begin
                $display("read %0d: event number %h, event read %h", reads, event_number,
                         read_number[reads % 1024]);
                fail("the event number differs from the event read");
            end
            reads = reads + 1;
        end

        if (frame_start) begin
            if (frame_event !== read_number[frames % 1024]) begin
                $display("frame %0d: header %h, event read %h", frames, frame_event,
                         read_number[frames % 1024]);
                fail("the frame header differs from the event read");
            end
            frames = frames + 1;
        end

        if (read_point_valid && !reset) begin
            if (valid_seen && read_point != last_point) begin
                moved = 1'b1;
                moves = moves + 1;
                $display("R moved from %0d to %0d", last_point, read_point);
            end
            valid_seen = 1'b1;
            last_point = read_point;
        end
    end

    // MARKER CHECKS
    // Every marker edge must reach event control at phase 149 once R is
    // valid, so no measurement restarts on a marker jump.
    integer jumps = 0;
    integer valid_drops = 0;
    integer near_edges = 0;
    reg     valid_before = 1'b0;
    real    last_alg_edge = 0.0;

    always @(posedge clk_alg)
        last_alg_edge = $realtime;

    always @(posedge event_marker)
        if ($realtime - last_alg_edge < 500.0 || last_alg_edge + 13333.0 - $realtime < 500.0)
            near_edges = near_edges + 1;

    always @(posedge clk_alg) begin
        if (!reset && dut.jump && read_point_valid)
            jumps = jumps + 1;
        if (valid_before && !read_point_valid)
            valid_drops = valid_drops + 1;
        valid_before = read_point_valid && !reset;
    end

    // STIMULUS
    integer first_valid_event;

    initial begin
        if (!$value$plusargs("test=%s", test_name))
            test_name = "jitter";
        if (!$value$plusargs("wiring=%s", wiring))
            wiring = "crossing";
        if (!$value$plusargs("plant=%s", plant))
            plant = "none";
        if (plant == "step")
            force dut.tick_step = 2'd1;
        if (!$value$plusargs("arrival=%d", arrival))
            arrival = 40;
        if (!$value$plusargs("margin_first=%d", margin_first))
            margin_first = 4;
        if (!$value$plusargs("margin_second=%d", margin_second))
            margin_second = 7;
        events = 60;
        read_margin = margin_first[7:0];
        $display("test %0s, wiring %0s, arrival %0d, margins %0d and %0d", test_name, wiring, arrival,
                 margin_first, margin_second);

        wait (marker_count == 30);
        if (!read_point_valid)
            fail("the read point is not valid 30 events after power-up");
        first_valid_event = marker_count;

        if (test_name == "move") begin
            read_margin = margin_second[7:0];
            repeat (20) @(posedge clk_alg);
            @(posedge clk_alg) measure_request <= 1'b1;
            @(posedge clk_alg) measure_request <= 1'b0;
        end

        wait (marker_count == events);
        @(posedge clk_alg);

        if (test_name == "jitter") begin
            if (near_edges < events / 2)
                fail("the marker did not come within 0.5 ns of a clk_alg edge");
            if (jumps != 0)
                fail("a marker edge off phase 149 restarted the measurement");
            if (valid_drops != 0)
                fail("the read point valid fell");
            if (reads < events - 35)
                fail("too few events were read");
        end else begin
            if (moves != 1)
                fail("R did not move exactly once");
            else if (last_point != arrival + margin_second && last_point != arrival + margin_second - 150)
                fail("R did not move by the new margin");
        end

        $display("test %0s: %0d markers, %0d within 0.5 ns of a clk_alg edge, %0d reads, %0d frames, %0d moves, %0d jumps, R %0d",
                 test_name, marker_count, near_edges, reads, frames, moves, jumps, read_point);
        if (errors == 0)
            $display("PASS");
        else
            $display("FAIL");
        $finish;
    end

    initial begin
        #400000000;
        fail("time-out");
        $display("FAIL");
        $finish;
    end

endmodule
