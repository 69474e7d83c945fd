`timescale 1ns / 1ps

// two carry halves; with INJECT1 "YES" a half ignores its carry in and generates none
module CCU2C #(
    parameter [15:0] INIT0 = 16'h0000,
    parameter [15:0] INIT1 = 16'h0000,
    parameter INJECT1_0 = "YES",
    parameter INJECT1_1 = "YES"
) (
    input  wire CIN,
    input  wire A0,
    input  wire B0,
    input  wire C0,
    input  wire D0,
    input  wire A1,
    input  wire B1,
    input  wire C1,
    input  wire D1,
    output wire S0,
    output wire S1,
    output wire COUT
);

    // the parameter strings are "YES" and "NO", of different widths
    /* verilator lint_off WIDTHEXPAND */
    wire inject0    = INJECT1_0 == "YES";
    wire inject1    = INJECT1_1 == "YES";
    /* verilator lint_on WIDTHEXPAND */

    // a tree of multiplexers, so that an unknown input the table does not depend on gives no X
    function lookup(input [15:0] table_bits, input select_d, input select_c, input select_b, input select_a);
        reg [7:0] by_d;
        reg [3:0] by_c;
        reg [1:0] by_b;
        begin
            by_d   = select_d ? table_bits[15:8] : table_bits[7:0];
            by_c   = select_c ? by_d[7:4] : by_d[3:0];
            by_b   = select_b ? by_c[3:2] : by_c[1:0];
            lookup = select_a ? by_b[1] : by_b[0];
        end
    endfunction

    wire propagate0 = lookup(INIT0, D0, C0, B0, A0);
    wire generate0  = lookup(INIT0, 1'b0, 1'b0, B0, A0);
    wire carry0     = propagate0 ? CIN : (inject0 ? 1'b0 : generate0);

    wire propagate1 = lookup(INIT1, D1, C1, B1, A1);
    wire generate1  = lookup(INIT1, 1'b0, 1'b0, B1, A1);

    assign S0   = propagate0 ^ (inject0 ? 1'b0 : CIN);
    assign S1   = propagate1 ^ (inject1 ? 1'b0 : carry0);
    assign COUT = propagate1 ? carry0 : (inject1 ? 1'b0 : generate1);

endmodule
