// Scrubber of the 32 coefficient RAMs through the scrub ports of both link sides.
module coeff_scrubber #(
    parameter WAIT_LIMIT = 128                  // clk_hk cycles a write-back may wait for its window
) (
    input  wire          clk,                   // clk_hk
    input  wire          reset,

    // SCRUB PORTS
    output wire [1:0]    scrub_request,         // side s
    output wire [15:0]   scrub_unit,
    output wire          scrub_write,
    output wire          scrub_bank,
    output wire [6:0]    scrub_tower,
    output reg  [35:0]   scrub_write_code = 36'd0,
    input  wire [1:0]    scrub_done,
    input  wire [71:0]   read_code,             // coeff_read_code of side s in [36s+35:36s]

    // UNITS
    input  wire [31:0]   coeff_quiet,           // clk_link of each side
    input  wire [31:0]   bank_in_use,           // clk_link of each side
    output wire [31:0]   bank_seen,
    input  wire          left_present,
    input  wire          right_present,
    input  wire          coeff_pending,

    // HOST BUS
    input  wire          host_request,          // coeff_request of the register file
    input  wire [31:0]   unit_request,
    input  wire          unit_write,
    input  wire          unit_bank,
    input  wire [6:0]    unit_tower,

    // COUNTS
    output reg           corrected = 1'b0,      // single-bit error seen by a scrub read
    output reg           uncorrectable = 1'b0,  // double-bit word found
    output reg           fixed = 1'b0,          // corrected word written back
    output reg           pass_done = 1'b0
);

    localparam [1:0] READ = 2'd0, CHECK = 2'd1, HOLD = 2'd2, WRITE = 2'd3;
    localparam [7:0] WAIT_LAST = WAIT_LIMIT - 1;

    // UNIT STATUS CROSSINGS
    wire [31:0] quiet_seen;

    sync_bits #(.WIDTH(32)) quiet_crossing (.clk(clk), .in(coeff_quiet), .out(quiet_seen));
    sync_bits #(.WIDTH(32)) bank_crossing (.clk(clk), .in(bank_in_use), .out(bank_seen));

    // SCRUBBER STATE
    // {state, entry, cancelled, age, waited}. The entry is {side, unit, bank,
    // tower}, tower fastest. The corrected codeword is datapath, because a
    // write-back spoilt by an upset is only a new single-bit error.
    wire [1:0]  state;
    wire [12:0] entry;
    wire        cancelled;
    wire [1:0]  age;                            // clk_hk cycles since the held unit's window opened
    wire [7:0]  waited;
    reg  [1:0]  state_next;
    reg  [12:0] entry_next;
    reg         cancelled_next;
    reg  [1:0]  age_next;
    reg  [7:0]  waited_next;

    tmr_reg #(.WIDTH(26)) state_register (
        .clk(clk),
        .reset(reset),
        .load(1'b1),
        .next({state_next, entry_next, cancelled_next, age_next, waited_next}),
        .value({state, entry, cancelled, age, waited})
    );

    wire       side = entry[12];
    wire [4:0] unit = entry[12:8];
    wire       bank = entry[7];
    wire [6:0] tower = entry[6:0];

    // HELD ENTRY
    wire [15:0] side_requests = side ? unit_request[31:16] : unit_request[15:0];
    wire        host_writes_entry = unit_request[unit] && unit_write && unit_bank == bank && unit_tower == tower;
    wire        host_idle = !host_request && side_requests == 16'd0;
    wire        quiet = quiet_seen[unit];
    wire        present = side ? right_present : left_present;
    wire        read_by_link = tower < 7'd80 && (coeff_pending || bank == bank_seen[unit]);

    // A write-back that needs the window is issued only in the first three
    // cycles after the synchronized quiet rises, with the host bus idle. The
    // sequencer then takes it at once, and both halves are written by the
    // sixth cycle of a window that lasts at least eight.
    wire window_open = !present || !read_by_link || (quiet && age != 2'd3);
    wire may_write = host_idle && window_open;

    // CHECK
    reg  [35:0] code = 36'd0;
    wire [28:0] data;
    wire        code_corrected, code_uncorrectable;
    wire [35:0] repaired;

    secded_decode decoder (.code(code), .data(data), .corrected(code_corrected), .uncorrectable(code_uncorrectable));
    secded_encode encoder (.data(data), .code(repaired));

    always @* begin
        state_next = state;
        entry_next = entry;
        cancelled_next = cancelled || host_writes_entry;
        age_next = !quiet ? 2'd0 : (age == 2'd3) ? 2'd3 : age + 2'd1;
        waited_next = waited;

        case (state)
            READ:
                if (scrub_done[side])
                    state_next = CHECK;

            CHECK: begin
                age_next = quiet ? 2'd3 : 2'd0;
                waited_next = 8'd0;
                if (code_corrected && !cancelled_next)
                    state_next = HOLD;
                else begin
                    state_next = READ;
                    entry_next = entry + 13'd1;
                    cancelled_next = 1'b0;
                end
            end

            HOLD:
                if (cancelled_next || waited == WAIT_LAST) begin
                    state_next = READ;
                    entry_next = entry + 13'd1;
                    cancelled_next = 1'b0;
                end else if (may_write)
                    state_next = WRITE;
                else
                    waited_next = waited + 8'd1;

            default:
                if (scrub_done[side]) begin
                    state_next = READ;
                    entry_next = entry + 13'd1;
                    cancelled_next = 1'b0;
                end
        endcase
    end

    // PORT REQUEST
    wire requesting = state == READ || state == WRITE;

    assign scrub_request = {requesting && side, requesting && !side};
    assign scrub_unit = 16'd1 << unit[3:0];
    assign scrub_write = state == WRITE;
    assign scrub_bank = bank;
    assign scrub_tower = tower;

    always @(posedge clk) begin
        if (state == READ && scrub_done[side])
            code <= side ? read_code[71:36] : read_code[35:0];
        if (state == CHECK)
            scrub_write_code <= repaired;
    end

    // COUNTS
    always @(posedge clk) begin
        corrected <= !reset && state == CHECK && code_corrected;
        uncorrectable <= !reset && state == CHECK && code_uncorrectable;
        fixed <= !reset && state == WRITE && scrub_done[side];
        pass_done <= !reset && entry_next == 13'd0 && entry == 13'h1FFF;
    end

endmodule
