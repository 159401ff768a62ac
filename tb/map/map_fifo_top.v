// Map core with the 32 link FIFOs in front of it, as the link sides build them, for timing alone.
module map_fifo_top (
    input  wire           clk_alg,
    input  wire           reset,
    input  wire [1:0]     clk_link,         // left, right
    input  wire [1:0]     reset_link,
    input  wire [31:0]    fifo_write,
    input  wire [575:0]   fifo_data,
    input  wire           event_marker,
    input  wire [31:0]    link_aligned,
    input  wire           measure_request,
    input  wire [7:0]     read_margin,

    output wire [7:0]     phase,
    output wire [7:0]     read_point,
    output wire           read_point_valid,
    output wire           read_start,
    output wire [15:0]    event_number,
    output wire [15:0]    event_offset,
    output wire [1:0]     write_slot,
    output wire           scan_start,
    output wire [1:0]     scan_slot,
    output wire [15:0]    scan_event,
    output wire [31:0]    scan_link_status,
    output wire           frame_start,
    output wire [15:0]    frame_event,
    output wire [31:0]    link_status,
    output wire [31:0]    link_included,
    output wire           column_valid,
    output wire [5:0]     column_eta,
    output wire [1511:0]  column_towers,
    output wire [31:0]    crc_error,
    output wire [31:0]    event_mismatch,
    output wire           fifo_slip,
    output wire           map_corrected,
    output wire           map_uncorrectable,
    output wire           write_overflow,
    output wire [5:0]     fifo_corrected_count,
    output wire [5:0]     fifo_uncorrectable_count
);

    wire [31:0]  read_enable, empty, corrected, uncorrectable;
    wire [575:0] read_data;

    // LINK FIFOS
    genvar side, link;
    generate
        for (side = 0; side < 2; side = side + 1) begin : link_side
            wire       any_reset = reset_link[side] | reset;
            wire [2:0] write_release, read_release;

            link_fifo_bridge write_bridge (
                .clk(clk_link[side]), .set(any_reset), .release_copies(write_release)
            );

            link_fifo_bridge read_bridge (
                .clk(clk_alg), .set(any_reset), .release_copies(read_release)
            );

            for (link = 16 * side; link < 16 * side + 16; link = link + 1) begin : lane
                link_fifo_core fifo (
                    .clk_write(clk_link[side]),
                    .write_set(any_reset),
                    .write_release(write_release),
                    .write_enable(fifo_write[link]),
                    .write_data(fifo_data[18*link +: 18]),
                    .clk_read(clk_alg),
                    .read_set(any_reset),
                    .read_release(read_release),
                    .read_enable(read_enable[link]),
                    .read_data(read_data[18*link +: 18]),
                    .empty(empty[link]),
                    .read_corrected(corrected[link]),
                    .read_uncorrectable(uncorrectable[link])
                );
            end
        end
    endgenerate

    // MAP CORE
    map_core map (
        .clk_alg(clk_alg), .reset(reset),
        .event_marker(event_marker), .link_aligned(link_aligned),
        .measure_request(measure_request), .read_margin(read_margin),
        .fifo_read_enable(read_enable), .fifo_read_data(read_data), .fifo_empty(empty),
        .fifo_read_corrected(corrected), .fifo_read_uncorrectable(uncorrectable),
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

endmodule
