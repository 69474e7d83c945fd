// (a & a_keep) + (b & b_keep) on one carry chain, bit by bit. Each keep bit enters its half's LUT, so
// a masked energy needs neither a LUT of its own nor a register cleared through its reset; one
// such reset net per crystal kept the placers from legalising the device
module masked_adder #(
    parameter int WIDTH = 13
) (
    input  logic [WIDTH-1:0] a,
    input  logic [WIDTH-1:0] a_keep,
    input  logic [WIDTH-1:0] b,
    input  logic [WIDTH-1:0] b_keep,
    output logic [WIDTH:0]   sum
);

    // the propagate of a half is (A & B) ^ (C & D), and its generate, the LUT at C = D = 0, is A & B.
    // Half 0 has every input high and a zero LUT, so it starts the chain with no carry whatever
    // the carry in, and the flow leaves that carry in open; bit h is half h + 1
    localparam logic [15:0] MASKED_SUM = 16'h7888;
    localparam logic [15:0] ZERO       = 16'h0000;
    localparam int HALVES = WIDTH + 2;
    localparam int CELLS  = (HALVES + 1) / 2;

    logic [2 * CELLS - 1:0] a_bit, b_bit, a_on, b_on, half_sum;
    logic [CELLS:0]         carry;

    always_comb begin
        a_bit = '1;
        b_bit = '1;
        a_on  = '1;
        b_on  = '1;
        for (int h = 0; h < WIDTH; h++) begin
            a_bit[h + 1] = a[h];
            b_bit[h + 1] = b[h];
            a_on[h + 1]  = a_keep[h];
            b_on[h + 1]  = b_keep[h];
        end
    end

    assign carry[0] = 1'b0;

    for (genvar c = 0; c < CELLS; c++) begin : g_cell
        CCU2C #(
            .INIT0     (2 * c >= 1 && 2 * c <= WIDTH ? MASKED_SUM : ZERO),
            .INIT1     (2 * c + 1 <= WIDTH ? MASKED_SUM : ZERO),
            .INJECT1_0 ("NO"),
            .INJECT1_1 ("NO")
        ) u_cell (
            .CIN  (carry[c]),
            .A0   (a_bit[2 * c]),
            .B0   (a_on[2 * c]),
            .C0   (b_bit[2 * c]),
            .D0   (b_on[2 * c]),
            .A1   (a_bit[2 * c + 1]),
            .B1   (a_on[2 * c + 1]),
            .C1   (b_bit[2 * c + 1]),
            .D1   (b_on[2 * c + 1]),
            .S0   (half_sum[2 * c]),
            .S1   (half_sum[2 * c + 1]),
            .COUT (carry[c + 1])
        );
    end

    // the half above the top bit has a zero propagate, so its sum is the carry out
    assign sum = half_sum[WIDTH + 1:1];

    /* verilator lint_off UNUSEDSIGNAL */
    logic unused;
    assign unused = ^{carry[CELLS], half_sum[0], half_sum[2 * CELLS - 1:WIDTH + 1]};
    /* verilator lint_on UNUSEDSIGNAL */

endmodule
