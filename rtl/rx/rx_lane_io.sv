module rx_lane_io (
    input  logic       pad,
    input  logic       rx_eclk,
    input  logic       rx_clk,
    input  logic       gear_reset,
    input  logic       delay_load,
    input  logic       delay_move,
    input  logic       delay_direction,
    output logic       delay_limit,
    output logic [3:0] rx_bits
);

    logic delayed;

    DELAYF #(
        .DEL_MODE  ("USER_DEFINED"),
        .DEL_VALUE (0)
    ) u_delay (
        .A         (pad),
        .LOADN     (!delay_load),
        .MOVE      (delay_move),
        .DIRECTION (delay_direction),
        .Z         (delayed),
        .CFLAG     (delay_limit)
    );

    IDDRX2F u_gearing (
        .D       (delayed),
        .SCLK    (rx_clk),
        .ECLK    (rx_eclk),
        .RST     (gear_reset),
        .ALIGNWD (1'b0),
        .Q0      (rx_bits[0]),
        .Q1      (rx_bits[1]),
        .Q2      (rx_bits[2]),
        .Q3      (rx_bits[3])
    );

endmodule
