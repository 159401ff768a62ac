`timescale 1ns / 1ps

// Link FIFO crossing between unrelated, drifting clocks with a reset of each side alone.
module tb_link_fifo;

    reg clk_write = 1'b0;
    reg clk_read = 1'b0;
    reg reset_write = 1'b1;
    reg reset_read = 1'b1;
    real read_half = 6.685;

    always #5 clk_write = !clk_write;
    initial begin
        #1.3;
        forever #(read_half) clk_read = !clk_read;
    end

    // Read clock wanders between 74.3 and 75.6 MHz
    initial forever begin
        #2000 read_half = 6.61;
        #2000 read_half = 6.685;
        #2000 read_half = 6.73;
    end

    // DUT
    reg        write_enable = 1'b0;
    reg [17:0] write_data = 18'd0;
    reg        read_enable = 1'b0;
    wire [17:0] read_data;
    wire       empty;
    wire       read_corrected, read_uncorrectable;

    link_fifo dut (
        .clk_write(clk_write),
        .reset_write(reset_write),
        .write_enable(write_enable),
        .write_data(write_data),
        .clk_read(clk_read),
        .reset_read(reset_read),
        .read_enable(read_enable),
        .read_data(read_data),
        .empty(empty),
        .read_corrected(read_corrected),
        .read_uncorrectable(read_uncorrectable)
    );

    // CHECK BOOKKEEPING
    integer errors = 0;
    reg [8*24-1:0] break_name;
    reg planted = 1'b0;
    reg broken_data = 1'b0, broken_first = 1'b0, broken_hold = 1'b0, broken_count = 1'b0;
    reg broken_depth = 1'b0, broken_pulse = 1'b0;

    initial begin
        if ($value$plusargs("break=%s", break_name)) begin
            planted = (break_name != "none");
            broken_data  = (break_name == "data");
            broken_first = (break_name == "first");
            broken_hold  = (break_name == "hold");
            broken_count = (break_name == "count");
            broken_depth = (break_name == "depth");
            broken_pulse = (break_name == "pulse");
        end
    end

    task fail;
        input [8*64-1:0] message;
        begin
            errors = errors + 1;
            if (errors < 20)
                $display("FAIL %0t: %0s", $time, message);
            // A planted fault needs only its first catch
            if (planted) begin
                $display("FAIL tb_link_fifo: planted fault caught");
                $finish;
            end
        end
    endtask

    // SCOREBOARD
    // Entries accepted by the write side, cleared when either reset asserts
    reg [17:0] queue [0:65535];
    reg        spoiled [0:65535];           // two bits flipped in the stored word
    integer head = 0, tail = 0;
    integer popped = 0, pushed = 0, first_pops = 0;

    reg just_pushed = 1'b0;

    always @(posedge clk_write) begin
        just_pushed = dut.core.push;
        if (dut.core.push) begin
            queue[tail[15:0]] = write_data;
            spoiled[tail[15:0]] = 1'b0;
            tail = tail + 1;
            pushed = pushed + 1;
        end
    end

    // UPSETS
    // While inject is set, every seventh stored word gets one bit flipped and
    // every thirteenth two, just after its write.
    reg inject = 1'b0;
    integer singles = 0, doubles = 0, fixed_pulses = 0, broken_pulses = 0;
    integer flip_a, flip_b;
    reg [5:0] stored_at;

    // The RAM word of the entry written last is the Gray pointer before the current one
    function [5:0] gray_before(input [5:0] gray);
        reg [5:0] binary;
        integer index;
        begin
            binary[5] = gray[5];
            for (index = 4; index >= 0; index = index - 1)
                binary[index] = binary[index + 1] ^ gray[index];
            binary = binary - 6'd1;
            gray_before = binary ^ (binary >> 1);
        end
    endfunction

    always @(negedge clk_write)
        if (inject && just_pushed) begin
            stored_at = gray_before(dut.core.write_gray);
            flip_a = {$random} % 24;
            flip_b = (flip_a + 1 + {$random} % 23) % 24;
            if ((tail % 13) == 0) begin
                dut.core.storage.memory[stored_at] = dut.core.storage.memory[stored_at] ^ (24'd1 << flip_a) ^ (24'd1 << flip_b);
                spoiled[(tail - 1) & 16'hFFFF] = 1'b1;
                doubles = doubles + 1;
            end else if ((tail % 7) == 0) begin
                dut.core.storage.memory[stored_at] = dut.core.storage.memory[stored_at] ^ (24'd1 << flip_a);
                singles = singles + 1;
            end
        end

    always @(posedge clk_read) begin
        if (read_corrected)
            fixed_pulses = fixed_pulses + 1;
        if (read_uncorrectable)
            broken_pulses = broken_pulses + 1;
    end

    always @(posedge clk_read) begin
        if (dut.core.read_hold && (!empty || broken_hold))
            fail("read port open during reset");
        if (read_enable && !empty) begin
            if (head == tail)
                fail("entry read that was never written");
            else if (!spoiled[head[15:0]] &&
                     read_data !== (queue[head[15:0]] ^ ((broken_data && popped == 500) ? 18'd1 : 18'd0)))
                fail("entry data or order");
            head = head + 1;
            popped = popped + 1;
        end
    end

    always @(posedge reset_write or posedge reset_read)
        head = tail;

    // TRAFFIC
    reg traffic = 1'b1;
    reg [17:0] sequence_number = 18'd0;

    always @(posedge clk_write) begin
        write_enable <= traffic && ({$random} % 8 < 5);
        if (dut.core.push)
            sequence_number = sequence_number + 1;
        write_data <= {$random} ^ {sequence_number, 6'd0};
    end

    always @(posedge clk_read)
        read_enable <= traffic && ({$random} % 8 < 6);

    // SEQUENCE
    integer round;

    task write_reset_alone;
        begin
            @(posedge clk_write);
            reset_write <= 1'b1;
            repeat (3) @(posedge clk_write);
            reset_write <= 1'b0;
            // Write in the first cycle after the write side leaves reset
            @(negedge dut.core.write_hold);
            force write_enable = 1'b1;
            @(posedge clk_write);
            if (dut.core.push === broken_first)
                fail("write refused in the first cycle after reset");
            first_pops = first_pops + 1;
            #1 release write_enable;
        end
    endtask

    task read_reset_alone;
        begin
            @(posedge clk_read);
            reset_read <= 1'b1;
            repeat (2) @(posedge clk_read);
            reset_read <= 1'b0;
            // Read in the first cycle after the read side leaves reset
            @(negedge dut.core.read_hold);
            force read_enable = 1'b1;
            @(posedge clk_read);
            #1 release read_enable;
        end
    endtask

    initial begin
        repeat (4) @(posedge clk_read);
        reset_write <= 1'b0;
        reset_read <= 1'b0;

        for (round = 0; round < 30; round = round + 1) begin
            repeat (200 + ($random & 255)) @(posedge clk_write);
            case (round % 3)
                0: write_reset_alone;
                1: read_reset_alone;
                default: begin
                    // Both, overlapping
                    @(posedge clk_write);
                    reset_write <= 1'b1;
                    repeat (2) @(posedge clk_read);
                    reset_read <= 1'b1;
                    @(posedge clk_write);
                    reset_write <= 1'b0;
                    repeat (3) @(posedge clk_read);
                    reset_read <= 1'b0;
                end
            endcase
        end

        // Drain, then every accepted entry since the last reset must have been read
        traffic = 1'b0;
        repeat (40) @(posedge clk_read);
        force read_enable = 1'b1;
        repeat (40) @(posedge clk_read);
        release read_enable;
        if (head != tail + (broken_count ? 1 : 0) || !empty)
            fail("entries left behind");

        // Depth with the reader stopped. Writes in every cycle fill all 32
        // words and the four places behind the RAM (its output, the code
        // register, the head and the second entry).
        // Writes in every other cycle, as the link makes them, stop one word
        // short because the full flag is early.
        pushed = 0;
        force read_enable = 1'b0;
        force write_enable = 1'b1;
        repeat (200) @(posedge clk_write);
        release write_enable;
        write_enable <= 1'b0;
        repeat (10) @(posedge clk_write);
        if (pushed != 36 + (broken_depth ? 1 : 0))
            fail("FIFO does not hold 36 entries");
        $display("entries held with the reader stopped, writes in every cycle: %0d", pushed);
        force read_enable = 1'b1;
        repeat (80) @(posedge clk_read);
        release read_enable;
        if (!empty || head != tail)
            fail("full FIFO not drained");

        pushed = 0;
        force read_enable = 1'b0;
        repeat (100) begin
            force write_enable = 1'b1;
            @(posedge clk_write);
            force write_enable = 1'b0;
            @(posedge clk_write);
        end
        release write_enable;
        write_enable <= 1'b0;
        repeat (10) @(posedge clk_write);
        if (pushed != 35)
            fail("FIFO does not hold 35 entries written every other cycle");
        $display("entries held with the reader stopped, writes every other cycle: %0d", pushed);
        force read_enable = 1'b1;
        repeat (80) @(posedge clk_read);
        release read_enable;
        if (!empty || head != tail)
            fail("full FIFO not drained");

        // Upsets in the stored words, with no reset so that every entry is read
        inject = 1'b1;
        traffic = 1'b1;
        repeat (6000) @(posedge clk_write);
        inject = 1'b0;
        traffic = 1'b0;
        repeat (40) @(posedge clk_read);
        force read_enable = 1'b1;
        repeat (80) @(posedge clk_read);
        release read_enable;
        if (head != tail || !empty)
            fail("entries left behind after the upsets");
        $display("single upsets %0d, corrected pulses %0d, double upsets %0d, uncorrectable pulses %0d",
                 singles, fixed_pulses, doubles, broken_pulses);
        if (fixed_pulses != singles + (broken_pulse ? 1 : 0) || broken_pulses != doubles || singles < 100)
            fail("corrected or uncorrectable pulse count");

        $display("pushed %0d, popped %0d, first-cycle writes %0d", pushed, popped, first_pops);
        if (popped < 3000)
            fail("too little traffic");
        if (errors == 0)
            $display("PASS tb_link_fifo");
        else
            $display("FAIL tb_link_fifo: %0d errors", errors);
        $finish;
    end

endmodule
