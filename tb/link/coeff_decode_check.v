// The calibration unit's split decode against the shared decoder, for a SAT miter.
module coeff_decode_split (
    input  wire [35:0] code,
    output wire [17:0] data
);
    wire [17:0] entry;
    wire [5:0]  syndrome;
    wire        parity;

    coeff_syndrome split (
        .code(code),
        .entry(entry),
        .syndrome(syndrome),
        .parity(parity)
    );

    coeff_correct correct (
        .entry(entry),
        .syndrome(syndrome),
        .parity(parity),
        .corrected(data)
    );
endmodule

module coeff_decode_whole (
    input  wire [35:0] code,
    output wire [17:0] data
);
    wire [28:0] all_data;

    secded_decode whole (
        .code(code),
        .data(all_data),
        .corrected(),
        .uncorrectable()
    );

    assign data = all_data[17:0];
endmodule
