// Behavioural models of the cells in the netlist of sorter_top that Yosys does not simulate.
module DP16KD #(
    parameter DATA_WIDTH_A = 18,
    parameter DATA_WIDTH_B = 18,
    parameter REGMODE_A = "NOREG",
    parameter REGMODE_B = "NOREG",
    parameter RESETMODE = "SYNC",
    parameter ASYNC_RESET_RELEASE = "SYNC",
    parameter CSDECODE_A = "0b000",
    parameter CSDECODE_B = "0b000",
    parameter WRITEMODE_A = "NORMAL",
    parameter WRITEMODE_B = "NORMAL",
    parameter CLKAMUX = "CLKA",
    parameter CLKBMUX = "CLKB",
    parameter GSR = "ENABLED",
    parameter INITVAL_00 = 320'h0,
    parameter INITVAL_01 = 320'h0,
    parameter INITVAL_02 = 320'h0,
    parameter INITVAL_03 = 320'h0,
    parameter INITVAL_04 = 320'h0,
    parameter INITVAL_05 = 320'h0,
    parameter INITVAL_06 = 320'h0,
    parameter INITVAL_07 = 320'h0,
    parameter INITVAL_08 = 320'h0,
    parameter INITVAL_09 = 320'h0,
    parameter INITVAL_0A = 320'h0,
    parameter INITVAL_0B = 320'h0,
    parameter INITVAL_0C = 320'h0,
    parameter INITVAL_0D = 320'h0,
    parameter INITVAL_0E = 320'h0,
    parameter INITVAL_0F = 320'h0,
    parameter INITVAL_10 = 320'h0,
    parameter INITVAL_11 = 320'h0,
    parameter INITVAL_12 = 320'h0,
    parameter INITVAL_13 = 320'h0,
    parameter INITVAL_14 = 320'h0,
    parameter INITVAL_15 = 320'h0,
    parameter INITVAL_16 = 320'h0,
    parameter INITVAL_17 = 320'h0,
    parameter INITVAL_18 = 320'h0,
    parameter INITVAL_19 = 320'h0,
    parameter INITVAL_1A = 320'h0,
    parameter INITVAL_1B = 320'h0,
    parameter INITVAL_1C = 320'h0,
    parameter INITVAL_1D = 320'h0,
    parameter INITVAL_1E = 320'h0,
    parameter INITVAL_1F = 320'h0,
    parameter INITVAL_20 = 320'h0,
    parameter INITVAL_21 = 320'h0,
    parameter INITVAL_22 = 320'h0,
    parameter INITVAL_23 = 320'h0,
    parameter INITVAL_24 = 320'h0,
    parameter INITVAL_25 = 320'h0,
    parameter INITVAL_26 = 320'h0,
    parameter INITVAL_27 = 320'h0,
    parameter INITVAL_28 = 320'h0,
    parameter INITVAL_29 = 320'h0,
    parameter INITVAL_2A = 320'h0,
    parameter INITVAL_2B = 320'h0,
    parameter INITVAL_2C = 320'h0,
    parameter INITVAL_2D = 320'h0,
    parameter INITVAL_2E = 320'h0,
    parameter INITVAL_2F = 320'h0,
    parameter INITVAL_30 = 320'h0,
    parameter INITVAL_31 = 320'h0,
    parameter INITVAL_32 = 320'h0,
    parameter INITVAL_33 = 320'h0,
    parameter INITVAL_34 = 320'h0,
    parameter INITVAL_35 = 320'h0,
    parameter INITVAL_36 = 320'h0,
    parameter INITVAL_37 = 320'h0,
    parameter INITVAL_38 = 320'h0,
    parameter INITVAL_39 = 320'h0,
    parameter INITVAL_3A = 320'h0,
    parameter INITVAL_3B = 320'h0,
    parameter INITVAL_3C = 320'h0,
    parameter INITVAL_3D = 320'h0,
    parameter INITVAL_3E = 320'h0,
    parameter INITVAL_3F = 320'h0
) (
    input  wire DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0,
    input  wire ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0,
    input  wire CEA, OCEA, CLKA, WEA, RSTA, CSA2, CSA1, CSA0,
    output wire DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0,
    input  wire DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0,
    input  wire ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0,
    input  wire CEB, OCEB, CLKB, WEB, RSTB, CSB2, CSB1, CSB0,
    output wire DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0
);

    // MODES
    // Both ports 18 wide, or 36 wide with port A writing DIA and DIB and port
    // B reading onto DOA and DOB. Port B never writes, the chip selects stay
    // at 0b000 and the output resets low, as synthesis ties them; any other
    // use ends the run.
    localparam WIDE = DATA_WIDTH_A == 36;

    initial
        if (!(DATA_WIDTH_A == 18 && DATA_WIDTH_B == 18 || DATA_WIDTH_A == 36 && DATA_WIDTH_B == 36) ||
            CSDECODE_A != "0b000" || CSDECODE_B != "0b000" || CLKAMUX != "CLKA" || CLKBMUX != "CLKB" ||
            REGMODE_A != "NOREG" && REGMODE_A != "OUTREG" || REGMODE_B != "NOREG" && REGMODE_B != "OUTREG") begin
            $display("ERROR DP16KD model: unsupported mode, widths %0d and %0d", DATA_WIDTH_A, DATA_WIDTH_B);
            $finish;
        end

    always @(posedge CLKA or posedge CLKB)
        if (RSTA || RSTB || {CSA2, CSA1, CSA0, CSB2, CSB1, CSB0} != 6'd0 || WEB) begin
            $display("ERROR DP16KD model: output reset, chip select or port B write in use at %0t", $time);
            $finish;
        end

    // CONTENT
    // 1,024 words of 18 bits, INITVAL_nn holding words 16nn to 16nn+15 at a
    // pitch of 20 bits. A 36-bit word w is words 2w (low) and 2w+1 (high).
    reg [17:0] memory [0:1023];

    task load(input [319:0] value, input integer block);
        integer word;
        for (word = 0; word < 16; word = word + 1)
            memory[16 * block + word] = value[20 * word +: 18];
    endtask

    initial begin
        load(INITVAL_00, 0);
        load(INITVAL_01, 1);
        load(INITVAL_02, 2);
        load(INITVAL_03, 3);
        load(INITVAL_04, 4);
        load(INITVAL_05, 5);
        load(INITVAL_06, 6);
        load(INITVAL_07, 7);
        load(INITVAL_08, 8);
        load(INITVAL_09, 9);
        load(INITVAL_0A, 10);
        load(INITVAL_0B, 11);
        load(INITVAL_0C, 12);
        load(INITVAL_0D, 13);
        load(INITVAL_0E, 14);
        load(INITVAL_0F, 15);
        load(INITVAL_10, 16);
        load(INITVAL_11, 17);
        load(INITVAL_12, 18);
        load(INITVAL_13, 19);
        load(INITVAL_14, 20);
        load(INITVAL_15, 21);
        load(INITVAL_16, 22);
        load(INITVAL_17, 23);
        load(INITVAL_18, 24);
        load(INITVAL_19, 25);
        load(INITVAL_1A, 26);
        load(INITVAL_1B, 27);
        load(INITVAL_1C, 28);
        load(INITVAL_1D, 29);
        load(INITVAL_1E, 30);
        load(INITVAL_1F, 31);
        load(INITVAL_20, 32);
        load(INITVAL_21, 33);
        load(INITVAL_22, 34);
        load(INITVAL_23, 35);
        load(INITVAL_24, 36);
        load(INITVAL_25, 37);
        load(INITVAL_26, 38);
        load(INITVAL_27, 39);
        load(INITVAL_28, 40);
        load(INITVAL_29, 41);
        load(INITVAL_2A, 42);
        load(INITVAL_2B, 43);
        load(INITVAL_2C, 44);
        load(INITVAL_2D, 45);
        load(INITVAL_2E, 46);
        load(INITVAL_2F, 47);
        load(INITVAL_30, 48);
        load(INITVAL_31, 49);
        load(INITVAL_32, 50);
        load(INITVAL_33, 51);
        load(INITVAL_34, 52);
        load(INITVAL_35, 53);
        load(INITVAL_36, 54);
        load(INITVAL_37, 55);
        load(INITVAL_38, 56);
        load(INITVAL_39, 57);
        load(INITVAL_3A, 58);
        load(INITVAL_3B, 59);
        load(INITVAL_3C, 60);
        load(INITVAL_3D, 61);
        load(INITVAL_3E, 62);
        load(INITVAL_3F, 63);
    end

    wire [17:0] data_a = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
    wire [17:0] data_b = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};
    wire [13:0] address_a = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0};
    wire [13:0] address_b = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0};

    // PORT A
    // ADA1:0 (18 wide) or ADA3:0 (36 wide) enable the 9-bit bytes of a write
    wire [9:0] word_a = WIDE ? {address_a[13:5], 1'b0} : address_a[13:4];
    reg [17:0] latch_a = 18'd0, output_a = 18'd0;

    always @(posedge CLKA) begin
        if (CEA) begin
            if (WEA) begin
                if (address_a[0]) memory[word_a][8:0] <= data_a[8:0];
                if (address_a[1]) memory[word_a][17:9] <= data_a[17:9];
                if (WIDE && address_a[2]) memory[word_a + 1][8:0] <= data_b[8:0];
                if (WIDE && address_a[3]) memory[word_a + 1][17:9] <= data_b[17:9];
            end
            if (!WIDE && (!WEA || WRITEMODE_A == "READBEFOREWRITE"))
                latch_a <= memory[word_a];
            else if (!WIDE && WRITEMODE_A == "WRITETHROUGH")
                latch_a <= data_a;
        end
        if (OCEA)
            output_a <= latch_a;
    end

    // PORT B
    wire [9:0] word_b = WIDE ? {address_b[13:5], 1'b0} : address_b[13:4];
    reg [35:0] latch_b = 36'd0, output_b = 36'd0;

    always @(posedge CLKB) begin
        if (CEB) begin
            if (WIDE)
                latch_b <= {memory[word_b + 1], memory[word_b]};
            else
                latch_b[17:0] <= memory[word_b];
        end
        if (OCEB)
            output_b <= latch_b;
    end

    // OUTPUTS
    wire [35:0] read_b = REGMODE_B == "OUTREG" ? output_b : latch_b;
    wire [17:0] read_a = WIDE ? read_b[17:0] : REGMODE_A == "OUTREG" ? output_a : latch_a;

    assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} = read_a;
    assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} = WIDE ? read_b[35:18] : read_b[17:0];
