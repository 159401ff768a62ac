// Raw tower column from one link side into clk_eth.
// Link 0 and 1 are the EM pairs 2k and 2k+1, link 2 and 3 the hadronic
// pairs 2k+8 and 2k+9.
module readout_column #(
    parameter WINDOW = 24,                  // link cycles a late head may follow the first
    parameter DEADLINE = 200                // link cycles after the first head
) (
    input  wire        clk_link,
    input  wire        reset_link,
    input  wire [3:0]  frame_start,
    input  wire [63:0] frame_event,
    input  wire [3:0]  tower_valid,
    input  wire [31:0] tower,

    input  wire        clk_eth,
    input  wire        reset_eth,
    output wire        start_request,
    output reg  [15:0] start_event = 16'd0,
    input  wire        start_ack,
    output wire        done_request,
    input  wire        done_ack,
    input  wire        write_stall,         // the scrubber takes the write port this cycle
    output wire        write_enable,        // word held, written unless stalled
    output wire [7:0]  write_index,         // word 0 to 159
    output wire [15:0] write_word           // {em, hadronic}
);
    localparam [1:0] IDLE = 2'd0, JOIN = 2'd1, STREAM = 2'd2;
    localparam [1:0] WAIT = 2'd0, REQUEST = 2'd1, READ = 2'd2, DONE = 2'd3;

    // RESET BRIDGES
    wire any_reset = reset_link | reset_eth;
    wire [2:0] link_release, eth_release;
    wire link_hold, eth_hold;

    link_fifo_bridge link_bridge (.clk(clk_link), .set(any_reset), .release_copies(link_release));
    link_fifo_bridge eth_bridge (.clk(clk_eth), .set(any_reset), .release_copies(eth_release));
    link_fifo_hold link_hold_end (.clk(clk_link), .set(any_reset), .release_copies(link_release), .hold(link_hold));
    link_fifo_hold eth_hold_end (.clk(clk_eth), .set(any_reset), .release_copies(eth_release), .hold(eth_hold));

    // LINK SIDE STATE
    // {phase, cycle since the first head, started, present, tower counts,
    // published towers, pace}
    wire [1:0]  phase;
    wire [7:0]  cycle;
    wire [3:0]  started, present;
    wire [27:0] count;
    wire [6:0]  published;
    wire [19:0] lead;                       // towers of each link not yet published
    reg  [19:0] lead_next;
    reg  [3:0]  ready_next;
    wire        advance_next;
    wire        advance;
    wire [1:0]  phase_next;
    wire [7:0]  cycle_next;
    wire [3:0]  started_next, present_next;
    reg  [27:0] count_next;
    wire [6:0]  published_next;

    tmr_reg #(.WIDTH(74)) link_register (
        .clk(clk_link),
        .reset(link_hold),
        .load(1'b1),
        .next({phase_next, cycle_next, started_next, present_next, count_next, published_next, advance_next,
               lead_next}),
        .value({phase, cycle, started, present, count, published, advance, lead})
    );

    // HEADS
    wire first_head = phase == IDLE && |frame_start;
    wire [3:0] heads = phase == IDLE ? frame_start :
                       phase == JOIN ? frame_start & ~started : 4'd0;
    wire [3:0] joined_now = started | heads;
    wire join_end = phase == JOIN && (joined_now == 4'hF || cycle == WINDOW - 1);
    wire deadline = phase == STREAM && cycle == DEADLINE;

    // TOWERS
    // A tower is taken from a link that has its head in this event, while
    // the join is open or while the link is still counted present.
    reg  [3:0] capture;
    wire       finish = advance && published == 7'd79;
    integer j;

    always @* begin
        for (j = 0; j < 4; j = j + 1) begin
            capture[j] = tower_valid[j] && started[j] && !heads[j] && count[7*j +: 7] < 7'd80
                         && (phase == JOIN || (phase == STREAM && present[j]));
            count_next[7*j +: 7] = heads[j] ? 7'd0 :
                                   capture[j] ? count[7*j +: 7] + 7'd1 : count[7*j +: 7];
            lead_next[5*j +: 5] = heads[j] ? 5'd0 :
                                  lead[5*j +: 5] + {4'd0, capture[j]} - {4'd0, advance && present[j]};
            ready_next[j] = !present_next[j] || lead_next[5*j +: 5] != 5'd0;
        end
    end

    // The publish decision is registered, and a tower is published at most
    // every second cycle
    assign advance_next = phase_next == STREAM && &ready_next && published_next < 7'd80 && !advance;

    assign phase_next = first_head ? JOIN : join_end ? STREAM : finish ? IDLE : phase;
    assign cycle_next = phase == IDLE ? 8'd0 : cycle == 8'hFF ? cycle : cycle + 8'd1;
    assign started_next = finish ? 4'd0 : joined_now;
    assign present_next = finish || deadline ? 4'd0 : join_end ? joined_now : present;
    assign published_next = finish ? 7'd0 : advance ? published + 7'd1 : published;

    // TOWER FILES
    // Each link's bytes wait here, indexed by tower, until every present
    // link of the column has passed that tower. A link that is absent for
    // the event has zero written as each tower is published.
    wire [3:0]  entry;                      // tower read on clk_eth
    wire [31:0] file_out;
    reg  [15:0] event_number = 16'd0;
    genvar g;

    generate
        for (g = 0; g < 4; g = g + 1) begin : link
            reg [7:0] file [0:15];
            wire [3:0] place = capture[g] ? count[7*g +: 4] : published[3:0];

            always @(posedge clk_link)
                if (capture[g] || (advance && !present[g]))
                    file[place] <= capture[g] ? tower[8*g +: 8] : 8'd0;

            assign file_out[8*g +: 8] = file[entry];
        end
    endgenerate

    always @(posedge clk_link)
        if (first_head)
            event_number <= frame_start[0] ? frame_event[15:0] :
                            frame_start[1] ? frame_event[31:16] :
                            frame_start[2] ? frame_event[47:32] : frame_event[63:48];

    // POINTERS
    wire [5:0]  head_gray, tower_gray;
    wire [17:0] head_copies, tower_copies;

    link_fifo_pointer head_pointer (
        .clk(clk_link),
        .reset(link_hold),
        .advance(first_head),
        .gray(head_gray),
        .copies(head_copies)
    );

    link_fifo_pointer tower_pointer (
        .clk(clk_link),
        .reset(link_hold),
        .advance(advance),
        .gray(tower_gray),
        .copies(tower_copies)
    );

    // ETHERNET SIDE
    wire [5:0] head_seen, tower_seen, head_read, tower_read, tower_read_binary;
    wire [1:0] read_phase;
    wire [6:0] taken;                       // towers taken in this event
    wire       holding, second;

    link_fifo_sync head_sync (.clk(clk_eth), .copies(head_copies), .seen(head_seen));
    link_fifo_sync tower_sync (.clk(clk_eth), .copies(tower_copies), .seen(tower_seen));
    link_fifo_binary read_binary (.gray(tower_read), .binary(tower_read_binary));

    wire new_event = read_phase == WAIT && head_read != head_seen;
    wire release_word = holding && second && !write_stall;
    wire take = read_phase == READ && tower_read != tower_seen && taken < 7'd80
                && (!holding || release_word);
    wire all_taken = read_phase == READ && taken == 7'd80 && !holding;

    wire [1:0] read_phase_next = new_event ? REQUEST :
                                 read_phase == REQUEST && start_ack ? READ :
                                 all_taken ? DONE :
                                 read_phase == DONE && done_ack ? WAIT : read_phase;

    tmr_reg #(.WIDTH(11)) eth_register (
        .clk(clk_eth),
        .reset(eth_hold),
        .load(1'b1),
        .next({read_phase_next,
               read_phase == REQUEST ? 7'd0 : take ? taken + 7'd1 : taken,
               take || (holding && !release_word),
               holding && !write_stall ? !second : second}),
        .value({read_phase, taken, holding, second})
    );

    link_fifo_pointer head_read_pointer (
        .clk(clk_eth),
        .reset(eth_hold),
        .advance(new_event),
        .gray(head_read),
        .copies()
    );

    link_fifo_pointer tower_read_pointer (
        .clk(clk_eth),
        .reset(eth_hold),
        .advance(take),
        .gray(tower_read),
        .copies()
    );

    // The four bytes of a tower are registered here, the first register on
    // this clock after the tower files
    reg [31:0] bytes = 32'd0;
    assign entry = tower_read_binary[3:0];

    always @(posedge clk_eth) begin
        if (take)
            bytes <= file_out;
        if (new_event)
            start_event <= event_number;
    end

    assign start_request = read_phase == REQUEST;
    assign done_request = read_phase == DONE;
    assign write_enable = holding;
    assign write_index = {taken - 7'd1, second};
    assign write_word = second ? {bytes[15:8], bytes[31:24]} : {bytes[7:0], bytes[23:16]};
endmodule
