// toggle crossing; source pulses must be at least three destination cycles apart.
// a source reset while the toggle is high gives one extra pulse at the target,
// so a user that resets the source alone must ignore the first pulse after it
module sync_pulse (
    input  logic source_clk,
    input  logic source_reset,
    input  logic pulse_in,
    input  logic target_clk,
    input  logic target_reset,
    output logic pulse_out
);

    logic toggle;
    logic toggle_synced;
    logic toggle_last;

    always_ff @(posedge source_clk or posedge source_reset) begin
        if (source_reset)
            toggle <= 1'b0;
        else if (pulse_in)
            toggle <= ~toggle;
    end

    sync_level u_sync (
        .clk       (target_clk),
        .reset     (target_reset),
        .level_in  (toggle),
        .level_out (toggle_synced)
    );

    always_ff @(posedge target_clk or posedge target_reset) begin
        if (target_reset)
            toggle_last <= 1'b0;
        else
            toggle_last <= toggle_synced;
    end

    assign pulse_out = toggle_synced ^ toggle_last;

endmodule
