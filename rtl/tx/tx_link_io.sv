module tx_link_io (
    input  logic       tx_clk,
    input  logic       tx_eclk,
    input  logic       gear_reset,
    input  logic [3:0] pair_a_bits,
    input  logic [3:0] pair_b_bits,
    input  logic [3:0] clock_bits,
    output logic       pair_a_pad,
    output logic       pair_b_pad,
    output logic       clock_pad
);

    ODDRX2F u_pair_a (
        .SCLK (tx_clk),
        .ECLK (tx_eclk),
        .RST  (gear_reset),
        .D0   (pair_a_bits[0]),
        .D1   (pair_a_bits[1]),
        .D2   (pair_a_bits[2]),
        .D3   (pair_a_bits[3]),
        .Q    (pair_a_pad)
    );

    ODDRX2F u_pair_b (
        .SCLK (tx_clk),
        .ECLK (tx_eclk),
        .RST  (gear_reset),
        .D0   (pair_b_bits[0]),
        .D1   (pair_b_bits[1]),
        .D2   (pair_b_bits[2]),
        .D3   (pair_b_bits[3]),
        .Q    (pair_b_pad)
    );

    ODDRX2F u_clock (
        .SCLK (tx_clk),
        .ECLK (tx_eclk),
        .RST  (gear_reset),
        .D0   (clock_bits[0]),
        .D1   (clock_bits[1]),
        .D2   (clock_bits[2]),
        .D3   (clock_bits[3]),
        .Q    (clock_pad)
    );

endmodule
