`timescale 1ns / 1ps

// STOP is taken on falling edges, so the output stops and starts without a runt pulse
module ECLKSYNCB (
    input  wire ECLKI,
    input  wire STOP,
    output wire ECLKO
);

    logic stop_first = 1'b1;
    logic stop_second = 1'b1;

    always @(negedge ECLKI) begin
        stop_first <= STOP;
        stop_second <= stop_first;
    end

    assign ECLKO = ECLKI & ~stop_second;

endmodule