endmodule

// Combinational MULT18X18D, the only mode that synthesis uses (no input,
// pipeline or output register)
module MULT18X18D #(
    parameter REG_INPUTA_CLK = "NONE",
    parameter REG_INPUTB_CLK = "NONE",
    parameter REG_INPUTC_CLK = "NONE",
    parameter REG_PIPELINE_CLK = "NONE",
    parameter REG_OUTPUT_CLK = "NONE",
    parameter SOURCEB_MODE = "B_SHIFT",
    parameter MULT_BYPASS = "DISABLED",
    parameter GSR = "ENABLED",
    parameter RESETMODE = "SYNC"
) (
    input  wire A17, A16, A15, A14, A13, A12, A11, A10, A9, A8, A7, A6, A5, A4, A3, A2, A1, A0,
    input  wire B17, B16, B15, B14, B13, B12, B11, B10, B9, B8, B7, B6, B5, B4, B3, B2, B1, B0,
    input  wire C17, C16, C15, C14, C13, C12, C11, C10, C9, C8, C7, C6, C5, C4, C3, C2, C1, C0,
    input  wire SIGNEDA, SIGNEDB, SOURCEA, SOURCEB,
    input  wire CLK0, CLK1, CLK2, CLK3, CE0, CE1, CE2, CE3, RST0, RST1, RST2, RST3,
    input  wire SRIA17, SRIA16, SRIA15, SRIA14, SRIA13, SRIA12, SRIA11, SRIA10, SRIA9, SRIA8, SRIA7, SRIA6, SRIA5, SRIA4, SRIA3, SRIA2, SRIA1, SRIA0,
    input  wire SRIB17, SRIB16, SRIB15, SRIB14, SRIB13, SRIB12, SRIB11, SRIB10, SRIB9, SRIB8, SRIB7, SRIB6, SRIB5, SRIB4, SRIB3, SRIB2, SRIB1, SRIB0,
    output wire SROA17, SROA16, SROA15, SROA14, SROA13, SROA12, SROA11, SROA10, SROA9, SROA8, SROA7, SROA6, SROA5, SROA4, SROA3, SROA2, SROA1, SROA0,
    output wire SROB17, SROB16, SROB15, SROB14, SROB13, SROB12, SROB11, SROB10, SROB9, SROB8, SROB7, SROB6, SROB5, SROB4, SROB3, SROB2, SROB1, SROB0,
    output wire ROA17, ROA16, ROA15, ROA14, ROA13, ROA12, ROA11, ROA10, ROA9, ROA8, ROA7, ROA6, ROA5, ROA4, ROA3, ROA2, ROA1, ROA0,
    output wire ROB17, ROB16, ROB15, ROB14, ROB13, ROB12, ROB11, ROB10, ROB9, ROB8, ROB7, ROB6, ROB5, ROB4, ROB3, ROB2, ROB1, ROB0,
    output wire ROC17, ROC16, ROC15, ROC14, ROC13, ROC12, ROC11, ROC10, ROC9, ROC8, ROC7, ROC6, ROC5, ROC4, ROC3, ROC2, ROC1, ROC0,
    output wire P35, P34, P33, P32, P31, P30, P29, P28, P27, P26, P25, P24, P23, P22, P21, P20, P19, P18, P17, P16, P15, P14, P13, P12, P11, P10, P9, P8, P7, P6, P5, P4, P3, P2, P1, P0,
    output wire SIGNEDP
);
    initial
        if (REG_INPUTA_CLK != "NONE" || REG_INPUTB_CLK != "NONE" || REG_PIPELINE_CLK != "NONE" ||
            REG_OUTPUT_CLK != "NONE" || MULT_BYPASS != "DISABLED") begin
            $display("ERROR MULT18X18D model: unsupported mode");
            $finish;
        end

    wire [17:0] a = {A17, A16, A15, A14, A13, A12, A11, A10, A9, A8, A7, A6, A5, A4, A3, A2, A1, A0};
    wire [17:0] b = {B17, B16, B15, B14, B13, B12, B11, B10, B9, B8, B7, B6, B5, B4, B3, B2, B1, B0};
    wire signed [36:0] product = $signed({SIGNEDA & a[17], a}) * $signed({SIGNEDB & b[17], b});

    assign {P35, P34, P33, P32, P31, P30, P29, P28, P27, P26, P25, P24, P23, P22, P21, P20, P19, P18, P17, P16, P15, P14, P13, P12, P11, P10, P9, P8, P7, P6, P5, P4, P3, P2, P1, P0} = product[35:0];
    assign SIGNEDP = SIGNEDA | SIGNEDB;
    assign {ROA17, ROA16, ROA15, ROA14, ROA13, ROA12, ROA11, ROA10, ROA9, ROA8, ROA7, ROA6, ROA5, ROA4, ROA3, ROA2, ROA1, ROA0} = a;
    assign {ROB17, ROB16, ROB15, ROB14, ROB13, ROB12, ROB11, ROB10, ROB9, ROB8, ROB7, ROB6, ROB5, ROB4, ROB3, ROB2, ROB1, ROB0} = b;
    assign {ROC17, ROC16, ROC15, ROC14, ROC13, ROC12, ROC11, ROC10, ROC9, ROC8, ROC7, ROC6, ROC5, ROC4, ROC3, ROC2, ROC1, ROC0} = {C17, C16, C15, C14, C13, C12, C11, C10, C9, C8, C7, C6, C5, C4, C3, C2, C1, C0};
    assign {SROA17, SROA16, SROA15, SROA14, SROA13, SROA12, SROA11, SROA10, SROA9, SROA8, SROA7, SROA6, SROA5, SROA4, SROA3, SROA2, SROA1, SROA0} = a;
    assign {SROB17, SROB16, SROB15, SROB14, SROB13, SROB12, SROB11, SROB10, SROB9, SROB8, SROB7, SROB6, SROB5, SROB4, SROB3, SROB2, SROB1, SROB0} = b;
endmodule

// Tristate driver that synthesis leaves for mdio
module \$_TBUF_ (input A, input E, output Y);
    assign Y = E ? A : 1'bz;
endmodule
