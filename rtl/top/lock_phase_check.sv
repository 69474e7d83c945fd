module lock_phase_check #(
    parameter int IMAGE_RX_CYCLES = 192,
    parameter int NEW_ORIGIN_CYCLES = 1152000
) (
    input  logic        eth_clk,
    input  logic        eth_reset,
    input  logic        learn,
    input  logic        reference_grid_hold,
    input  logic [1:0]  side_grid_hold,

    input  logic        rx_left_clk,
    input  logic        rx_right_clk,
    input  logic [31:0] image_marks,

    input  logic        ref_clk,
    input  logic        core_marker,
    input  logic        tx_marker,

    input  logic        tx_clk,

    output logic        core_right,
    output logic        core_wrong,
    output logic        tx_right,
    output logic        tx_wrong,
    output logic        divider_wrong,
    output logic        measured_right,
    output logic        wanted_known
);

    localparam int RX_GRID_BITS = $clog2(IMAGE_RX_CYCLES);
    localparam int RX_LAST = IMAGE_RX_CYCLES - 1;
    localparam int ORIGIN_BITS = $clog2(NEW_ORIGIN_CYCLES + 1);

    function automatic logic [RX_GRID_BITS-1:0] rx_advance(input logic [RX_GRID_BITS-1:0] count, input int steps);
        int sum;
        sum = int'(count) + steps;
        if (sum > RX_LAST)
            sum -= IMAGE_RX_CYCLES;
        else if (sum < 0)
            sum += IMAGE_RX_CYCLES;
        return RX_GRID_BITS'(sum);
    endfunction

    // the reference grid counts 320 cycles as a count modulo 64 above a count modulo 5
    function automatic logic [8:0] ref_next(input logic [8:0] count);
        return {count[8:3] + 1'b1, count[2:0] == 3'd4 ? 3'd0 : count[2:0] + 1'b1};
    endfunction

    function automatic logic [8:0] ref_previous(input logic [8:0] count);
        return {count[8:3] - 1'b1, count[2:0] == 3'd0 ? 3'd4 : count[2:0] - 1'b1};
    endfunction

    // flops without a reset take their declared value at configuration
    /* verilator lint_off PROCASSINIT */

    // receive side grids, one a side, each in its own receive domain
    logic [1:0] side_wrap, side_restart, side_origin, side_valid;

    for (genvar side = 0; side < 2; side++) begin : g_side
        logic clk;
        logic clear;

        assign clk = side == 0 ? rx_left_clk : rx_right_clk;

        reset_sync u_clear (.clk, .reset_in(side_grid_hold[side]), .reset_out(clear));

        logic [15:0] marks = '0;
        logic [RX_GRID_BITS-1:0] count = '0;
        logic valid = 1'b0;
        logic [15:0][RX_GRID_BITS-1:0] offset = '0;
        logic [15:0] learned = '0;

        always_ff @(posedge clk)
            marks <= image_marks[16*side +: 16];

        // first learned lane among the marks, one-hot, then its offset one stage later
        logic [15:0] learned_marks;
        logic [15:0] first_lane = '0;
        logic [RX_GRID_BITS-1:0] first_offset;

        assign learned_marks = marks & learned;

        always_comb begin
            first_offset = '0;
            for (int lane = 0; lane < 16; lane++)
                first_offset |= first_lane[lane] ? offset[lane] : '0;
        end

        // waiting for a learned lane before a new origin
        logic [ORIGIN_BITS-1:0] waited = '0;
        logic waiting = 1'b0;
        logic origin_ready;

        assign origin_ready = waited == ORIGIN_BITS'(NEW_ORIGIN_CYCLES) || learned == '0;

        always_ff @(posedge clk or posedge clear) begin
            if (clear) begin
                waiting <= 1'b0;
                waited <= '0;
            end else if (valid) begin
                waiting <= 1'b0;
                waited <= '0;
            end else begin
                if (marks != '0)
                    waiting <= 1'b1;
                if (waiting && waited != ORIGIN_BITS'(NEW_ORIGIN_CYCLES))
                    waited <= waited + 1'b1;
            end
        end

        // grid set requests and lane checks, one stage after the marks
        logic set_learned, set_apply, set_origin;
        logic [15:0] checking, checked;
        logic [RX_GRID_BITS-1:0] set_offset = '0;
        logic [RX_GRID_BITS-1:0] mark_count = '0, mark_before = '0, mark_after = '0, checked_count = '0;
        logic [15:0] equal = '0, near = '0;

        always_ff @(posedge clk or posedge clear) begin
            if (clear) begin
                set_learned <= 1'b0;
                set_apply <= 1'b0;
                set_origin <= 1'b0;
                checking <= '0;
                checked <= '0;
            end else begin
                set_learned <= !valid && !set_learned && !set_apply && !set_origin && learned_marks != '0;
                set_apply <= set_learned;
                set_origin <= !valid && !set_learned && !set_apply && !set_origin && marks != '0
                              && learned_marks == '0 && origin_ready;
                checking <= valid ? marks : '0;
                checked <= checking;
            end
        end

        always_ff @(posedge clk) begin
            first_lane <= learned_marks & (~learned_marks + 16'd1);
            set_offset <= first_offset;
            mark_count <= count;
            mark_before <= rx_advance(count, -1);
            mark_after <= rx_advance(count, 1);
            checked_count <= mark_count;
            for (int lane = 0; lane < 16; lane++) begin
                equal[lane] <= offset[lane] == mark_count;
                near[lane] <= offset[lane] == mark_before || offset[lane] == mark_after;
            end
        end

        // lane offsets two stages after the marks, the grid's own check one stage later
        logic [15:0] far, good;
        logic any_far = 1'b0, any_good = 1'b0, far_twice = 1'b0;
        logic streak;
        logic invalidate;

        assign far = checked & learned & ~equal & ~near;
        assign good = checked & learned & (equal | near);

        always_ff @(posedge clk) begin
            any_far <= far != '0;
            any_good <= good != '0;
            far_twice <= (far & (far - 16'd1)) != '0;
        end

        assign invalidate = valid && any_far && !any_good && (streak || far_twice);

        always_ff @(posedge clk) begin
            if (set_origin)
                learned <= '0;
            if (valid) begin
                for (int lane = 0; lane < 16; lane++) begin
                    if (checked[lane] && (!learned[lane] || near[lane])) begin
                        offset[lane] <= checked_count;
                        learned[lane] <= 1'b1;
                    end else if (far[lane]) begin
                        learned[lane] <= 1'b0;
                    end
                end
            end
        end

        always_ff @(posedge clk or posedge clear) begin
            if (clear) begin
                valid <= 1'b0;
                streak <= 1'b0;
            end else if (set_apply || set_origin) begin
                valid <= 1'b1;
                streak <= 1'b0;
            end else if (invalidate) begin
                valid <= 1'b0;
                streak <= 1'b0;
            end else if (valid && any_good) begin
                streak <= 1'b0;
            end else if (valid && any_far) begin
                streak <= 1'b1;
            end
        end

        // The count, and the toggles that the reference domain takes. No wrap toggles within three
        // cycles of a setting, since the restart toggle crosses through its own synchronizer and
        // must arrive first.
        logic wrap_toggle = 1'b0, restart_toggle = 1'b0, origin_toggle = 1'b0;
        logic [1:0] settling = '0;

        always_ff @(posedge clk) begin
            if (set_apply || set_origin)
                settling <= 2'd3;
            else if (settling != 2'd0)
                settling <= settling - 2'd1;

            if (set_apply)
                count <= rx_advance(set_offset, 3);
            else if (set_origin)
                count <= RX_GRID_BITS'(2);
            else
                count <= rx_advance(count, 1);

            if (valid && settling == 2'd0 && count == RX_GRID_BITS'(RX_LAST))
                wrap_toggle <= !wrap_toggle;
            if (set_apply || set_origin)
                restart_toggle <= !restart_toggle;
            if (set_origin)
                origin_toggle <= !origin_toggle;
        end

        assign side_wrap[side] = wrap_toggle;
        assign side_restart[side] = restart_toggle;
        assign side_origin[side] = origin_toggle;
        assign side_valid[side] = valid;
    end

    // side events in the reference domain. The synchronizers have no reset, since the
    // side state must keep its place through a loss of the reference.
    (* async_reg = "true" *) logic [1:0][3:0] side_stage1 = '0;
    (* async_reg = "true" *) logic [1:0][3:0] side_stage2 = '0;
    logic [1:0][2:0] side_last = '0;
    logic [1:0] side_mark = '0;
    logic [1:0] side_restarted, side_new_origin, side_live;

    always_ff @(posedge ref_clk) begin
        side_stage1 <= {side_valid[1], side_origin[1], side_restart[1], side_wrap[1],
                        side_valid[0], side_origin[0], side_restart[0], side_wrap[0]};
        side_stage2 <= side_stage1;
        side_last <= {side_stage2[1][2:0], side_stage2[0][2:0]};
        side_mark <= {side_stage2[1][0] != side_last[1][0], side_stage2[0][0] != side_last[0][0]};
    end

    for (genvar side = 0; side < 2; side++) begin : g_side_events
        assign side_restarted[side] = side_stage2[side][1] != side_last[side][1];
        assign side_new_origin[side] = side_stage2[side][2] != side_last[side][2];
        assign side_live[side] = side_stage2[side][3];
    end

    // reference grid and side offsets; none has a reset, so they keep their place through a board reset
    logic grid_reset;

    reset_sync u_grid_reset (.clk(ref_clk), .reset_in(reference_grid_hold), .reset_out(grid_reset));

    // no grid is set while the clear is held
    logic grid_running;

    always_ff @(posedge ref_clk or posedge grid_reset) begin
        if (grid_reset)
            grid_running <= 1'b0;
        else
            grid_running <= 1'b1;
    end

    logic [8:0] grid = '0;
    logic grid_valid = 1'b0;
    logic [1:0][8:0] side_offset = '0, offset_after = '0, offset_before = '0;
    logic [1:0][8:0] offset_two_after = '0, offset_two_before = '0;
    logic [1:0] side_learned = '0, side_confirmed = '0;
    logic [1:0] set_allowed = '0, may_load = '0;
    logic origin_allowed = 1'b0, may_originate = 1'b0;
    logic [1:0][8:0] load_value = '0;
    logic [1:0] load_side;
    logic originated = 1'b0, loaded = 1'b0;

    // The set conditions and the value that a side mark would load are registered, so a
    // mark in the cycle after a set can set the grid again. Only a side of the same rank
    // can do that, and it gives the same grid, or a new origin one cycle later.
    always_ff @(posedge ref_clk) begin
        for (int side = 0; side < 2; side++) begin
            set_allowed[side] <= !grid_valid && grid_running && side_live[side]
                                 && (side_confirmed[side] || ((side_confirmed & side_live) == '0 && side_learned[side]));
            offset_after[side] <= ref_next(side_offset[side]);
            offset_before[side] <= ref_previous(side_offset[side]);
            offset_two_after[side] <= ref_next(offset_after[side]);
            offset_two_before[side] <= ref_previous(offset_before[side]);
        end
        origin_allowed <= !grid_valid && grid_running && (side_learned & side_live) == '0;

        may_originate <= origin_allowed;
        for (int side = 0; side < 2; side++) begin
            may_load[side] <= set_allowed[side] || origin_allowed;
            load_value[side] <= set_allowed[side] ? offset_after[side] : {6'd1, 3'd1};
        end
    end

    assign load_side = side_mark & may_load;

    // the valid flag follows a set by one cycle, and a new origin unlearns the sides and the wanted phases then
    always_ff @(posedge ref_clk) begin
        loaded <= load_side != '0;
        originated <= side_mark != '0 && may_originate;
        if (load_side[0])
            grid <= load_value[0];
        else if (load_side[1])
            grid <= load_value[1];
        else
            grid <= ref_next(grid);
    end

    // side checks three stages after the mark, the grid's own check one stage later
    logic [1:0][8:0] mark_grid = '0;
    logic [1:0] mark_checking, mark_comparing, mark_checked;
    logic [1:0] mark_equal, mark_near;
    logic side_streak;
    logic grid_invalidate;

    always_ff @(posedge ref_clk) begin
        for (int side = 0; side < 2; side++)
            if (side_mark[side])
                mark_grid[side] <= grid;
    end

    // The two counts compare apart, which keeps each compare to two levels of logic. A side
    // mark moved by one receive cycle (6.67 ns) lands one or two reference cycles off.
    for (genvar side = 0; side < 2; side++) begin : g_side_compare
        logic [8:0] seen;
        logic [1:0] equal_parts = '0;
        logic [1:0] after_parts = '0, before_parts = '0, two_after_parts = '0, two_before_parts = '0;

        assign seen = mark_grid[side];

        always_ff @(posedge ref_clk) begin
            equal_parts <= {seen[8:3] == side_offset[side][8:3], seen[2:0] == side_offset[side][2:0]};
            after_parts <= {seen[8:3] == offset_after[side][8:3], seen[2:0] == offset_after[side][2:0]};
            before_parts <= {seen[8:3] == offset_before[side][8:3], seen[2:0] == offset_before[side][2:0]};
            two_after_parts <= {seen[8:3] == offset_two_after[side][8:3], seen[2:0] == offset_two_after[side][2:0]};
            two_before_parts <= {seen[8:3] == offset_two_before[side][8:3], seen[2:0] == offset_two_before[side][2:0]};
        end

        logic equal_seen = 1'b0, near_seen = 1'b0;

        always_ff @(posedge ref_clk) begin
            equal_seen <= &equal_parts;
            near_seen <= &after_parts || &before_parts || &two_after_parts || &two_before_parts;
        end

        assign mark_equal[side] = equal_seen;
        assign mark_near[side] = near_seen;
    end

    always_ff @(posedge ref_clk or posedge grid_reset) begin
        if (grid_reset) begin
            mark_checking <= '0;
            mark_comparing <= '0;
            mark_checked <= '0;
        end else begin
            mark_checking <= grid_valid ? side_mark : 2'b00;
            mark_comparing <= mark_checking;
            mark_checked <= mark_comparing;
        end
    end

    logic [1:0] far_next, good_next;
    logic far_only = 1'b0, far_both = 1'b0, any_side_good = 1'b0, any_side_far = 1'b0;

    assign far_next = mark_checked & side_learned & ~mark_equal & ~mark_near;
    assign good_next = mark_checked & side_learned & (mark_equal | mark_near);

    // the grid's own check is reduced a cycle early, which keeps the valid flag off the critical path
    always_ff @(posedge ref_clk) begin
        far_only <= far_next != '0 && good_next == '0;
        far_both <= far_next == 2'b11;
        any_side_good <= good_next != '0;
        any_side_far <= far_next != '0;
    end

    assign grid_invalidate = grid_valid && far_only && (side_streak || far_both);

    always_ff @(posedge ref_clk) begin
        for (int side = 0; side < 2; side++) begin
            if (originated) begin
                side_learned[side] <= 1'b0;
                side_confirmed[side] <= 1'b0;
            end else if (side_new_origin[side]) begin
                side_learned[side] <= 1'b0;
                side_confirmed[side] <= 1'b0;
            end else if (side_restarted[side]) begin
                side_confirmed[side] <= 1'b0;
            end else if (grid_valid && mark_checked[side]) begin
                if (!side_learned[side] || mark_near[side]) begin
                    side_offset[side] <= mark_grid[side];
                    side_learned[side] <= 1'b1;
                    side_confirmed[side] <= 1'b1;
                end else if (mark_equal[side]) begin
                    side_confirmed[side] <= 1'b1;
                end else begin
                    side_learned[side] <= 1'b0;
                    side_confirmed[side] <= 1'b0;
                end
            end
        end
    end

    always_ff @(posedge ref_clk or posedge grid_reset) begin
        if (grid_reset) begin
            grid_valid <= 1'b0;
            side_streak <= 1'b0;
        end else if (loaded) begin
            grid_valid <= 1'b1;
            side_streak <= 1'b0;
        end else if (grid_invalidate) begin
            grid_valid <= 1'b0;
            side_streak <= 1'b0;
        end else if (grid_valid && any_side_good) begin
            side_streak <= 1'b0;
        end else if (grid_valid && any_side_far) begin
            side_streak <= 1'b1;
        end
    end

    // markers, sampled half a reference cycle from their edges
    logic core_marker_sample = 1'b0, core_marker_last = 1'b0;
    logic tx_marker_sample = 1'b0, tx_marker_last = 1'b0;
    logic [2:0] core_phase = '0, tx_phase = '0;
    logic core_seen = 1'b0, tx_seen = 1'b0;

    always_ff @(posedge ref_clk) begin
        core_marker_sample <= core_marker;
        core_marker_last <= core_marker_sample;
        tx_marker_sample <= tx_marker;
        tx_marker_last <= tx_marker_sample;
        if (core_marker_sample && !core_marker_last)
            core_phase <= grid[5:3];
        if (tx_marker_sample && !tx_marker_last)
            tx_phase <= grid[2:0];
    end

    always_ff @(posedge ref_clk or posedge grid_reset) begin
        if (grid_reset) begin
            core_seen <= 1'b0;
            tx_seen <= 1'b0;
        end else begin
            if (core_marker_sample && !core_marker_last)
                core_seen <= grid_valid;
            if (tx_marker_sample && !tx_marker_last)
                tx_seen <= grid_valid;
        end
    end

    // wanted phases, taken from the first run with a grid and again after a new origin
    logic learn_synced;
    logic learned = 1'b0;
    logic [2:0] core_wanted = '0, tx_wanted = '0;

    sync_level u_learn_sync (.clk(ref_clk), .reset(grid_reset), .level_in(learn), .level_out(learn_synced));

    always_ff @(posedge ref_clk) begin
        if (originated) begin
            learned <= 1'b0;
        end else if (learn_synced && !learned && core_seen && tx_seen) begin
            learned <= 1'b1;
            core_wanted <= core_phase;
            tx_wanted <= tx_phase;
        end
    end

    // results; before the first learning every phase is right
    logic [5:0] result = 6'b000101;

    always_ff @(posedge ref_clk) begin
        result[0] <= !learned || (core_seen && core_phase == core_wanted);
        result[1] <= learned && core_seen && core_phase != core_wanted;
        result[2] <= !learned || (tx_seen && tx_phase == tx_wanted);
        result[3] <= learned && tx_seen && tx_phase != tx_wanted;
        result[4] <= learned && core_seen && tx_seen && core_phase == core_wanted && tx_phase == tx_wanted;
        result[5] <= learned;
    end

    // transmit divider: the 50 MHz marker is high in two of three transmit cycles on the wanted edge
    logic [2:0] tx_history = '0;
    logic divider_late = 1'b0;

    always_ff @(posedge tx_clk) begin
        tx_history <= {tx_history[1:0], tx_marker};
        divider_late <= $countones(tx_history) == 1;
    end

    logic [6:0] synced;
    logic [1:0] sides_synced;
    logic any_grid;

    sync_level #(.WIDTH(7), .RESET_VALUE(7'b0000101)) u_result_sync (
        .clk       (eth_clk),
        .reset     (eth_reset),
        .level_in  ({divider_late, result}),
        .level_out (synced)
    );

    sync_level #(.WIDTH(2)) u_side_sync (.clk(eth_clk), .reset(eth_reset), .level_in(side_valid), .level_out(sides_synced));

    // with no side grid a phase that cannot be measured counts as right, so the relock never waits for it
    assign any_grid = sides_synced != '0;
    assign divider_wrong = synced[6];
    assign core_right = synced[0] || (!any_grid && !synced[1]);
    assign core_wrong = synced[1];
    assign tx_right = synced[2] || (!any_grid && !synced[3]);
    assign tx_wrong = synced[3];

    // both phases measured on a valid grid and equal to the wanted ones, never by default
    assign measured_right = synced[4];
    assign wanted_known = synced[5];

    /* verilator lint_on PROCASSINIT */

endmodule
