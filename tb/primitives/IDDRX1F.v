`timescale 1ps/1ps
// behavioural model: Q0 is the bit sampled on the rising edge and Q1 the bit
// sampled on the falling edge before it, both presented after the rising edge
/* verilator lint_off UNUSEDPARAM */
// GSR belongs to the primitive's interface and is not modelled
module IDDRX1F (D, SCLK, RST, Q0, Q1);
    parameter GSR = "ENABLED";
    input  D;
    input  SCLK;
    input  RST;
    output Q0;
    output Q1;

    reg rise_bit;
    reg fall_bit;
    reg q0_out;
    reg q1_out;

    initial begin
        rise_bit = 1'b0;
        fall_bit = 1'b0;
        q0_out   = 1'b0;
        q1_out   = 1'b0;
    end

    always @(negedge SCLK) fall_bit <= D;

    always @(posedge SCLK or posedge RST) begin
        if (RST) begin
            q0_out <= 1'b0;
            q1_out <= 1'b0;
        end else begin
            q0_out <= D;
            q1_out <= fall_bit;
        end
    end

    assign Q0 = q0_out;
    assign Q1 = q1_out;
endmodule
/* verilator lint_on UNUSEDPARAM */
