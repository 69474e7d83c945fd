// one delay-training engine for the lanes of a side. it sweeps and centres one
// granted lane at a time, while every other lane holds its delay.
module rx_training_shared #(
    parameter int LANES   = 16,
    parameter int TAPS    = 128,
    parameter int DWELL   = 512,
    parameter int SETTLE  = 16,
    parameter int MIN_EYE = 8,
    // a trained lane aligns within two image periods (192 receive cycles each)
    parameter int ALIGN_CYCLES = 3 * 192
) (
    input  logic             clk,
    input  logic             reset,

    input  logic [LANES-1:0] train_request,
    output logic [LANES-1:0] train_grant,
    output logic             train_unlock,
    output logic             train_done,
    output logic             train_passed,
    output logic             first_pass,
    input  logic [LANES-1:0] measure_locked,
    input  logic [LANES-1:0] measure_idle,
    input  logic [LANES-1:0] measure_error,
    output logic             hunt_tick,
    output logic             hold_tick,

    output logic [LANES-1:0] delay_load,
    output logic [LANES-1:0] delay_move,
    output logic [LANES-1:0] delay_direction,
    input  logic [LANES-1:0] delay_limit,

    // divider edge check; slip_done is a level of the eth domain
    input  logic [LANES-1:0][1:0] word_offset,
    input  logic [LANES-1:0] word_waiting,
    input  logic [LANES-1:0] word_locked,
    output logic             side_checked,
    output logic             side_slipped,
    output logic             slip_request,
    input  logic             slip_done
);

    localparam int INDEX_BITS = LANES > 1 ? $clog2(LANES) : 1;
    localparam int COUNT_BITS = $clog2(DWELL);
    localparam int HOLD_BITS  = 16;

    typedef enum logic [3:0] {
        IDLE,
        SWEEP_LOAD,
        SWEEP_SETTLE,
        SWEEP_MEASURE,
        SWEEP_MOVE,
        CHOOSE,
        CENTRE_LOAD,
        CENTRE_MOVE,
        CENTRE_SETTLE,
        FINISH
    } state_t;

    state_t state;

    // side timebase: a hunt tick every DWELL cycles and a hold tick every 2^16
    logic [HOLD_BITS-1:0] timebase;

    always_ff @(posedge clk or posedge reset) begin
        if (reset) begin
            timebase  <= '0;
            hunt_tick <= 1'b0;
            hold_tick <= 1'b0;
        end else begin
            timebase  <= timebase + 1'b1;
            hunt_tick <= timebase[COUNT_BITS-1:0] == '1;
            hold_tick <= timebase == '1;
        end
    end

    // First pass of the side, from the reset until every lane has trained once, passed or
    // failed, and has had the time to align. The epoch collects only after it, so the last
    // lane trained must be aligned by then.
    localparam int ALIGN_BITS = $clog2(ALIGN_CYCLES + 1);

    logic [LANES-1:0]      trained;
    logic [ALIGN_BITS-1:0] align_wait;

    always_ff @(posedge clk or posedge reset) begin
        if (reset) begin
            trained    <= '0;
            align_wait <= '0;
            first_pass <= 1'b0;
        end else begin
            if (state == FINISH)
                trained <= trained | train_grant;
            if (!(&trained))
                align_wait <= '0;
            else if (align_wait != ALIGN_BITS'(ALIGN_CYCLES))
                align_wait <= align_wait + 1'b1;
            first_pass <= !(&trained) || align_wait != ALIGN_BITS'(ALIGN_CYCLES);
        end
    end

    // divider edge check. The table has no reset, so that it is kept through receive and
    // board resets; its flops take their declared value at configuration. A locked lane
    // writes it only on a side that a lane decided, so a side checked late on an unknown
    // edge leaves the offsets of the earlier runs in place.
    /* verilator lint_off PROCASSINIT */
    logic [LANES-1:0][1:0] stored_offset = '0;
    logic [LANES-1:0]      stored = '0;
    /* verilator lint_on PROCASSINIT */

    logic decided;

    always_ff @(posedge clk) begin
        for (int lane = 0; lane < LANES; lane++) begin
            if (word_locked[lane] && decided) begin
                stored_offset[lane] <= word_offset[lane];
                stored[lane]        <= 1'b1;
            end
        end
    end

    // A waiting lane on the same edge finds its stored offset, on the other edge the offset
    // two bits away. An offset one bit away comes from a delay that moved by a bit on either
    // edge, so it decides nothing. The compares are registered, because the lanes lie across
    // the side, and a lane waits in Hold until the side is checked, so a compare one cycle
    // old still stands for a waiting lane.
    logic [LANES-1:0] lane_equal;
    logic [LANES-1:0] lane_opposite;
    logic             none_stored;
    logic             any_waiting;

    always_ff @(posedge clk or posedge reset) begin
        if (reset) begin
            lane_equal    <= '0;
            lane_opposite <= '0;
            none_stored   <= 1'b0;
            any_waiting   <= 1'b0;
        end else begin
            for (int lane = 0; lane < LANES; lane++) begin
                lane_equal[lane]    <= word_waiting[lane] && stored[lane] && word_offset[lane] == stored_offset[lane];
                lane_opposite[lane] <= word_waiting[lane] && stored[lane] && word_offset[lane] == stored_offset[lane] + 2'd2;
            end
            none_stored <= stored == '0;
            any_waiting <= word_waiting != '0;
        end
    end

    typedef enum logic [1:0] {
        UNCHECKED,
        SLIPPING,
        CHECKED
    } check_t;

    check_t     check;
    logic       slip_seen;
    logic [1:0] late_ticks;
    logic       check_late;

    sync_level u_slip_done_sync (
        .clk       (clk),
        .reset     (reset),
        .level_in  (slip_done),
        .level_out (slip_seen)
    );

    // without a deciding lane the side is checked two hold ticks after its first pass
    assign check_late = late_ticks == 2'd2 && any_waiting;

    always_ff @(posedge clk or posedge reset) begin
        if (reset) begin
            check        <= UNCHECKED;
            decided      <= 1'b0;
            late_ticks   <= '0;
            slip_request <= 1'b0;
            side_slipped <= 1'b0;
        end else begin
            side_slipped <= 1'b0;
            if (hold_tick && !first_pass && late_ticks != 2'd2)
                late_ticks <= late_ticks + 2'd1;

            case (check)
                // an equal lane beats an opposite one in the same cycle, and either beats the late rule
                UNCHECKED: begin
                    if (lane_equal != '0 || (none_stored && any_waiting)) begin
                        check   <= CHECKED;
                        decided <= 1'b1;
                    end else if (lane_opposite != '0) begin
                        if (!slip_seen) begin
                            check        <= SLIPPING;
                            slip_request <= 1'b1;
                        end
                    end else if (check_late) begin
                        check <= CHECKED;
                    end
                end

                SLIPPING: begin
                    if (slip_seen) begin
                        check        <= CHECKED;
                        decided      <= 1'b1;
                        slip_request <= 1'b0;
                        side_slipped <= 1'b1;
                    end
                end

                default: ;
            endcase
        end
    end

    assign side_checked = check == CHECKED;

    // granted lane's measurement, registered. only a lane in Train reports, so the
    // measurements need no grant
    logic locked, word_idle, word_error, limit;

    always_ff @(posedge clk or posedge reset) begin
        if (reset) begin
            locked     <= 1'b0;
            word_idle  <= 1'b0;
            word_error <= 1'b0;
            limit      <= 1'b0;
        end else begin
            locked     <= |measure_locked;
            word_idle  <= |measure_idle;
            word_error <= |measure_error;
            limit      <= |(delay_limit & train_grant);
        end
    end

    logic [INDEX_BITS-1:0] pointer;
    logic [INDEX_BITS-1:0] pointer_next;
    assign pointer_next = pointer == INDEX_BITS'(LANES - 1) ? '0 : pointer + 1'b1;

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
    assign sweep_end = tap == 7'(TAPS - 1) || limit;

    assign delay_direction = '0;

    // each control is assigned once per cycle, so an event simulator sees no glitch on move
    logic load_next, move_next, unlock_next;
    logic count_below_2, count_below_4;
    assign count_below_2 = count[COUNT_BITS-1:1] == '0;
    assign count_below_4 = count[COUNT_BITS-1:2] == '0;
    assign load_next   = (state == SWEEP_LOAD || state == CENTRE_LOAD) && count_below_4;
    assign move_next   = (state == SWEEP_MOVE || state == CENTRE_MOVE) && count_below_2;
    assign unlock_next = (state == SWEEP_SETTLE || state == CENTRE_SETTLE) && count == COUNT_BITS'(SETTLE / 2);

    // the gearbox is unlocked half way through settling, once the window holds
    // only bits of the new tap
    always_ff @(posedge clk or posedge reset) begin
        if (reset) begin
            state        <= IDLE;
            pointer      <= '0;
            train_grant  <= '0;
            train_unlock <= 1'b0;
            train_done   <= 1'b0;
            train_passed <= 1'b0;
            count        <= '0;
            tap          <= '0;
            target       <= '0;
            run_start    <= '0;
            run_length   <= '0;
            best_start   <= '0;
            best_length  <= '0;
            idle_seen    <= 1'b0;
            error_seen   <= 1'b0;
            delay_load   <= '1;
            delay_move   <= '0;
        end else begin
            delay_load   <= {LANES{load_next}} & train_grant;
            delay_move   <= {LANES{move_next}} & train_grant;
            train_unlock <= unlock_next;
            train_done   <= 1'b0;

            case (state)
                // round robin over the requesting lanes
                IDLE: begin
                    count <= '0;
                    if (train_request[pointer]) begin
                        train_grant          <= '0;
                        train_grant[pointer] <= 1'b1;
                        state                <= SWEEP_LOAD;
                    end else begin
                        pointer <= pointer_next;
                    end
                end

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
                    if (side_slipped) begin
                        count <= '0;
                    end else if (count == COUNT_BITS'(SETTLE)) begin
                        idle_seen  <= 1'b0;
                        error_seen <= 1'b0;
                        count      <= '0;
                        state      <= SWEEP_MEASURE;
                    end else begin
                        count <= count + 1'b1;
                    end
                end

                // a slip of the divider spoils the tap being measured, so it is settled again
                SWEEP_MEASURE: begin
                    if (word_error)
                        error_seen <= 1'b1;
                    if (word_idle)
                        idle_seen <= 1'b1;
                    if (side_slipped) begin
                        count <= '0;
                        state <= SWEEP_SETTLE;
                    end else if (count == COUNT_BITS'(DWELL - 1)) begin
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
                    count  <= '0;
                    target <= best_start + 7'(best_length >> 1);
                    if (eye_wide)
                        state <= CENTRE_LOAD;
                    else
                        state <= FINISH;
                end

                CENTRE_LOAD: begin
                    tap <= '0;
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
                        count <= '0;
                        state <= FINISH;
                    end else begin
                        count <= count + 1'b1;
                    end
                end

                // a lane without a wide enough eye asks again behind the others
                FINISH: begin
                    train_done   <= 1'b1;
                    train_passed <= eye_wide;
                    train_grant  <= '0;
                    pointer      <= pointer_next;
                    state        <= IDLE;
                end

                default: state <= IDLE;
            endcase
        end
    end

endmodule
