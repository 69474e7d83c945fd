`timescale 1ns / 1ps

// CE is taken on falling edges, so gating never cuts a high phase short
module DCCA (
    input  wire CLKI,
    input  wire CE,
    output wire CLKO
);

    logic enable = 1'b0;

    always @(negedge CLKI)
        enable <= CE;

    assign CLKO = CLKI & enable;

endmodule
