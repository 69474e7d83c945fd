`timescale 1ps/1ps
// behavioural model: D0 and D1 taken at a rising edge leave as D0 for the
// following high phase and D1 for the low phase
/* verilator lint_off UNUSEDPARAM */
// GSR belongs to the primitive's interface and is not modelled
module ODDRX1F (SCLK, RST, D0, D1, Q);
    parameter GSR = "ENABLED";
    input  SCLK;
    input  RST;
    input  D0;
    input  D1;
    output Q;

    reg first;
    reg second;

    initial begin
        first  = 1'b0;
        second = 1'b0;
    end

    always @(posedge SCLK or posedge RST) begin
        if (RST) begin
            first  <= 1'b0;
            second <= 1'b0;
        end else begin
            first  <= D0;
            second <= D1;
        end
    end

    assign Q = SCLK ? first : second;
endmodule
/* verilator lint_on UNUSEDPARAM */
