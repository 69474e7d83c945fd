`timescale 1ps/1ps
// behavioural model: each SCLK rising edge takes D0 to D3, which leave on the
// next four ECLK edges from the following falling edge, D0 first
/* verilator lint_off BLKSEQ */
// the word taken from SCLK is handed over in event order on the next ECLK edge
/* verilator lint_off UNUSEDPARAM */
// GSR belongs to the primitive's interface and is not modelled
module ODDRX2F (SCLK, ECLK, RST, D3, D2, D1, D0, Q);
    parameter GSR = "ENABLED";
    input  SCLK;
    input  ECLK;
    input  RST;
    input  D3;
    input  D2;
    input  D1;
    input  D0;
    output Q;

    reg [3:0] taken;
    reg       taken_toggle;
    reg       used_toggle;
    reg [3:0] sending;
    reg [1:0] index;
    reg       q_out;

    initial begin
        taken        = 4'b0000;
        taken_toggle = 1'b0;
        used_toggle  = 1'b0;
        sending      = 4'b0000;
        index        = 2'd0;
        q_out        = 1'b0;
    end

    always @(posedge SCLK or posedge RST) begin
        if (RST) begin
            taken <= 4'b0000;
        end else begin
            taken        <= {D3, D2, D1, D0};
            taken_toggle <= ~taken_toggle;
        end
    end

    always @(posedge ECLK or negedge ECLK) begin
        if (taken_toggle != used_toggle) begin
            used_toggle = taken_toggle;
            sending     = taken;
            index       = 2'd0;
        end
        q_out <= sending[index];
        index  = index + 2'd1;
    end

    assign Q = q_out;

endmodule
