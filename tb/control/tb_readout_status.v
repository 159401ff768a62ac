// READOUT_STATUS of the readout registers read at every phase of a changing free slot count.
`timescale 1ps / 1ps

module tb_readout_status;

    localparam HK_PERIOD = 19997;

    reg clk = 1'b0;
    always #(HK_PERIOD / 2) clk = ~clk;

    reg [8*16-1:0] plant;
    initial if (!$value$plusargs("plant=%s", plant)) plant = "none";

    integer errors = 0;

    task fail(input [8*64-1:0] what);
        begin
            errors = errors + 1;
            $display("FAIL %0s at %0t", what, $time);
        end
    endtask

    // DEVICE UNDER TEST
    reg         reset = 1'b1;
    reg         ext_request = 1'b0, ext_write = 1'b0;
    reg  [14:0] ext_address = 15'd0;
    reg  [4:0]  free_slots = 5'd22;
    wire        ext_read_valid, readout_busy, phy_reset_n, mdio_start, mdio_read;
    wire [31:0] ext_read_data, ip_source, ip_dest;
    wire [47:0] mac_source, mac_dest;
    wire [15:0] udp_source, udp_dest, mdio_write_data;
    wire [4:0]  mdio_phy, mdio_register;

    readout_registers registers (
        .clk(clk), .reset(reset),
        .ext_request(ext_request), .ext_write(ext_write), .ext_address(ext_address),
        .ext_write_data(32'd0), .ext_read_valid(ext_read_valid), .ext_read_data(ext_read_data),
        .count_seen(72'd0), .free_slots(free_slots), .readout_busy(readout_busy),
        .mac_source(mac_source), .mac_dest(mac_dest), .ip_source(ip_source), .ip_dest(ip_dest),
        .udp_source(udp_source), .udp_dest(udp_dest), .phy_reset_n(phy_reset_n),
        .mdio_start(mdio_start), .mdio_read(mdio_read), .mdio_phy(mdio_phy), .mdio_register(mdio_register),
        .mdio_write_data(mdio_write_data), .mdio_busy(1'b0), .mdio_read_data(16'd0)
    );

    initial
        if (plant == "fewest") force registers.fewest_now = registers.fewest;

    // FREE SLOT COUNT
    // A random walk between 0 and 22 that moves in about half the cycles.
    integer seed = 7;

    always @(posedge clk)
        if (!reset && $random(seed) % 2 == 0) begin
            if ($random(seed) % 2 == 0)
                free_slots <= free_slots == 5'd22 ? 5'd21 : free_slots + 5'd1;
            else
                free_slots <= free_slots == 5'd0 ? 5'd1 : free_slots - 5'd1;
        end

    // READ MODEL
    // A read returns the count of its request cycle and the fewest count
    // from the previous read's request cycle to its own, both included.
    reg [4:0] fewest_model = 5'd22;
    reg [9:0] expected = 10'd0;
    reg       answer_due = 1'b0;
    integer   reads = 0, lower_fewest = 0;

    always @(posedge clk) begin
        answer_due <= ext_request;
        if (ext_request) begin
            expected <= {(free_slots < fewest_model ? free_slots : fewest_model), free_slots};
            fewest_model <= free_slots;
        end else if (free_slots < fewest_model)
            fewest_model <= free_slots;

        if (answer_due) begin
            reads = reads + 1;
            if (!ext_read_valid)
                fail("READOUT_STATUS not answered");
            else if (ext_read_data[12:8] > ext_read_data[4:0]) begin
                if (lower_fewest == 0)
                    $display("     read %h", ext_read_data);
                lower_fewest = lower_fewest + 1;
            end else if (ext_read_data !== {19'd0, expected[9:5], 3'd0, expected[4:0]}) begin
                fail("READOUT_STATUS");
                $display("     read %h expected fewest %0d free %0d", ext_read_data, expected[9:5], expected[4:0]);
            end
        end
    end

    // READS
    // One read every 1 to 40 cycles, so that reads fall at every point of
    // the walk.
    integer i;

    initial begin
        repeat (5) @(posedge clk);
        #1 reset = 1'b0;
        for (i = 0; i < 3000; i = i + 1) begin
            repeat (1 + ($unsigned($random(seed)) % 40)) @(posedge clk);
            #1;
            ext_request = 1'b1;
            ext_address = 15'h003A;
            @(posedge clk);
            #1;
            ext_request = 1'b0;
        end
        repeat (3) @(posedge clk);
        if (lower_fewest != 0)
            fail("fewest free slots above free slots in the same read");
        $display("%0d reads, %0d with fewest above free, %0d errors", reads, lower_fewest, errors);
        if (errors == 0 && reads == 3000)
            $display("TEST PASSED tb_readout_status");
        else
            $display("TEST FAILED tb_readout_status");
        $finish;
    end

endmodule
