`timescale 1ps/1ps
// behavioural model: D is sampled on both ECLK edges, and each SCLK rising edge
// presents the last four samples, Q0 the earliest. ALIGNWD is not modelled.
/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off UNUSEDSIGNAL */
// GSR and ALIGNWD belong to the primitive's interface and are not modelled
module IDDRX2F (D, SCLK, ECLK, RST, ALIGNWD, Q3, Q2, Q1, Q0);
    parameter GSR = "ENABLED";
    input  D;
    input  SCLK;
    input  ECLK;
    input  RST;
    input  ALIGNWD;
    output reg Q3;
    output reg Q2;
    output reg Q1;
    output reg Q0;

    reg [3:0] samples;

    initial samples = 4'b0000;

    always @(posedge ECLK or negedge ECLK)
        samples <= {D, samples[3:1]};

    always @(posedge SCLK or posedge RST) begin
        if (RST)
            {Q3, Q2, Q1, Q0} <= 4'b0000;
        else
            {Q3, Q2, Q1, Q0} <= samples;
    end

endmodule
