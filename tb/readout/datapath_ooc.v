// Readout datapath alone: both side crossings and the buffer, as readout.v joins them.
module readout_datapath_ooc (
    input  wire         clk_link_l, reset_link_l,
    input  wire [15:0]  frame_start_l, tower_valid_l,
    input  wire [127:0] tower_l,
    input  wire         clk_link_r, reset_link_r,
    input  wire [15:0]  frame_start_r, tower_valid_r,
    input  wire [127:0] tower_r,
    input  wire [53:0]  numbering_copies,
    input  wire         clk_eth, reset_eth,
    output wire [7:0]   start_request, done_request,
    output wire [31:0]  start_event,
    input  wire [7:0]   start_ack, done_ack, write_joined,
    input  wire [39:0]  write_slot,
    input  wire         word_read,
    input  wire [4:0]   word_slot,
    input  wire [2:0]   word_column,
    input  wire [7:0]   word_index,
    output wire         word_valid, word_error,
    output wire [15:0]  word_data,
    output wire [4:0]   counts
);
    wire [1:0]   side_write, write_hold;
    wire [15:0]  side_index;
    wire [175:0] write_code, write_back;

    readout_crossing left (.clk_link(clk_link_l), .reset_link(reset_link_l), .frame_start(frame_start_l),
        .tower_valid(tower_valid_l), .tower(tower_l),
        .numbering_copies(numbering_copies), .clk_eth(clk_eth),
        .reset_eth(reset_eth), .start_request(start_request[3:0]), .start_event(start_event[15:0]),
        .start_ack(start_ack[3:0]), .done_request(done_request[3:0]), .done_ack(done_ack[3:0]),
        .write_hold(write_hold[0]), .write_back(write_back[87:0]), .write_enable(side_write[0]),
        .write_index(side_index[7:0]), .write_code(write_code[87:0]));
    readout_crossing right (.clk_link(clk_link_r), .reset_link(reset_link_r), .frame_start(frame_start_r),
        .tower_valid(tower_valid_r), .tower(tower_r),
        .numbering_copies(numbering_copies), .clk_eth(clk_eth),
        .reset_eth(reset_eth), .start_request(start_request[7:4]), .start_event(start_event[31:16]),
        .start_ack(start_ack[7:4]), .done_request(done_request[7:4]), .done_ack(done_ack[7:4]),
        .write_hold(write_hold[1]), .write_back(write_back[175:88]), .write_enable(side_write[1]),
        .write_index(side_index[15:8]), .write_code(write_code[175:88]));
    readout_buffer buffer (.clk(clk_eth), .reset(reset_eth), .side_write(side_write), .side_index(side_index),
        .write_joined(write_joined), .write_slot(write_slot), .write_code(write_code), .write_back(write_back),
        .write_hold(write_hold), .word_read(word_read), .word_slot(word_slot), .word_column(word_column),
        .word_index(word_index), .word_valid(word_valid), .word_data(word_data), .word_error(word_error),
        .count_read_corrected(counts[0]), .count_read_uncorrectable(counts[1]), .count_scrub_fixed(counts[2]),
        .count_scrub_error(counts[3]), .count_scrub_pass(counts[4]));
endmodule
