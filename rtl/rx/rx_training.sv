module rx_training #(
    parameter int TAPS     = 128,
    parameter int DWELL    = 512,
    parameter int SETTLE   = 16,
    parameter int MIN_EYE  = 8
) (
    input  logic clk,
    input  logic reset,

    output logic delay_load,
    output logic delay_move,
    output logic delay_direction,
    input  logic delay_limit,

    output logic unlock,
    input  logic locked,
    input  logic decoded_strobe,
    input  logic word_idle,
    input  logic word_error,

    input  logic drop,
    output logic word_locked
);

    typedef enum logic [3:0] {
        SWEEP_LOAD,
        SWEEP_SETTLE,
        SWEEP_MEASURE,
        SWEEP_MOVE,
        CHOOSE,
        CENTRE_LOAD,
        CENTRE_MOVE,
        CENTRE_SETTLE,
        HUNT,
        LOCKED
    } state_t;

    state_t state;

    localparam int COUNT_BITS = $clog2(DWELL + 1);

    logic [COUNT_BITS-1:0] count;
    logic [6:0] tap;
    logic [6:0] target;
    logic [6:0] run_start;
    logic [7:0] run_length;
    logic [6:0] best_start;
    logic [7:0] best_length;
    logic       idle_seen;
    logic       error_seen;

    // a tap passes when an idle word locked, another idle word was decoded after it
    // and no decoded word had an error
    logic tap_good;
    assign tap_good = locked && idle_seen && !error_seen;

    logic eye_wide;
    assign eye_wide = best_length >= 8'(MIN_EYE);

    logic sweep_end;
    assign sweep_end = tap == 7'(TAPS - 1) || delay_limit;

    // only upward steps are used, so the direction of the delay never changes
    assign delay_direction = 1'b0;

    // each control is assigned once per cycle, so an event simulator sees no glitch on move
    logic load_next, move_next, unlock_next;
    logic count_below_2, count_below_4;
    assign count_below_2 = count[COUNT_BITS-1:1] == '0;
    assign count_below_4 = count[COUNT_BITS-1:2] == '0;
    assign load_next   = (state == SWEEP_LOAD || state == CENTRE_LOAD) && count_below_4;
    assign move_next   = (state == SWEEP_MOVE || state == CENTRE_MOVE) && count_below_2;
    assign unlock_next = ((state == SWEEP_SETTLE || state == CENTRE_SETTLE) && count == COUNT_BITS'(SETTLE / 2))
                      || (state == LOCKED && drop);

    // the gearbox is unlocked half way through settling, once the window holds
    // only bits of the new tap
    always_ff @(posedge clk or posedge reset) begin
        if (reset) begin
            state       <= SWEEP_LOAD;
            count       <= '0;
            tap         <= '0;
            target      <= '0;
            run_start   <= '0;
            run_length  <= '0;
            best_start  <= '0;
            best_length <= '0;
            idle_seen   <= 1'b0;
            error_seen  <= 1'b0;
            delay_load  <= 1'b1;
            delay_move  <= 1'b0;
            unlock      <= 1'b1;
            word_locked <= 1'b0;
        end else begin
            delay_load <= load_next;
            delay_move <= move_next;
            unlock     <= unlock_next;

            case (state)
                SWEEP_LOAD: begin
                    tap         <= '0;
                    run_length  <= '0;
                    best_length <= '0;
                    if (count == COUNT_BITS'(7)) begin
                        count <= '0;
                        state <= SWEEP_SETTLE;
                    end else begin
                        count <= count + 1'b1;
                    end
                end

                SWEEP_SETTLE: begin
                    if (count == COUNT_BITS'(SETTLE)) begin
                        idle_seen  <= 1'b0;
                        error_seen <= 1'b0;
                        count      <= '0;
                        state      <= SWEEP_MEASURE;
                    end else begin
                        count <= count + 1'b1;
                    end
                end

                SWEEP_MEASURE: begin
                    if (locked && decoded_strobe) begin
                        if (word_error)
                            error_seen <= 1'b1;
                        else if (word_idle)
                            idle_seen <= 1'b1;
                    end
                    if (count == COUNT_BITS'(DWELL - 1)) begin
                        count <= '0;
                        if (tap_good) begin
                            run_length <= run_length + 8'd1;
                            if (run_length == 8'd0)
                                run_start <= tap;
                            if (run_length >= best_length) begin
                                best_length <= run_length + 8'd1;
                                best_start  <= run_length == 8'd0 ? tap : run_start;
                            end
                        end else begin
                            run_length <= '0;
                        end
                        if (sweep_end)
                            state <= CHOOSE;
                        else
                            state <= SWEEP_MOVE;
                    end else begin
                        count <= count + 1'b1;
                    end
                end

                // move is held two cycles; the tap changes on its falling edge
                SWEEP_MOVE: begin
                    if (count == COUNT_BITS'(3)) begin
                        count <= '0;
                        tap   <= tap + 7'd1;
                        state <= SWEEP_SETTLE;
                    end else begin
                        count <= count + 1'b1;
                    end
                end

                CHOOSE: begin
                    count <= '0;
                    if (!eye_wide) begin
                        state <= SWEEP_LOAD;
                    end else begin
                        target <= best_start + 7'(best_length >> 1);
                        state  <= CENTRE_LOAD;
                    end
                end

                CENTRE_LOAD: begin
                    tap        <= '0;
                    if (count == COUNT_BITS'(7)) begin
                        count <= '0;
                        if (tap == target)
                            state <= CENTRE_SETTLE;
                        else
                            state <= CENTRE_MOVE;
                    end else begin
                        count <= count + 1'b1;
                    end
                end

                CENTRE_MOVE: begin
                    if (count == COUNT_BITS'(3)) begin
                        count <= '0;
                        tap   <= tap + 7'd1;
                        if (tap + 7'd1 == target)
                            state <= CENTRE_SETTLE;
                    end else begin
                        count <= count + 1'b1;
                    end
                end

                CENTRE_SETTLE: begin
                    if (count == COUNT_BITS'(SETTLE)) begin
                        count  <= '0;
                        state  <= HUNT;
                    end else begin
                        count <= count + 1'b1;
                    end
                end

                HUNT: begin
                    if (locked) begin
                        count       <= '0;
                        word_locked <= 1'b1;
                        state       <= LOCKED;
                    end else if (count == COUNT_BITS'(DWELL - 1)) begin
                        count <= '0;
                        state <= SWEEP_LOAD;
                    end else begin
                        count <= count + 1'b1;
                    end
                end

                LOCKED: begin
                    if (drop) begin
                        word_locked <= 1'b0;
                        count       <= '0;
                        state       <= SWEEP_LOAD;
                    end
                end

                default: state <= SWEEP_LOAD;
            endcase
        end
    end

endmodule
