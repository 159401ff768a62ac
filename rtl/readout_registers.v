// Readout registers and counters on the register extension bus.
module readout_registers (
    input  wire        clk,                 // clk_hk
    input  wire        reset,
    input  wire        ext_request,
    input  wire        ext_write,
    input  wire [14:0] ext_address,
    input  wire [31:0] ext_write_data,
    output reg         ext_read_valid = 1'b0,
    output reg  [31:0] ext_read_data = 32'd0,

    // COUNTS, already in this domain
    input  wire [71:0] count_seen,          // running count of each source, 0xB0 to 0xB8 and 0xC3 to 0xC5

    // SLOTS
    input  wire [4:0]  free_slots,
    output reg         readout_busy = 1'b1,

    // MAC CONFIGURATION
    output wire [47:0] mac_source,
    output wire [47:0] mac_dest,
    output wire [31:0] ip_source,
    output wire [31:0] ip_dest,
    output wire [15:0] udp_source,
    output wire [15:0] udp_dest,
    output wire        phy_reset_n,

    // MDIO
    output reg         mdio_start = 1'b0,
    output wire        mdio_read,
    output wire [4:0]  mdio_phy,
    output wire [4:0]  mdio_register,
    output wire [15:0] mdio_write_data,
    input  wire        mdio_busy,
    input  wire [15:0] mdio_read_data
);
    wire write = ext_request && ext_write && !reset;
    wire read = ext_request && !ext_write && !reset;

    // CONFIGURATION
    wire        control;
    wire [4:0]  busy_level;
    wire [15:0] source_high, dest_high;
    wire [31:0] source_low, dest_low, source_ip, dest_ip, ports;
    wire [26:0] mdio_command;

    tmr_reg #(.WIDTH(1)) control_register (
        .clk(clk), .reset(reset), .load(write && ext_address == 15'h0030),
        .next(ext_write_data[0]), .value(control));
    tmr_reg #(.WIDTH(5), .RESET_VALUE(5'd9)) busy_level_register (
        .clk(clk), .reset(reset), .load(write && ext_address == 15'h0031),
        .next(ext_write_data[4:0]), .value(busy_level));
    tmr_reg #(.WIDTH(16), .RESET_VALUE(16'h0200)) source_high_register (
        .clk(clk), .reset(reset), .load(write && ext_address == 15'h0032),
        .next(ext_write_data[15:0]), .value(source_high));
    tmr_reg #(.WIDTH(32), .RESET_VALUE(32'h0000_0001)) source_low_register (
        .clk(clk), .reset(reset), .load(write && ext_address == 15'h0033),
        .next(ext_write_data), .value(source_low));
    tmr_reg #(.WIDTH(16), .RESET_VALUE(16'hFFFF)) dest_high_register (
        .clk(clk), .reset(reset), .load(write && ext_address == 15'h0034),
        .next(ext_write_data[15:0]), .value(dest_high));
    tmr_reg #(.WIDTH(32), .RESET_VALUE(32'hFFFF_FFFF)) dest_low_register (
        .clk(clk), .reset(reset), .load(write && ext_address == 15'h0035),
        .next(ext_write_data), .value(dest_low));
    tmr_reg #(.WIDTH(32), .RESET_VALUE(32'hC0A8_0002)) source_ip_register (
        .clk(clk), .reset(reset), .load(write && ext_address == 15'h0036),
        .next(ext_write_data), .value(source_ip));
    tmr_reg #(.WIDTH(32), .RESET_VALUE(32'hC0A8_0001)) dest_ip_register (
        .clk(clk), .reset(reset), .load(write && ext_address == 15'h0037),
        .next(ext_write_data), .value(dest_ip));
    tmr_reg #(.WIDTH(32), .RESET_VALUE(32'hC350_C350)) ports_register (
        .clk(clk), .reset(reset), .load(write && ext_address == 15'h0038),
        .next(ext_write_data), .value(ports));

    // A write while the master is busy is ignored
    wire mdio_write = write && ext_address == 15'h0039 && !mdio_busy;

    tmr_reg #(.WIDTH(27)) mdio_register_copy (
        .clk(clk), .reset(reset), .load(mdio_write),
        .next({ext_write_data[31], ext_write_data[25:16], ext_write_data[15:0]}),
        .value(mdio_command));

    always @(posedge clk)
        mdio_start <= mdio_write;

    assign mac_source = {source_high, source_low};
    assign mac_dest = {dest_high, dest_low};
    assign ip_source = source_ip;
    assign ip_dest = dest_ip;
    assign udp_source = ports[31:16];
    assign udp_dest = ports[15:0];
    assign phy_reset_n = control;
    assign mdio_read = mdio_command[26];
    assign mdio_phy = mdio_command[25:21];
    assign mdio_register = mdio_command[20:16];
    assign mdio_write_data = mdio_command[15:0];

    // BUSY
    // A clk_eth reset frees every slot, so it is no cause of busy
    always @(posedge clk)
        readout_busy <= reset || free_slots <= busy_level;

    // FEWEST FREE SLOTS
    // The read's own cycle counts, since the free count beside it is taken
    // in that cycle.
    reg [4:0] fewest = 5'd22;
    wire status_read = read && ext_address == 15'h003A;
    wire [4:0] fewest_now = free_slots < fewest ? free_slots : fewest;

    always @(posedge clk)
        if (reset || status_read)
            fewest <= free_slots;
        else if (free_slots < fewest)
            fewest <= free_slots;

    // COUNTERS
    // Twelve 16-bit counters that saturate and clear on any write. One adder
    // serves them in turn and adds what each source's running count moved
    // since the counter's last turn. A source brings at most three events a
    // cycle, so twelve cycles move its count by at most 36 of 64.
    reg  [15:0] counter [0:11];
    reg  [5:0]  last [0:11];
    reg  [3:0]  turn = 4'd0;
    reg  [3:0]  counter_index;
    reg         counter_here;
    wire [5:0]  seen = count_seen[6*turn +: 6];
    wire [5:0]  fresh = seen - last[turn];
    wire [16:0] sum = {1'b0, counter[turn]} + {11'd0, fresh};
    integer n;

    always @* begin
        counter_here = 1'b1;
        counter_index = 4'd0;
        if (ext_address >= 15'h00B0 && ext_address <= 15'h00B8)
            counter_index = ext_address[3:0];
        else if (ext_address >= 15'h00C3 && ext_address <= 15'h00C5)
            counter_index = ext_address[3:0] + 4'd6;
        else
            counter_here = 1'b0;
    end

    always @(posedge clk) begin
        turn <= turn == 4'd11 ? 4'd0 : turn + 4'd1;
        for (n = 0; n < 12; n = n + 1)
            if (reset || (write && counter_here && counter_index == n[3:0])) begin
                counter[n] <= 16'd0;
                last[n] <= count_seen[6*n +: 6];
            end else if (turn == n[3:0]) begin
                counter[n] <= sum[16] ? 16'hFFFF : sum[15:0];
                last[n] <= seen;
            end
    end

    // READS
    // Only addresses owned here answer, one cycle after the request. A
    // counter answers in its turn at the adder, at most twelve cycles later.
    reg       counter_wanted = 1'b0;
    reg [3:0] wanted_index = 4'd0;

    always @(posedge clk) begin
        ext_read_valid <= 1'b0;
        if (read && counter_here) begin
            counter_wanted <= 1'b1;
            wanted_index <= counter_index;
        end else if (reset || (counter_wanted && turn == wanted_index))
            counter_wanted <= 1'b0;

        if (counter_wanted && turn == wanted_index && !reset) begin
            ext_read_valid <= 1'b1;
            ext_read_data <= {16'd0, counter[turn]};
        end else if (read) begin
            ext_read_valid <= !counter_here;
            case (ext_address)
                15'h0030: ext_read_data <= {31'd0, control};
                15'h0031: ext_read_data <= {27'd0, busy_level};
                15'h0032: ext_read_data <= {16'd0, source_high};
                15'h0033: ext_read_data <= source_low;
                15'h0034: ext_read_data <= {16'd0, dest_high};
                15'h0035: ext_read_data <= dest_low;
                15'h0036: ext_read_data <= source_ip;
                15'h0037: ext_read_data <= dest_ip;
                15'h0038: ext_read_data <= ports;
                15'h0039: ext_read_data <= {mdio_busy, 15'd0, mdio_read_data};
                15'h003A: ext_read_data <= {19'd0, fewest_now, 3'd0, free_slots};
                default: ext_read_valid <= 1'b0;
            endcase
        end
    end
endmodule
