`timescale 1ns / 1ps

// only DIV "2.0" is modelled; ALIGNWD drops one input edge to slip the output by one edge-clock cycle
module CLKDIVF #(
    parameter GSR = "DISABLED",
    parameter DIV = "2.0"
) (
    input  wire CLKI,
    input  wire RST,
    input  wire ALIGNWD,
    output logic CDIVX
);

    logic align_last;

    initial begin
        CDIVX = 1'b0;
        align_last = 1'b0;
        if (DIV != "2.0") begin
            $display("CLKDIVF %m: DIV %s is not modelled", DIV);
            $fatal(1);
        end
    end

    always @(posedge CLKI or posedge RST) begin
        if (RST) begin
            CDIVX <= 1'b0;
            align_last <= 1'b0;
        end else begin
            align_last <= ALIGNWD;
            if (!(ALIGNWD && !align_last))
                CDIVX <= ~CDIVX;
        end
    end

endmodule
