// Reset and clock-crossing blocks shared by every domain.

// Asynchronous assert, synchronous release.
module reset_sync #(
    parameter STAGES = 3
) (
    input  wire clk,
    input  wire reset_in,               // asynchronous, active high
    output wire reset
);
    (* async_reg *) reg [STAGES-1:0] chain = {STAGES{1'b1}};

    always @(posedge clk or posedge reset_in)
        if (reset_in)
            chain <= {STAGES{1'b1}};
        else
            chain <= {chain[STAGES-2:0], 1'b0};

    assign reset = chain[STAGES-1];
endmodule

// Two-flop synchronizer, one per bit.
// The flops have no reset so that a reset of the receiving domain cannot
// create an edge that the sender never made.
module sync_bits #(
    parameter WIDTH = 1
) (
    input  wire             clk,
    input  wire [WIDTH-1:0] in,
    output wire [WIDTH-1:0] out
);
    (* async_reg *) reg [WIDTH-1:0] meta = {WIDTH{1'b0}};
    (* async_reg *) reg [WIDTH-1:0] stable = {WIDTH{1'b0}};

    always @(posedge clk) begin
        meta <= in;
        stable <= meta;
    end

    assign out = stable;
endmodule

// Bit-by-bit synchronizer for a quasi-static vector, updated as a whole.
// The output only takes a value that two consecutive synchronized samples
// agree on. A vector that changes at most once every three destination
// cycles shows a mix of old and new bits in one sample at most, so the
// output is always either the old or the new vector, never a blend.
module sync_stable #(
    parameter WIDTH = 1
) (
    input  wire             clk,
    input  wire [WIDTH-1:0] in,
    output reg  [WIDTH-1:0] out = {WIDTH{1'b0}}
);
    wire [WIDTH-1:0] sample;
    reg  [WIDTH-1:0] previous = {WIDTH{1'b0}};

    sync_bits #(.WIDTH(WIDTH)) bits (.clk(clk), .in(in), .out(sample));

    always @(posedge clk) begin
        previous <= sample;
        if (sample == previous)
            out <= sample;
    end
endmodule

// Toggle synchronizer for single-cycle pulses.
// Pulses must be at least four destination cycles apart. The toggle and the
// receiving flops are never reset, so a reset on either side cannot make a
// false pulse. A pulse that arrives during either reset is dropped.
module pulse_sync (
    input  wire clk_source,
    input  wire reset_source,
    input  wire pulse_in,
    input  wire clk_destination,
    input  wire reset_destination,
    output wire pulse_out
);
    reg toggle = 1'b0;
    (* async_reg *) reg [1:0] meta = 2'b00;
    reg last = 1'b0;

    always @(posedge clk_source)
        if (pulse_in && !reset_source)
            toggle <= ~toggle;

    always @(posedge clk_destination) begin
        meta <= {meta[0], toggle};
        last <= meta[1];
    end

    assign pulse_out = (meta[1] ^ last) && !reset_destination;
endmodule

// Binary to Gray and back.
module gray_encode #(
    parameter WIDTH = 16
) (
    input  wire [WIDTH-1:0] binary,
    output wire [WIDTH-1:0] gray
);
    assign gray = binary ^ (binary >> 1);
endmodule

module gray_decode #(
    parameter WIDTH = 16
) (
    input  wire [WIDTH-1:0] gray,
    output reg  [WIDTH-1:0] binary
);
    integer i;

    always @(*) begin
        binary[WIDTH-1] = gray[WIDTH-1];
        for (i = WIDTH - 2; i >= 0; i = i - 1)
            binary[i] = binary[i+1] ^ gray[i];
    end
endmodule

// Counter value crossing through a registered Gray code.
// The filter on the receiving side also makes a jump of the source value
// safe, for example a reload after realignment, as long as the value then
// holds for three destination cycles.
module gray_sync #(
    parameter WIDTH = 16
) (
    input  wire             clk_source,
    input  wire [WIDTH-1:0] value_in,
    input  wire             clk_destination,
    output reg  [WIDTH-1:0] value_out = {WIDTH{1'b0}}
);
    wire [WIDTH-1:0] gray_next, gray_crossed, decoded;
    reg  [WIDTH-1:0] gray_source = {WIDTH{1'b0}};

    gray_encode #(.WIDTH(WIDTH)) encode (.binary(value_in), .gray(gray_next));

    always @(posedge clk_source)
        gray_source <= gray_next;

    sync_stable #(.WIDTH(WIDTH)) crossing (
        .clk(clk_destination),
        .in(gray_source),
        .out(gray_crossed)
    );

    gray_decode #(.WIDTH(WIDTH)) decode (.gray(gray_crossed), .binary(decoded));

    always @(posedge clk_destination)
        value_out <= decoded;
endmodule

// Event counting across domains at up to one event per source cycle.
// The source counter runs free and is never cleared, and the destination
// reports how far it moved since the last cycle, so a clear or a reset on
// the destination side needs no handshake back to the source.
module count_sync #(
    parameter WIDTH = 6
) (
    input  wire             clk_source,
    input  wire             reset_source,
    input  wire             pulse_in,
    input  wire             clk_destination,
    input  wire             reset_destination,
    output wire [WIDTH-1:0] delta
);
    reg  [WIDTH-1:0] count = {WIDTH{1'b0}};
    wire [WIDTH-1:0] gray_next, gray_crossed, count_crossed;
    reg  [WIDTH-1:0] gray_source = {WIDTH{1'b0}};
    reg  [WIDTH-1:0] count_previous = {WIDTH{1'b0}};

    // SOURCE
    always @(posedge clk_source)
        if (pulse_in && !reset_source)
            count <= count + 1'b1;

    gray_encode #(.WIDTH(WIDTH)) encode (.binary(count), .gray(gray_next));

    always @(posedge clk_source)
        gray_source <= gray_next;

    // DESTINATION
    sync_bits #(.WIDTH(WIDTH)) crossing (
        .clk(clk_destination),
        .in(gray_source),
        .out(gray_crossed)
    );

    gray_decode #(.WIDTH(WIDTH)) decode (.gray(gray_crossed), .binary(count_crossed));

    always @(posedge clk_destination)
        count_previous <= count_crossed;

    assign delta = reset_destination ? {WIDTH{1'b0}} : count_crossed - count_previous;
endmodule

// Triplicated register crossing copy by copy.
// Each copy passes its own two flops and the receiving domain votes, so an
// upset in one copy never reaches the voted value on either side. The flops
// carry the copy's placement region, and have no reset.
module sync_copies #(
    parameter WIDTH = 1
) (
    input  wire               clk,
    input  wire [3*WIDTH-1:0] copies,           // {c, b, a}
    output wire [WIDTH-1:0]   out
);
    (* async_reg *) reg [WIDTH-1:0] meta_a = {WIDTH{1'b0}}, sync_a = {WIDTH{1'b0}};
    (* async_reg *) reg [WIDTH-1:0] meta_b = {WIDTH{1'b0}}, sync_b = {WIDTH{1'b0}};
    (* async_reg *) reg [WIDTH-1:0] meta_c = {WIDTH{1'b0}}, sync_c = {WIDTH{1'b0}};

    (* keep, tmr_copy = "a" *) always @(posedge clk) begin
        meta_a <= copies[WIDTH-1:0];
        sync_a <= meta_a;
    end
    (* keep, tmr_copy = "b" *) always @(posedge clk) begin
        meta_b <= copies[2*WIDTH-1:WIDTH];
        sync_b <= meta_b;
    end
    (* keep, tmr_copy = "c" *) always @(posedge clk) begin
        meta_c <= copies[3*WIDTH-1:2*WIDTH];
        sync_c <= meta_c;
    end

    assign out = (sync_a & sync_b) | (sync_b & sync_c) | (sync_a & sync_c);
endmodule

// The same crossing with a hold input from the receiving domain, so that the
// voted output can serve as that domain's copy of the state. While hold is
// high both flops of every copy keep their value. The sender must keep the
// vector still from before hold falls until the receiver has seen it fall.
module sync_copies_hold #(
    parameter WIDTH = 1
) (
    input  wire               clk,
    input  wire               hold,
    input  wire [3*WIDTH-1:0] copies,           // {c, b, a}
    output wire [WIDTH-1:0]   out
);
    (* async_reg *) reg [WIDTH-1:0] meta_a = {WIDTH{1'b0}}, sync_a = {WIDTH{1'b0}};
    (* async_reg *) reg [WIDTH-1:0] meta_b = {WIDTH{1'b0}}, sync_b = {WIDTH{1'b0}};
    (* async_reg *) reg [WIDTH-1:0] meta_c = {WIDTH{1'b0}}, sync_c = {WIDTH{1'b0}};

    (* keep, tmr_copy = "a" *) always @(posedge clk)
        if (!hold) begin
            meta_a <= copies[WIDTH-1:0];
            sync_a <= meta_a;
        end
    (* keep, tmr_copy = "b" *) always @(posedge clk)
        if (!hold) begin
            meta_b <= copies[2*WIDTH-1:WIDTH];
            sync_b <= meta_b;
        end
    (* keep, tmr_copy = "c" *) always @(posedge clk)
        if (!hold) begin
            meta_c <= copies[3*WIDTH-1:2*WIDTH];
            sync_c <= meta_c;
        end

    assign out = (sync_a & sync_b) | (sync_b & sync_c) | (sync_a & sync_c);
endmodule

// Quasi-static triplicated vector crossing copy by copy, with the
// agreement filter of sync_stable applied after the vote.
module sync_stable_copies #(
    parameter WIDTH = 1
) (
    input  wire               clk,
    input  wire [3*WIDTH-1:0] copies,           // {c, b, a}
    output reg  [WIDTH-1:0]   out = {WIDTH{1'b0}}
);
    wire [WIDTH-1:0] sample;
    reg  [WIDTH-1:0] previous = {WIDTH{1'b0}};

    sync_copies #(.WIDTH(WIDTH)) crossing (.clk(clk), .copies(copies), .out(sample));

    always @(posedge clk) begin
        previous <= sample;
        if (sample == previous)
            out <= sample;
    end
endmodule

// Event sums crossing domains at any rate.
// The source adds every cycle's step of each channel into its backlog and
// hands all backlogs over at once through one toggle handshake, so the
// destination adds each event once whatever the rate. The handshake runs
// without pause, and an empty backlog hands over zero. The handed values hold
// from their toggle until the toggle has come back, so they are read at
// least two destination cycles after they last changed. The handshake flops
// are never reset. A step during the source reset is dropped, and a sum
// handed over during the destination reset is lost.
module sum_sync #(
    parameter STEP_WIDTH = 4,
    parameter SUM_WIDTH = 10,
    parameter CHANNELS = 1
) (
    input  wire                           clk_source,
    input  wire                           reset_source,
    input  wire [CHANNELS*STEP_WIDTH-1:0] step,           // channel c in [STEP_WIDTH c +: STEP_WIDTH]
    input  wire                           clk_destination,
    input  wire                           reset_destination,
    output wire [CHANNELS*SUM_WIDTH-1:0]  delta
);
    reg  [CHANNELS*SUM_WIDTH-1:0] backlog = {CHANNELS*SUM_WIDTH{1'b0}};
    reg  [CHANNELS*SUM_WIDTH-1:0] handed = {CHANNELS*SUM_WIDTH{1'b0}};
    reg                           request = 1'b0;
    reg                           acknowledge = 1'b0;
    (* async_reg *) reg [1:0] acknowledge_meta = 2'b00;
    (* async_reg *) reg [1:0] request_meta = 2'b00;

    // SOURCE
    wire ready = acknowledge_meta[1] == request;
    wire hand_over = ready;

    always @(posedge clk_source) begin
        acknowledge_meta <= {acknowledge_meta[0], acknowledge};
        if (hand_over) begin
            handed <= backlog;
            request <= ~request;
        end
    end

    genvar channel;

    generate
        for (channel = 0; channel < CHANNELS; channel = channel + 1) begin : sums
            wire [SUM_WIDTH-1:0] taken = reset_source ? {SUM_WIDTH{1'b0}}
                : {{(SUM_WIDTH-STEP_WIDTH){1'b0}}, step[STEP_WIDTH*channel +: STEP_WIDTH]};
            wire [SUM_WIDTH:0]   total = {1'b0, backlog[SUM_WIDTH*channel +: SUM_WIDTH]} + {1'b0, taken};

            always @(posedge clk_source)
                if (hand_over)
                    backlog[SUM_WIDTH*channel +: SUM_WIDTH] <= taken;
                else
                    backlog[SUM_WIDTH*channel +: SUM_WIDTH] <= total[SUM_WIDTH] ? {SUM_WIDTH{1'b1}}
                                                                                : total[SUM_WIDTH-1:0];
        end
    endgenerate

    // DESTINATION
    always @(posedge clk_destination) begin
        request_meta <= {request_meta[0], request};
        acknowledge <= request_meta[1];
    end

    assign delta = (request_meta[1] != acknowledge && !reset_destination) ? handed : {CHANNELS*SUM_WIDTH{1'b0}};
endmodule

// Word read from another domain on request.
// A read toggles the request once the previous one has been echoed. The
// remote domain takes one word for it and echoes the toggle a cycle after
// the word, and the word is answered from the second sample that carries
// the echo of this very request. A word frozen by a stopped clock or from an
// earlier request is never answered, and the data bits' path may be slower
// than the echo's by one remote and one local cycle. The caller keeps the
// selection still from two cycles before start until the answer or the next
// start.
module read_sync #(
    parameter WIDTH = 32
) (
    input  wire             clk,
    input  wire             start,              // pulse, a new read
    output wire             answer,             // pulse, word is the answer
    output wire [WIDTH-1:0] word,

    input  wire             clk_remote,
    input  wire             take,               // the remote word may be taken in this cycle
    input  wire [WIDTH-1:0] value
);
    // REQUESTING SIDE
    reg              request = 1'b0;
    reg              waiting = 1'b0;
    reg              sent = 1'b0;
    wire [WIDTH:0]   seen;                      // {echo, word}
    reg              echo_before = 1'b0;

    wire idle = seen[WIDTH] == request;

    assign answer = waiting && sent && idle && echo_before == request;
    assign word = seen[WIDTH-1:0];

    always @(posedge clk) begin
        echo_before <= seen[WIDTH];
        if (start) begin
            waiting <= 1'b1;
            sent <= 1'b0;
        end else if (answer) begin
            waiting <= 1'b0;
            sent <= 1'b0;
        end else if (waiting && !sent && idle) begin
            request <= ~request;
            sent <= 1'b1;
        end
    end

    // REMOTE SIDE
    wire             request_seen;
    reg              echo = 1'b0;
    reg              taken = 1'b0;
    reg  [WIDTH-1:0] held = {WIDTH{1'b0}};

    sync_bits #(.WIDTH(1)) request_crossing (.clk(clk_remote), .in(request), .out(request_seen));

    wire wanted = request_seen != echo && !taken;

    always @(posedge clk_remote) begin
        taken <= wanted && take;
        if (wanted && take)
            held <= value;
        if (taken)
            echo <= request_seen;
    end

    sync_bits #(.WIDTH(WIDTH + 1)) answer_crossing (.clk(clk), .in({echo, held}), .out(seen));
endmodule
