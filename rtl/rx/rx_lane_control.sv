module rx_lane_control (
    input  logic clk,
    input  logic reset,

    output logic train_request,
    input  logic train_grant,
    input  logic train_unlock,
    input  logic train_done,
    input  logic train_passed,
    output logic measure_locked,
    output logic measure_idle,
    output logic measure_error,
    input  logic hunt_tick,
    input  logic hold_tick,

    output logic unlock,
    input  logic locked,
    input  logic decoded_strobe,
    input  logic word_idle,
    input  logic word_error,

    input  logic aligned,
    input  logic drop,
    input  logic lost,
    input  logic side_checked,
    input  logic side_slipped,
    output logic word_waiting,
    output logic word_locked
);

    typedef enum logic [2:0] {
        WAIT,
        TRAIN,
        HUNT,
        HOLD,
        LOCKED
    } state_t;

    state_t     state;
    logic [1:0] hunt_ticks;
    logic       retry_armed;
    logic       retry_ready;

    assign train_request  = state == WAIT;
    assign word_waiting   = state == HOLD;
    assign measure_locked = state == TRAIN && locked;
    assign measure_idle   = state == TRAIN && locked && decoded_strobe && word_idle;
    assign measure_error  = state == TRAIN && locked && decoded_strobe && word_error;

    // the gearbox still shows the old lock in the cycle after an unlock, so hunt ignores it
    always_ff @(posedge clk or posedge reset) begin
        if (reset) begin
            state       <= WAIT;
            hunt_ticks  <= '0;
            retry_armed <= 1'b0;
            retry_ready <= 1'b0;
            unlock      <= 1'b1;
            word_locked <= 1'b0;
        end else begin
            unlock <= (state == TRAIN && train_unlock) || (state == LOCKED && drop)
                      || ((state == HUNT || state == HOLD) && side_slipped);

            // a retry is earned by training, or by staying aligned across two hold ticks
            if (hold_tick) begin
                retry_armed <= aligned;
                if (aligned && retry_armed)
                    retry_ready <= 1'b1;
            end

            case (state)
                WAIT: begin
                    if (train_grant)
                        state <= TRAIN;
                end

                TRAIN: begin
                    hunt_ticks <= '0;
                    if (train_done) begin
                        if (train_passed) begin
                            retry_ready <= 1'b1;
                            state       <= HUNT;
                        end else begin
                            state <= WAIT;
                        end
                    end
                end

                // a lock on a side whose divider edge is not yet checked waits in Hold, and a
                // slip of the divider moves the words by two bits, so the hunt starts again
                HUNT: begin
                    if (side_slipped) begin
                        hunt_ticks <= '0;
                    end else if (locked && !unlock) begin
                        if (side_checked) begin
                            word_locked <= 1'b1;
                            state       <= LOCKED;
                        end else begin
                            state <= HOLD;
                        end
                    end else if (hunt_ticks == 2'd2) begin
                        state <= WAIT;
                    end else if (hunt_tick) begin
                        hunt_ticks <= hunt_ticks + 2'd1;
                    end
                end

                HOLD: begin
                    hunt_ticks <= '0;
                    if (side_slipped) begin
                        state <= HUNT;
                    end else if (side_checked) begin
                        word_locked <= 1'b1;
                        state       <= LOCKED;
                    end
                end

                // a loss of alignment retries word lock at the present delay once
                LOCKED: begin
                    hunt_ticks <= '0;
                    if (drop) begin
                        word_locked <= 1'b0;
                        retry_armed <= 1'b0;
                        retry_ready <= 1'b0;
                        if (lost && retry_ready)
                            state <= HUNT;
                        else
                            state <= WAIT;
                    end
                end

                default: state <= WAIT;
            endcase
        end
    end

endmodule
