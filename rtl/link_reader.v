// Lockstep reader of the 32 link FIFOs with head checks and the link status word.
module link_reader #(
    parameter [7:0] TRAILER_STEP = 8'd126,
    parameter [7:0] PARK_STEP = 8'd110          // 150 - FIFO_SPAN, earliest step a hunt keeps a head
) (
    input  wire          clk,
    input  wire          reset,
    input  wire [7:0]    phase,
    input  wire          read_start,
    input  wire          drain,
    input  wire          drain_to_head,
    input  wire          arrival_clear,
    input  wire          arrival_capture,
    input  wire [15:0]   event_number,
    input  wire          offset_pending,
    input  wire [4:0]    reference_link,
    input  wire [31:0]   included,

    // link FIFOs
    output wire [31:0]   fifo_read_enable,
    input  wire [575:0]  fifo_read_data,
    input  wire [31:0]   fifo_empty,

    // event control
    output reg  [255:0]  arrival_phase,
    output reg  [31:0]   arrival_fresh,
    output wire          busy,
    output wire          head_check,
    output wire [15:0]   reference_number,
    output wire          reference_ok,
    output reg           majority_mismatch,
    output wire          status_valid,
    output wire [31:0]   status_word,

    // map writer
    output reg           tower_step,
    output reg  [6:0]    tower_index,
    output reg  [351:0]  towers,

    // counter pulses
    output reg  [31:0]   crc_error,
    output reg  [31:0]   event_mismatch,
    output reg           fifo_slip
);

    // SEQUENCE
    // The heads are taken with read_start, towers follow from step 2 at two
    // pops in every three cycles, and the trailers are taken at TRAILER_STEP.
    wire [7:0] step;
    wire [1:0] pace;
    wire [6:0] index;
    wire       tower_now, trailer_now, last_step, window_open, park_now;

    wire [7:0] step_next = read_start ? 8'd1 : (step == 8'd0 || last_step) ? 8'd0 : step + 8'd1;
    wire [6:0] index_next = (step == 8'd1) ? 7'd0 : index + {6'd0, tower_now};
    wire [1:0] pace_next = (step == 8'd1 || pace == 2'd2) ? 2'd0 : pace + 2'd1;

    // Every step decode that a pop depends on is decided a cycle ahead, so
    // that the pops toward the FIFOs start from a vote and not from a compare.
    tmr_reg #(.WIDTH(23)) sequence_register (
        .clk(clk), .reset(reset), .load(1'b1),
        .next({step_next, index_next, pace_next,
               step_next >= 8'd2 && index_next < 7'd80 && pace_next != 2'd2,
               step_next == TRAILER_STEP, step_next != 8'd0, step_next == TRAILER_STEP + 1,
               step_next != 8'd0 && step_next != TRAILER_STEP + 1, step_next >= PARK_STEP}),
        .value({step, index, pace, tower_now, trailer_now, busy, last_step, window_open, park_now})
    );

    assign head_check = (step == 8'd1);
    assign status_valid = last_step;

    wire head_step = read_start;
    wire window_now = window_open || head_step;

    // ENTRY TYPES
    reg [31:0] head_visible, tower_visible, trailer_visible;
    reg [15:0] head_number [0:31];

    always @* begin : entry_types
        integer link;
        for (link = 0; link < 32; link = link + 1) begin
            head_visible[link] = !fifo_empty[link] && fifo_read_data[18*link+16 +: 2] == 2'b10;
            tower_visible[link] = !fifo_empty[link] && fifo_read_data[18*link+16 +: 2] == 2'b00;
            trailer_visible[link] = !fifo_empty[link] && fifo_read_data[18*link+16 +: 2] == 2'b01;
            head_number[link] = fifo_read_data[18*link +: 16];
        end
    end

    // Heads are registered every cycle, which keeps read_start off 528 enables,
    // and checked only in the cycle after the head step.
    reg [15:0] taken_number [0:31];
    reg [31:0] taken;
    reg [15:0] reference_taken;
    reg        reference_seen;

    always @(posedge clk) begin : take_heads
        integer link;
        for (link = 0; link < 32; link = link + 1) begin
            taken_number[link] <= head_number[link];
            taken[link] <= head_visible[link];
        end
        if (head_step) begin
            reference_taken <= head_number[reference_link];
            reference_seen <= head_visible[reference_link];
        end
    end

    assign reference_number = reference_taken;
    assign reference_ok = reference_seen;

    wire [15:0] expected = offset_pending ? reference_number : event_number;

    // POPS
    // A link whose head is not at the output at read_start has slipped. It is
    // emptied for the rest of the read window, so that its next head is on
    // time at the next read point. A head that shows from PARK_STEP on is
    // kept, because it can be the next event's head of a link that arrives
    // up to FIFO_SPAN cycles before R. Emptying it too would leave such a
    // link out of step for good.
    reg  [31:0] hunting;
    wire [31:0] slip_now = head_step ? ~head_visible : 32'd0;
    wire [31:0] hunt_now = hunting | slip_now;
    wire [31:0] live = ~hunt_now;

    wire [31:0] pop_tower = tower_now ? (tower_visible & live) : 32'd0;
    wire [31:0] pop_trailer = trailer_now ? (trailer_visible & live) : 32'd0;
    wire [31:0] pop_hunting = window_now ? (hunting & ~fifo_empty & ~(park_now ? head_visible : 32'd0)) : 32'd0;
    wire [31:0] pop_settled = ~hunting & ((head_step ? ~fifo_empty : 32'd0) | (tower_now ? tower_visible : 32'd0) | (trailer_now ? trailer_visible : 32'd0));
    wire [31:0] pop_drain = busy ? 32'd0 : drain ? ~fifo_empty : drain_to_head ? ~fifo_empty & ~head_visible : 32'd0;

    // At read_start every link that is not empty pops, its head or, after a
    // slip, the first entry it hunts through. This folded form of the head,
    // tower, trailer and hunt pops is the same function in fewer terms.
    assign fifo_read_enable = reset ? 32'd0 : (pop_hunting | pop_settled | pop_drain);

    // HEAD ARRIVAL
    reg [31:0] head_seen;

    always @(posedge clk) begin : arrivals
        integer link;
        head_seen <= reset ? 32'd0 : head_visible;
        for (link = 0; link < 32; link = link + 1)
            if (arrival_capture && head_visible[link] && !head_seen[link])
                arrival_phase[8*link +: 8] <= phase;
        if (reset || arrival_clear)
            arrival_fresh <= 32'd0;
        else if (arrival_capture)
            arrival_fresh <= arrival_fresh | (head_visible & ~head_seen);
    end

    // STATUS
    reg [31:0] slipped, faulted;
    reg [31:0] mismatch_checked, mismatch_found;
    reg        check_counts, check_found;
    reg [5:0]  checked_count, found_count;

    wire [31:0] head_wrong;

    genvar g;
    generate
        for (g = 0; g < 32; g = g + 1) begin : compare
            assign head_wrong[g] = taken[g] && taken_number[g] != expected;
        end
    endgenerate

    reg  [31:0] trailer_good, trailer_complete;

    always @* begin : trailer_fields
        integer link;
        for (link = 0; link < 32; link = link + 1) begin
            trailer_good[link] = fifo_read_data[18*link];
            trailer_complete[link] = fifo_read_data[18*link+1];
        end
    end

    always @(posedge clk) begin
        if (reset || read_start) begin
            hunting <= reset ? 32'd0 : slip_now;
            slipped <= reset ? 32'd0 : slip_now;
        end else begin
            hunting <= last_step ? 32'd0 : hunt_now & {32{busy}};
            slipped <= slipped | slip_now;
        end
    end

    // The fault flags clear in the cycle after the status step or a reset
    // rather than at read_start. Nothing sets them in between and the status
    // word is only taken at the status step, so the word is the same, and the
    // clear comes from local flops instead of read_start.
    reg [1:0] clear_status;

    (* keep *) always @(posedge clk)
        clear_status[0] <= reset || last_step;
    (* keep *) always @(posedge clk)
        clear_status[1] <= reset || last_step;

    // A wrong number, an underflow, an incomplete frame and a CRC error reach
    // the status word only through one OR, so a single flag per link holds them.
    wire [31:0] frame_fault = (head_check ? head_wrong : 32'd0)
                            | (tower_now ? live & ~tower_visible : 32'd0)
                            | (trailer_now ? live & ~(trailer_visible & trailer_complete & trailer_good) : 32'd0);

    always @(posedge clk) begin : accumulate
        integer half;
        for (half = 0; half < 2; half = half + 1)
            if (clear_status[half])
                faulted[16*half +: 16] <= 16'd0;
            else
                faulted[16*half +: 16] <= faulted[16*half +: 16] | frame_fault[16*half +: 16];
    end

    assign status_word = ~included | slipped | faulted;

    // Majority of wrong heads among the included links asks for a new offset.
    always @(posedge clk) begin
        if (reset) begin
            check_counts <= 1'b0;
            check_found <= 1'b0;
            checked_count <= 6'd0;
            found_count <= 6'd0;
            majority_mismatch <= 1'b0;
        end else begin
            check_counts <= head_check && !offset_pending;
            check_found <= check_counts;
            checked_count <= population(mismatch_checked);
            found_count <= population(mismatch_found);
            majority_mismatch <= step == 8'd3 && check_found && ({found_count, 1'b0} > {1'b0, checked_count});
        end
    end

    always @(posedge clk) begin
        mismatch_checked <= taken & included;
        mismatch_found <= head_wrong & included;
    end

    function [5:0] population;
        input [31:0] vector;
        integer position;
        begin
            population = 6'd0;
            for (position = 0; position < 32; position = position + 1)
                population = population + vector[position];
        end
    endfunction

    // TOWERS AND PULSES
    always @(posedge clk) begin
        if (reset) begin
            tower_step <= 1'b0;
            crc_error <= 32'd0;
            event_mismatch <= 32'd0;
            fifo_slip <= 1'b0;
        end else begin
            tower_step <= tower_now;
            crc_error <= pop_trailer & ~trailer_good;
            event_mismatch <= head_check ? head_wrong : 32'd0;
            fifo_slip <= |(slip_now & included);
        end
    end

    // The writer takes the towers only after a tower step, so they need no
    // reset, and a link that does not pop clears its own towers through the
    // flops' synchronous reset instead of a select.
    always @(posedge clk) begin : tower_read
        integer link;
        tower_index <= index;
        for (link = 0; link < 32; link = link + 1)
            if (!pop_tower[link])
                towers[11*link +: 11] <= 11'd0;
            else
                towers[11*link +: 11] <= fifo_read_data[18*link +: 11];
    end

endmodule
