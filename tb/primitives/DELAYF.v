`timescale 1ps/1ps
// behavioural model: 128 taps of 25 ps on top of no insertion delay. LOADN low
// loads DEL_VALUE and the up direction; each falling edge of MOVE steps one tap
// in the DIRECTION sampled at that edge (0 up, 1 down) and stops at the ends.
// the delay is transport, kept as a queue because a tap can exceed a bit time.
/* verilator lint_off BLKSEQ */
// the tap and the delay queue are updated in event order, as the primitive does
/* verilator lint_off UNUSEDPARAM */
// DEL_MODE belongs to the primitive's interface; only USER_DEFINED is modelled
/* verilator lint_off ZERODLY */
// a queued transition can be due at once
module DELAYF (A, LOADN, MOVE, DIRECTION, Z, CFLAG);
    parameter DEL_MODE = "USER_DEFINED";
    parameter DEL_VALUE = 0;
    parameter TAP_PS = 25;
    input  A;
    input  LOADN;
    input  MOVE;
    input  DIRECTION;
    output Z;
    output CFLAG;

    reg [6:0] tap;
    reg       down;
    reg       z_out;

    initial begin
        tap   = DEL_VALUE;
        down  = 1'b0;
        z_out = 1'b0;
    end

    always @(negedge LOADN) begin
        tap  = DEL_VALUE;
        down = 1'b0;
    end

    always @(negedge MOVE) begin
        if (LOADN === 1'b1) begin
            down = DIRECTION;
            if (!down && tap != 7'd127)
                tap = tap + 7'd1;
            else if (down && tap != 7'd0)
                tap = tap - 7'd1;
        end
    end

    assign CFLAG = (!down && tap == 7'd127) || (down && tap == 7'd0);

    reg [63:0] due   [0:255];
    reg        value [0:255];
    reg [7:0]  head;
    reg [7:0]  tail;
    reg [63:0] last_due;
    reg [63:0] when;

    initial begin
        head     = 8'd0;
        tail     = 8'd0;
        last_due = 64'd0;
    end

    always @(A) begin
        when = $time + tap * TAP_PS;
        if (when < last_due)
            when = last_due;
        last_due    = when;
        due[tail]   = when;
        value[tail] = A;
        tail        = tail + 8'd1;
    end

    always begin
        wait (head != tail);
        if (due[head] > $time)
            #(due[head] - $time);
        z_out = value[head];
        head  = head + 8'd1;
    end

    assign Z = z_out;

endmodule
