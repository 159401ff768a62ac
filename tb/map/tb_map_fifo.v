`timescale 1ns / 1ps
// Read side of one link FIFO as the map core sees it: visibility delay, pop rate and depth.
module tb_map_fifo;

    reg clk_write = 1'b0;
    reg clk_read = 1'b0;
    reg reset = 1'b1;

    always #5 clk_write = !clk_write;
    initial begin
        #2.1;
        forever #6.667 clk_read = !clk_read;
    end

    reg        write_enable = 1'b0;
    reg [17:0] write_data = 18'd0;
    reg        read_enable = 1'b0;
    wire [17:0] read_data;
    wire       empty, read_corrected, read_uncorrectable;

    link_fifo dut (
        .clk_write(clk_write), .reset_write(reset), .write_enable(write_enable), .write_data(write_data),
        .clk_read(clk_read), .reset_read(reset), .read_enable(read_enable), .read_data(read_data),
        .empty(empty), .read_corrected(read_corrected), .read_uncorrectable(read_uncorrectable)
    );

    reg [8*16-1:0] inject_name;
    integer errors = 0;

    initial
        if (!$value$plusargs("inject=%s", inject_name)) inject_name = "none";

    task fail;
        input [8*64-1:0] message;
        begin
            errors = errors + 1;
            if (errors <= 10)
                $display("ERROR %0t: %0s", $time, message);
        end
    endtask

    // CYCLE COUNT AND ORDER
    integer read_cycle = 0;
    integer written = 0, popped = 0;

    always @(posedge clk_read)
        read_cycle <= read_cycle + 1;

    always @(posedge clk_write)
        if (dut.core.push)
            written <= written + 1;

    always @(posedge clk_read)
        if (read_enable && !empty) begin
            if (read_data !== popped[17:0])
                fail("entry out of order");
            popped = popped + 1;
        end

    // The planted fault blocks one fetch in every four, as a FIFO with three
    // places would after a run of pops.
    always @(negedge clk_read)
        if (inject_name == "slow" && read_cycle % 4 == 0)
            force dut.core.fetch = 1'b0;
        else
            release dut.core.fetch;

    // VISIBILITY
    // A single entry written into an empty FIFO must show 4 to 6 read cycles
    // after the read edge that follows its write, whatever the clock phase.
    real written_at;
    integer shown_after, shortest = 100, longest = 0, trial;

    task write_one;
        begin
            @(posedge clk_write);
            write_enable <= 1'b1;
            write_data <= written[17:0];
            @(posedge clk_write);
            write_enable <= 1'b0;
            written_at = $realtime;
        end
    endtask

    integer first_cycle, burst, gaps;

    initial begin
        repeat (10) @(posedge clk_read);
        reset = 1'b0;
        repeat (20) @(posedge clk_read);

        for (trial = 0; trial < 40; trial = trial + 1) begin
            #(0.37 * trial);
            write_one;
            @(posedge clk_read);
            first_cycle = read_cycle;
            while (empty)
                @(posedge clk_read);
            shown_after = read_cycle - first_cycle + 1;
            if (shown_after < shortest) shortest = shown_after;
            if (shown_after > longest) longest = shown_after;
            @(negedge clk_read) read_enable = 1'b1;
            @(negedge clk_read) read_enable = 1'b0;
            repeat (5) @(posedge clk_read);
        end
        $display("visible after %0d to %0d read cycles", shortest, longest);
        if (shortest < 4 || longest > 6)
            fail("entry not visible 4 to 6 cycles after its write");

        // DEPTH AND POP RATE
        // Fill with the reader stopped, writing every other link cycle as
        // the link does, then pop in every cycle. The full FIFO must give an
        // entry in every read cycle until the writes are all taken.
        repeat (100) begin
            @(posedge clk_write) write_enable <= 1'b1;
            write_data <= written[17:0];
            @(posedge clk_write) write_enable <= 1'b0;
        end
        repeat (10) @(posedge clk_read);
        $display("entries held with the reader stopped, writes every other cycle: %0d", written - popped);
        if (written - popped != 35)
            fail("FIFO does not hold 35 entries written every other cycle");
        burst = written - popped;
        gaps = 0;
        @(negedge clk_read) read_enable = 1'b1;
        repeat (burst) begin
            @(posedge clk_read);
            if (empty)
                gaps = gaps + 1;
        end
        @(negedge clk_read) read_enable = 1'b0;
        repeat (10) @(posedge clk_read);
        @(negedge clk_read) read_enable = 1'b1;
        repeat (20) @(posedge clk_read);
        @(negedge clk_read) read_enable = 1'b0;
        $display("read cycles without an entry while popping the full FIFO: %0d", gaps);
        if (gaps != 0)
            fail("full FIFO does not deliver an entry in every cycle");
        if (popped != written)
            fail("entries left behind");

        $display("test fifo inject %0s: written %0d popped %0d errors %0d", inject_name, written, popped, errors);
        if (errors == 0)
            $display("PASS");
        else
            $display("FAIL");
        $finish;
    end

    initial begin
        #200000;
        $display("ERROR watchdog expired");
        $display("FAIL");
        $finish;
    end

endmodule
