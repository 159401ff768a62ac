// DDR output registers of the RGMII transmit interface.
module rgmii_pad (
    input  wire clk_eth,
    input  wire clk_eth90,
    input  wire reset,                          // clk_eth
    input  wire [3:0] txd_rise,                 // clk_eth, leaves on the rising edge
    input  wire [3:0] txd_fall,                 // clk_eth, leaves on the falling edge
    input  wire tx_en,                          // clk_eth
    input  wire tx_error,                       // clk_eth
    output wire [3:0] txd,
    output wire tx_ctl,
    output wire txc
);

    genvar bit_index;

    generate
        for (bit_index = 0; bit_index < 4; bit_index = bit_index + 1) begin : data_bit
            ODDRX1F register (
                .SCLK(clk_eth),
                .RST(reset),
                .D0(txd_rise[bit_index]),
                .D1(txd_fall[bit_index]),
                .Q(txd[bit_index])
            );
        end
    endgenerate

    // TX_CTL carries TX_EN on the rising edge and TX_EN xor TX_ER on the falling edge
    ODDRX1F control_register (
        .SCLK(clk_eth),
        .RST(reset),
        .D0(tx_en),
        .D1(tx_en ^ tx_error),
        .Q(tx_ctl)
    );

    // Transmit clock
    // TXC comes from the 90 degree copy so that its edges sit in the middle of
    // each data half period. Its cell is never reset, so TXC runs through a
    // clk_eth reset and no reset released on clk_eth meets a clk_eth90 edge.
    ODDRX1F clock_register (
        .SCLK(clk_eth90),
        .RST(1'b0),
        .D0(1'b1),
        .D1(1'b0),
        .Q(txc)
    );

endmodule
