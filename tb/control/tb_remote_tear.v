// Remote register reads through the SPI pins with the returning word's data bits arriving after its tag bits.
`timescale 1ps / 1ps

module tb_remote_tear;

    localparam HK_PERIOD    = 19997;        // 50 MHz oscillator, slightly off
    localparam ALG_PERIOD   = 13331;        // 75 MHz
    localparam LEFT_PERIOD  = 10007;
    localparam RIGHT_PERIOD = 9991;
    localparam SCK_HALF     = 50000;        // 10 MHz SCK
    localparam PAIRS        = 216;

    localparam [31:0] READ_POINT_VALUE  = 32'h2C7B_013A;
    localparam [31:0] LINK_STATUS_VALUE = 32'h0000_8001;

    // Data bits of the crossing word lag its tag bits by skew_low_ps to
    // skew_high_ps, stepped from one read pair to the next. The late plant
    // delays them past the echo by more than a clk_alg and a clk_hk cycle,
    // which the crossing does not allow for, so the bench must fail.
    integer skew_low_ps, skew_high_ps;
    reg [8*16-1:0] plant;
    initial begin
        if (!$value$plusargs("plant=%s", plant)) plant = "none";
        if (!$value$plusargs("skew_low_ps=%d", skew_low_ps)) skew_low_ps = 500;
        if (!$value$plusargs("skew_high_ps=%d", skew_high_ps)) skew_high_ps = 2000;
        if (plant == "late") begin
            skew_low_ps = 40000;
            skew_high_ps = 60000;
        end
    end

    // CLOCKS AND RESETS
    reg clk_hk = 1'b0, clk_alg = 1'b0, clk_link_left = 1'b0, clk_link_right = 1'b0;
    always #(HK_PERIOD / 2) clk_hk = ~clk_hk;
    initial #3100 forever #(ALG_PERIOD / 2) clk_alg = ~clk_alg;
    initial #1700 forever #(LEFT_PERIOD / 2) clk_link_left = ~clk_link_left;
    initial #900 forever #(RIGHT_PERIOD / 2) clk_link_right = ~clk_link_right;

    reg  hk_reset_request = 1'b1;
    wire reset_hk, reset_alg, reset_link_left, reset_link_right;

    reset_sync hk_reset_sync (.clk(clk_hk), .reset_in(hk_reset_request), .reset(reset_hk));
    reset_sync alg_reset_sync (.clk(clk_alg), .reset_in(reset_hk), .reset(reset_alg));
    reset_sync left_reset_sync (.clk(clk_link_left), .reset_in(reset_hk), .reset(reset_link_left));
    reset_sync right_reset_sync (.clk(clk_link_right), .reset_in(reset_hk), .reset(reset_link_right));

    integer errors = 0;

    task fail(input [8*64-1:0] what);
        begin
            errors = errors + 1;
            $display("FAIL %0s at %0t", what, $time);
        end
    endtask

    // DEVICES UNDER TEST
    wire        read_request, write_request, read_valid, length_error;
    wire [14:0] bus_address;
    wire [31:0] bus_write_data, bus_read_data;
    wire [143:0] staged_set, active_set;
    wire [3:0]  staged_accept_latency, active_accept_latency;
    wire [15:0] target_event, coeff_target;
    wire        config_pending, coeff_bank_new, coeff_pending;
    wire [7:0]  read_margin;
    wire        control_reset_alg, control_reset_link_left, control_reset_link_right;
    wire        control_reset_eth, control_realign, control_measure;
    wire        coeff_request, coeff_write, coeff_bank;
    wire [4:0]  coeff_unit;
    wire [6:0]  coeff_tower;
    wire [28:0] coeff_write_data;
    wire [431:0] staged_set_copies;
    wire [11:0] staged_accept_latency_copies;
    wire [47:0] target_event_copies, coeff_target_copies;
    wire [2:0]  config_pending_copies, coeff_bank_new_copies, coeff_pending_copies;
    wire [23:0] read_margin_copies;
    wire        ext_request, ext_write;
    wire [14:0] ext_address;
    wire [31:0] ext_write_data;

    reg  [15:0] event_number = 16'h1234;
    always @(posedge clk_alg) event_number <= event_number + 16'd1;

    reg  spi_sck = 1'b0, spi_cs_n = 1'b1, spi_mosi = 1'b0;
    wire spi_miso;

    spi_slave slave (
        .clk(clk_hk), .reset(reset_hk),
        .spi_sck(spi_sck), .spi_cs_n(spi_cs_n), .spi_mosi(spi_mosi), .spi_miso(spi_miso),
        .read_request(read_request), .write_request(write_request),
        .address(bus_address), .write_data(bus_write_data),
        .read_valid(read_valid), .read_data(bus_read_data),
        .length_error(length_error)
    );

    register_file #(.MAP_STEP_WIDTH(6)) registers (
        .clk(clk_hk), .reset(reset_hk),
        .read_request(read_request), .write_request(write_request),
        .address(bus_address), .write_data(bus_write_data),
        .read_valid(read_valid), .read_data(bus_read_data),
        .length_error(length_error),
        .clk_alg(clk_alg), .reset_alg(reset_alg),
        .event_number(event_number), .offset_pending(1'b0),
        .read_point(READ_POINT_VALUE[7:0]), .read_point_valid(READ_POINT_VALUE[8]),
        .event_offset(READ_POINT_VALUE[31:16]),
        .link_status(LINK_STATUS_VALUE),
        .crc_error(32'd0), .event_mismatch(32'd0), .fifo_slip(1'b0),
        .map_corrected(6'd0), .map_uncorrectable(6'd0),
        .fifo_corrected(32'd0), .fifo_uncorrectable(32'd0),
        .list_corrected(4'd0), .list_uncorrectable(4'd0),
        .latency_settled(1'b1),
        .lane_set(144'd0),
        .clk_link_left(clk_link_left), .reset_link_left(reset_link_left),
        .coeff_corrected_left(16'd0), .coeff_uncorrectable_left(16'd0),
        .clk_link_right(clk_link_right), .reset_link_right(reset_link_right),
        .coeff_corrected_right(16'd0), .coeff_uncorrectable_right(16'd0),
        .coeff_corrected_scrub(1'b0), .coeff_uncorrectable_scrub(1'b0),
        .scrub_fixed(1'b0), .scrub_pass(1'b0), .unit_bank_seen(32'd0),
        .status(9'h169), .link_aligned(32'hFFFF_FFFF), .eye(544'd0),
        .staged_set(staged_set), .active_set(active_set),
        .staged_accept_latency(staged_accept_latency), .active_accept_latency(active_accept_latency),
        .target_event(target_event), .config_pending(config_pending),
        .read_margin(read_margin),
        .coeff_bank_new(coeff_bank_new), .coeff_target(coeff_target), .coeff_pending(coeff_pending),
        .staged_set_copies(staged_set_copies), .staged_accept_latency_copies(staged_accept_latency_copies),
        .target_event_copies(target_event_copies), .config_pending_copies(config_pending_copies),
        .read_margin_copies(read_margin_copies), .coeff_bank_new_copies(coeff_bank_new_copies),
        .coeff_target_copies(coeff_target_copies), .coeff_pending_copies(coeff_pending_copies),
        .control_reset_alg(control_reset_alg), .control_reset_link_left(control_reset_link_left),
        .control_reset_link_right(control_reset_link_right), .control_reset_eth(control_reset_eth),
        .control_realign(control_realign), .control_measure(control_measure),
        .coeff_request(coeff_request), .coeff_write(coeff_write), .coeff_unit(coeff_unit),
        .coeff_bank(coeff_bank), .coeff_tower(coeff_tower), .coeff_write_data(coeff_write_data),
        .coeff_read_data(29'd0), .coeff_corrected(1'b0),
        .coeff_uncorrectable(1'b0), .coeff_done(1'b0),
        .ext_request(ext_request), .ext_write(ext_write), .ext_address(ext_address),
        .ext_write_data(ext_write_data), .ext_read_valid(1'b0), .ext_read_data(32'd0)
    );

    // LATE DATA BITS
    // The first flop of the answer's synchronizer is forced to what it
    // would capture with the 32 data bits of the held word delayed against
    // its tag and echo bits, as unequal routes between the two clocks can
    // deliver them.
    integer    skew_ps = 500;
    reg [31:0] data_late = 32'd0;
    reg [40:0] captured = 41'd0;

    always @(registers.alg_read.held[31:0])
        data_late <= #(skew_ps) registers.alg_read.held[31:0];

    always @(posedge clk_hk)
        captured <= {registers.alg_read.echo, registers.alg_read.held[39:32], data_late};

    initial force registers.alg_read.answer_crossing.meta = captured;

    // SPI MASTER
    reg [63:0] received;

    task spi_transfer(input [63:0] sent);
        integer b;
        begin
            received = 64'd0;
            spi_cs_n = 1'b0;
            for (b = 55; b >= 0; b = b - 1) begin
                spi_mosi = sent[b];
                #(SCK_HALF);
                spi_sck = 1'b1;
                received = {received[62:0], spi_miso};
                #(SCK_HALF);
                spi_sck = 1'b0;
            end
            #(SCK_HALF);
            spi_cs_n = 1'b1;
            spi_mosi = 1'b0;
            #(2 * SCK_HALF);
        end
    endtask

    reg [31:0] read_value;

    task spi_read(input [14:0] address);
        begin
            spi_transfer({8'd0, 1'b1, address, 8'd0, 32'd0});
            read_value = received[31:0];
        end
    endtask

    // READ PAIRS
    // Each pair reads READ_POINT and then LINK_STATUS at once. The start of
    // each pair moves by 1.37 ns, so the pairs cover every phase of clk_alg
    // against clk_hk many times over.
    integer pair, torn = 0, same = 0;

    initial begin
        #200000;
        hk_reset_request = 1'b0;
        #2000000;
        for (pair = 0; pair < PAIRS; pair = pair + 1) begin
            skew_ps = skew_low_ps + (skew_high_ps - skew_low_ps) * (pair % 4) / 3;
            #(1370 * (pair % 37));
            spi_read(15'h0006);
            if (read_value !== READ_POINT_VALUE) begin
                fail("READ_POINT read wrong");
                $display("     pair %0d skew %0d ps: READ_POINT %h", pair, skew_ps, read_value);
            end
            spi_read(15'h0008);
            if (read_value === READ_POINT_VALUE)
                same = same + 1;
            if (read_value !== LINK_STATUS_VALUE) begin
                torn = torn + 1;
                fail("LINK_STATUS read wrong");
                $display("     pair %0d skew %0d ps: LINK_STATUS %h, expected %h", pair, skew_ps, read_value,
                         LINK_STATUS_VALUE);
            end
        end
        $display("%0d read pairs, data bits %0d to %0d ps late: %0d LINK_STATUS reads wrong, %0d of them READ_POINT's value",
                 PAIRS, skew_low_ps, skew_high_ps, torn, same);
        if (errors == 0)
            $display("TEST PASSED tb_remote_tear");
        else
            $display("TEST FAILED tb_remote_tear: %0d errors", errors);
        $finish;
    end

endmodule
