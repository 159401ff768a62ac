// Event control, link FIFO reader, map writer, map banks and scan reader of the algorithm domain.
module map_core #(
    parameter OUTPUT_OFFSET = 300,
    parameter [15:0] COUNTER_START = 16'd0
) (
    input  wire           clk_alg,
    input  wire           reset,            // clk_alg domain
    input  wire           event_marker,     // the pin, or the clk_alg output of marker_crossing
    input  wire [31:0]    link_aligned,     // asynchronous, link 16s + j
    input  wire           measure_request,
    input  wire [7:0]     read_margin,

    // link FIFO read ports, link 16s + j
    output wire [31:0]    fifo_read_enable,
    input  wire [575:0]   fifo_read_data,
    input  wire [31:0]    fifo_empty,
    input  wire [31:0]    fifo_read_corrected,
    input  wire [31:0]    fifo_read_uncorrectable,

    // event control
    output wire [7:0]     phase,
    output wire [7:0]     read_point,
    output wire           read_point_valid,
    output wire           read_start,
    output wire [15:0]    event_number,
    output wire [15:0]    event_offset,
    output wire           offset_pending,
    output wire [17:0]    readout_numbering,
    output wire [1:0]     write_slot,
    output wire           scan_start,
    output wire [1:0]     scan_slot,
    output wire [15:0]    scan_event,
    output wire [31:0]    scan_link_status,
    output wire           frame_start,
    output wire [15:0]    frame_event,
    output reg  [31:0]    link_status,      // last event read
    output wire [31:0]    link_included,

    // column stream, lane k at bits 189k +: 189
    output wire           column_valid,
    output wire [5:0]     column_eta,
    output wire [1511:0]  column_towers,

    // counter pulses
    output wire [31:0]    crc_error,
    output wire [31:0]    event_mismatch,
    output wire           fifo_slip,
    output wire [4:0]     map_corrected,            // corrected reads per cycle
    output wire [4:0]     map_uncorrectable,
    output wire           write_overflow,
    output wire [5:0]     fifo_corrected_count,     // link FIFO entries, two cycles late
    output wire [5:0]     fifo_uncorrectable_count
);

    // The scan starts once the last write of its event is done, and the first
    // column reads go out SCAN_LEAD cycles ahead of scan_start.
    localparam SCAN_OFFSET = 130;
    localparam SCAN_LEAD = 8;
    localparam [7:0] TRAILER_STEP = 8'd126;

    // EVENT CONTROL
    wire [255:0] arrival_phase;
    wire [31:0]  arrival_fresh;
    wire         arrival_clear, arrival_capture, drain, drain_to_head;
    wire         reader_busy, head_check, reference_ok, majority_mismatch;
    wire [15:0]  reference_number;
    wire         status_valid;
    wire [31:0]  status_word;
    wire [4:0]   reference_link;
    wire         scan_issue, scan_busy;
    wire [1:0]   issue_slot;

    event_control #(
        .OUTPUT_OFFSET(OUTPUT_OFFSET),
        .SCAN_OFFSET(SCAN_OFFSET),
        .SCAN_LEAD(SCAN_LEAD),
        .COUNTER_START(COUNTER_START)
    ) control (
        .clk(clk_alg),
        .reset(reset),
        .event_marker(event_marker),
        .link_aligned(link_aligned),
        .measure_request(measure_request),
        .read_margin(read_margin),
        .arrival_phase(arrival_phase),
        .arrival_fresh(arrival_fresh),
        .arrival_clear(arrival_clear),
        .arrival_capture(arrival_capture),
        .drain(drain),
        .drain_to_head(drain_to_head),
        .reader_busy(reader_busy),
        .head_check(head_check),
        .reference_number(reference_number),
        .reference_ok(reference_ok),
        .majority_mismatch(majority_mismatch),
        .status_valid(status_valid),
        .status_word(status_word),
        .reference_link(reference_link),
        .offset_pending(offset_pending),
        .included(link_included),
        .scan_issue(scan_issue),
        .issue_slot(issue_slot),
        .scan_busy(scan_busy),
        .phase(phase),
        .read_point(read_point),
        .read_point_valid(read_point_valid),
        .read_start(read_start),
        .event_number(event_number),
        .event_offset(event_offset),
        .readout_numbering(readout_numbering),
        .write_slot(write_slot),
        .scan_start(scan_start),
        .scan_slot(scan_slot),
        .scan_event(scan_event),
        .scan_link_status(scan_link_status),
        .frame_start(frame_start),
        .frame_event(frame_event)
    );

    always @(posedge clk_alg)
        if (reset)
            link_status <= 32'd0;
        else if (status_valid)
            link_status <= status_word;

    // LINK READER
    wire         tower_step;
    wire [6:0]   tower_index;
    wire [351:0] towers;

    link_reader #(.TRAILER_STEP(TRAILER_STEP)) reader (
        .clk(clk_alg),
        .reset(reset),
        .phase(phase),
        .read_start(read_start),
        .drain(drain),
        .drain_to_head(drain_to_head),
        .arrival_clear(arrival_clear),
        .arrival_capture(arrival_capture),
        .event_number(event_number),
        .offset_pending(offset_pending),
        .reference_link(reference_link),
        .included(link_included),
        .fifo_read_enable(fifo_read_enable),
        .fifo_read_data(fifo_read_data),
        .fifo_empty(fifo_empty),
        .arrival_phase(arrival_phase),
        .arrival_fresh(arrival_fresh),
        .busy(reader_busy),
        .head_check(head_check),
        .reference_number(reference_number),
        .reference_ok(reference_ok),
        .majority_mismatch(majority_mismatch),
        .status_valid(status_valid),
        .status_word(status_word),
        .tower_step(tower_step),
        .tower_index(tower_index),
        .towers(towers),
        .crc_error(crc_error),
        .event_mismatch(event_mismatch),
        .fifo_slip(fifo_slip)
    );

    // MAP WRITER
    wire [15:0]  write_enable;
    wire [143:0] write_address;
    wire [431:0] write_data;

    map_writer writer (
        .clk(clk_alg),
        .reset(reset),
        .tower_step(tower_step),
        .tower_index(tower_index),
        .towers(towers),
        .write_slot(write_slot),
        .write_enable(write_enable),
        .write_address(write_address),
        .write_data(write_data),
        .write_overflow(write_overflow)
    );

    // BANKS
    wire [63:0]   read_enable;
    wire [575:0]  read_address;
    wire [1727:0] read_data;

    map_banks banks (
        .clk(clk_alg),
        .write_enable(write_enable),
        .write_address(write_address),
        .write_data(write_data),
        .read_enable(read_enable),
        .read_address(read_address),
        .read_data(read_data)
    );

    // FIFO CORRECTION COUNTS
    // Several FIFOs can correct an entry in one cycle, so the pulses are
    // counted here rather than ORed, in two registered steps of eight links.
    fifo_error_count corrected_count (
        .clk(clk_alg), .reset(reset), .pulses(fifo_read_corrected), .count(fifo_corrected_count)
    );

    fifo_error_count uncorrectable_count (
        .clk(clk_alg), .reset(reset), .pulses(fifo_read_uncorrectable), .count(fifo_uncorrectable_count)
    );

    // SCAN READER
    scan_reader scanner (
        .clk(clk_alg),
        .reset(reset),
        .scan_issue(scan_issue),
        .issue_slot(issue_slot),
        .busy(scan_busy),
        .read_enable(read_enable),
        .read_address(read_address),
        .read_data(read_data),
        .column_valid(column_valid),
        .column_eta(column_eta),
        .column_towers(column_towers),
        .map_corrected(map_corrected),
        .map_uncorrectable(map_uncorrectable)
    );

endmodule

// Number of pulses among 32 in one cycle, two cycles later.
module fifo_error_count (
    input  wire        clk,
    input  wire        reset,
    input  wire [31:0] pulses,
    output reg  [5:0]  count = 6'd0
);
    reg [3:0] group_count [0:3];
    reg [3:0] group_sum [0:3];
    integer group, position;

    initial
        for (group = 0; group < 4; group = group + 1)
            group_count[group] = 4'd0;

    always @* begin
        for (group = 0; group < 4; group = group + 1) begin
            group_sum[group] = 4'd0;
            for (position = 0; position < 8; position = position + 1)
                group_sum[group] = group_sum[group] + {3'd0, pulses[8*group + position]};
        end
    end

    always @(posedge clk) begin
        for (group = 0; group < 4; group = group + 1)
            group_count[group] <= reset ? 4'd0 : group_sum[group];
        count <= reset ? 6'd0 : {2'd0, group_count[0]} + {2'd0, group_count[1]}
                               + {2'd0, group_count[2]} + {2'd0, group_count[3]};
    end
endmodule
