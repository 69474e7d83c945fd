module epoch_control (
    input  logic             clk,
    input  logic             reset,

    input  logic [31:0]      soi_seen,
    input  logic [31:0][2:0] soi_position,
    input  logic [31:0][4:0] soi_image,
    input  logic [31:0]      lane_aligned,
    input  logic [31:0]      slot_valid,
    input  logic [31:0]      slot_dead,
    input  logic [31:0]      crc_done,
    input  logic [31:0]      crc_error,

    input  logic [6:0]       release_point,
    input  logic [31:0]      epoch_lanes,
    input  logic [3:0]       arrival_tolerance,
    input  logic             epoch_clear,
    input  logic             reference_lost,

    output logic             release_strobe,
    output logic             release_slot0,
    output logic [5:0]       release_index,

    output logic             image_boundary,
    output logic             sequence_active,
    output logic [6:0]       sequence_cycle,
    output logic             sequence_abort,
    output logic [4:0]       image_slot,

    output logic             epoch_running,
    output logic [2:0]       epoch_position,
    output logic [15:0]      epoch_image,
    output logic             pattern_start,

    output logic             header_valid,
    output logic [15:0]      image_number,
    output logic [2:0]       pattern_position,
    output logic [31:0]      dead_lane_mask,
    output logic             crc_valid,
    output logic [31:0]      crc_error_mask,

    input  logic             status_request,
    input  logic [4:0]       status_lane,
    output logic             status_granted,
    output logic [6:0]       arrival_value,
    output logic [31:0]      arrival_stored,
    output logic [31:0]      arrival_error
);

    localparam int PERIOD = 120;
    localparam int SLOTS = 34;
    localparam int COLLECT_WINDOW = 8;
    localparam logic [6:0] SEQUENCE_LAST = 7'd119;
    localparam logic [6:0] HEADER_CYCLE = 7'd107;
    localparam logic [6:0] CRC_CYCLE = 7'd119;

    // c(j) - 1, with c(j) = ceil(25 j / 8): the cycle in which the release of slot j is decided
    function automatic logic [64*7-1:0] release_decisions();
        logic [64*7-1:0] table_out;
        for (int slot = 0; slot < 64; slot++)
            table_out[7*slot +: 7] = 7'(3 * slot + (slot + 7) / 8 - 1);
        return table_out;
    endfunction

    localparam logic [64*7-1:0] RELEASE_DECISIONS = release_decisions();

    // index of the lowest set bit; isolating it on the carry chain keeps the encoder shallow
    function automatic logic [4:0] lowest_lane(input logic [31:0] lanes);
        logic [31:0] lowest;
        logic [4:0]  index;
        lowest = lanes & (~lanes + 32'd1);
        for (int b = 0; b < 5; b++) begin
            index[b] = 1'b0;
            for (int l = 0; l < 32; l++)
                if (((l >> b) & 1) == 1)
                    index[b] = index[b] | lowest[l];
        end
        return index;
    endfunction

    // signed distance of two epoch cycles, modulo one period
    function automatic logic [6:0] cycle_distance(input logic [6:0] a, input logic [6:0] b);
        logic [7:0] difference;
        difference = (a >= b) ? {1'b0, a} - {1'b0, b} : {1'b0, a} + 8'(PERIOD) - {1'b0, b};
        if (difference >= 8'(PERIOD / 2))
            difference = 8'(PERIOD) - difference;
        return difference[6:0];
    endfunction

    // lane inputs
    logic [31:0]      soi_seen_q, lane_aligned_q, slot_valid_q, slot_dead_q, crc_done_q, crc_error_q;
    logic [31:0][2:0] soi_position_q;
    logic [31:0][4:0] soi_image_q;

    always_ff @(posedge clk or posedge reset) begin
        if (reset) begin
            soi_seen_q     <= '0;
            lane_aligned_q <= '0;
            slot_valid_q   <= '0;
            slot_dead_q    <= '0;
            crc_done_q     <= '0;
            crc_error_q    <= '0;
            soi_position_q <= '0;
            soi_image_q    <= '0;
        end else begin
            soi_seen_q     <= soi_seen;
            lane_aligned_q <= lane_aligned;
            slot_valid_q   <= slot_valid;
            slot_dead_q    <= slot_dead;
            crc_done_q     <= crc_done;
            crc_error_q    <= crc_error;
            soi_position_q <= soi_position;
            soi_image_q    <= soi_image;
        end
    end

    logic [31:0] soi_start;
    always_comb begin
        for (int l = 0; l < 32; l++)
            soi_start[l] = soi_seen_q[l] && lane_aligned_q[l] && soi_position_q[l] == 3'd0;
    end

    // epoch counter
    logic [6:0]  epoch_cycle;
    logic [6:0]  next_cycle;
    logic [2:0]  next_position;
    logic [15:0] next_image;
    logic        period_wrap;

    assign period_wrap   = epoch_cycle == 7'(PERIOD - 1);
    assign next_cycle    = period_wrap ? 7'd0 : epoch_cycle + 7'd1;
    assign next_position = !period_wrap ? epoch_position : (epoch_position == 3'd4 ? 3'd0 : epoch_position + 3'd1);
    assign next_image    = period_wrap ? epoch_image + 16'd1 : epoch_image;

    logic stop;
    assign stop = epoch_clear || reference_lost;

    // alignment. Slow inputs of the decision are registered, and a collection
    // is found complete one cycle after its last soi, from the registered mask.
    logic        collecting;
    logic [3:0]  collect_time;
    logic [3:0]  collect_latest;
    logic [31:0] collect_seen;
    logic [4:0]  collect_image;
    logic        any_stored;
    logic [31:0] needed;

    always_ff @(posedge clk or posedge reset) begin
        if (reset) begin
            any_stored <= 1'b0;
            needed     <= '0;
        end else begin
            any_stored <= |(arrival_stored & epoch_lanes);
            needed     <= epoch_lanes & lane_aligned_q;
        end
    end

    logic [31:0] stored_start;
    logic [4:0]  stored_lane;
    logic [31:0] seen_before;
    logic [31:0] seen_new;
    logic [31:0] seen_now;
    logic [3:0]  offset_now;
    logic [3:0]  latest_now;
    logic        collect_first;
    logic        collect_accept;
    logic        collect_done;
    logic [4:0]  first_lane;
    logic        align_stored;
    logic        align_collect;
    logic        align_busy;
    logic [7:0]  align_hold;

    // no alignment for two periods after a stop, so the results of an aborted
    // image have left the core before the transmit side starts again
    always_ff @(posedge clk or posedge reset) begin
        if (reset)
            align_hold <= '0;
        else if (stop)
            align_hold <= 8'(2 * PERIOD);
        else if (align_hold != '0)
            align_hold <= align_hold - 8'd1;
    end

    always_comb begin
        stored_start = soi_start & arrival_stored & epoch_lanes;
        stored_lane = lowest_lane(stored_start);
        first_lane = lowest_lane(soi_start & epoch_lanes);

        // offsets count from the first position-0 soi of the set
        collect_accept = !collecting || collect_time <= 4'(COLLECT_WINDOW);
        seen_before = collecting ? collect_seen : 32'd0;
        seen_new = collect_accept ? soi_start & epoch_lanes & ~seen_before : 32'd0;
        seen_now = seen_before | seen_new;
        collect_first = !collecting && |seen_new;
        offset_now = collecting ? collect_time : 4'd0;
        latest_now = |seen_new ? offset_now : collect_latest;
        collect_done = collecting && |(collect_seen & needed) && (needed & ~collect_seen) == 32'd0;

        align_stored = !epoch_running && !align_busy && !stop && align_hold == '0 && any_stored && |stored_start;
        align_collect = !epoch_running && !align_busy && !stop && align_hold == '0 && !any_stored && collect_done;
    end

    function automatic logic [6:0] collected_arrival(input logic [3:0] offset, input logic [3:0] latest);
        return (offset == latest) ? 7'd0 : 7'(PERIOD) - 7'(latest - offset);
    endfunction

    // the window takes soi at offsets 0 to 8 and decides up to offset 9
    always_ff @(posedge clk or posedge reset) begin
        if (reset) begin
            collecting     <= 1'b0;
            collect_time   <= '0;
            collect_latest <= '0;
            collect_seen   <= '0;
        end else if (epoch_running || align_busy || stop || any_stored || align_collect) begin
            collecting <= 1'b0;
        end else if (collect_first || collecting) begin
            collecting     <= collect_first || collect_time <= 4'(COLLECT_WINDOW);
            collect_time   <= offset_now + 4'd1;
            collect_latest <= latest_now;
            collect_seen   <= seen_now;
        end
    end

    // soi images one cycle late, read after the lane of an alignment is known
    logic [31:0][4:0] soi_image_late;
    logic             first_taken;
    logic [4:0]       first_taken_lane;

    always_ff @(posedge clk)
        soi_image_late <= soi_image_q;

    always_ff @(posedge clk or posedge reset) begin
        if (reset) begin
            first_taken      <= 1'b0;
            first_taken_lane <= '0;
            collect_image    <= '0;
        end else begin
            first_taken      <= collect_first;
            first_taken_lane <= first_lane;
            if (first_taken)
                collect_image <= soi_image_late[first_taken_lane];
        end
    end

    // epoch state. An alignment takes three cycles: the decision is registered,
    // the stored arrival is read from the table in the next cycle, and the epoch
    // is loaded in the cycle after that, three cycles ahead of the decision.
    logic        decide_stored;
    logic        decide_collect;
    logic [4:0]  decide_lane;
    logic [6:0]  decide_cycle;
    logic        aligning;
    logic [6:0]  aligned_cycle;
    logic [4:0]  aligned_image;
    logic        pattern_sent;
    logic [6:0]  start_cycle;
    logic        start_previous;
    logic [2:0]  start_position;
    logic [15:0] start_image;

    assign align_busy = decide_stored || decide_collect || aligning;

    always_ff @(posedge clk or posedge reset) begin
        if (reset) begin
            decide_stored  <= 1'b0;
            decide_collect <= 1'b0;
            decide_lane    <= '0;
            decide_cycle   <= '0;
            aligning       <= 1'b0;
            aligned_cycle  <= '0;
            aligned_image  <= '0;
        end else begin
            decide_stored  <= align_stored;
            decide_collect <= align_collect;
            decide_lane    <= stored_lane;
            decide_cycle   <= 7'(collect_time - collect_latest);
            aligning       <= (decide_stored || decide_collect) && !stop;
            aligned_cycle  <= decide_stored ? arrival_value : decide_cycle;
            aligned_image  <= decide_stored ? soi_image_late[decide_lane] : collect_image;
        end
    end

    always_comb begin
        start_cycle = (aligned_cycle >= 7'(PERIOD - 3)) ? aligned_cycle - 7'(PERIOD - 3) : aligned_cycle + 7'd3;
        // an arrival late in a period belongs to the image of the next one
        start_previous = aligned_cycle >= 7'(PERIOD / 2) && start_cycle >= 7'(PERIOD / 2);
        start_position = start_previous ? 3'd4 : 3'd0;
        start_image = {11'd0, aligned_image} - {15'd0, start_previous};
    end

    always_ff @(posedge clk or posedge reset) begin
        if (reset) begin
            epoch_running  <= 1'b0;
            epoch_cycle    <= '0;
            epoch_position <= '0;
            epoch_image    <= '0;
            pattern_sent   <= 1'b0;
        end else if (stop) begin
            epoch_running <= 1'b0;
            pattern_sent  <= 1'b0;
        end else if (epoch_running) begin
            epoch_cycle    <= next_cycle;
            epoch_position <= next_position;
            epoch_image    <= next_image;
            if (pattern_start)
                pattern_sent <= 1'b1;
        end else if (aligning) begin
            epoch_running  <= 1'b1;
            epoch_cycle    <= start_cycle;
            epoch_position <= start_position;
            epoch_image    <= start_image;
            pattern_sent   <= 1'b0;
        end
    end

    // every pass of position 0, cycle 0; the image number stays for the whole period after it
    assign pattern_start = epoch_running && epoch_position == 3'd0 && epoch_cycle == 7'd0;

    // arrivals: values in distributed ram behind one read port, shared in this
    // order by an alignment, a register read and the scan; a new arrival waits
    // beside the table until the scan folds it in, so one comparator serves every lane
    (* ram_style = "distributed" *) logic [6:0] arrival_table [0:31];
    logic [31:0][6:0] arrival_new;
    logic [31:0]      arrival_pending;
    logic [31:0]      arrival_raw;
    logic [3:0]       align_latest;
    logic [4:0]       scan_lane;
    logic [4:0]       table_lane;
    logic             scan_go;
    logic [6:0]       scan_value;
    logic             check_valid;
    logic             check_error;
    logic [4:0]       check_lane;
    logic [6:0]       check_value;
    logic [6:0]       check_stored;
    logic             compare_valid;
    logic [4:0]       compare_lane;
    logic [6:0]       compare_distance;

    always_comb begin
        if (decide_stored)
            table_lane = decide_lane;
        else if (status_request)
            table_lane = status_lane;
        else
            table_lane = scan_lane;
    end

    assign arrival_value = arrival_table[table_lane];
    assign status_granted = status_request && table_lane == status_lane;
    assign scan_go = table_lane == scan_lane;
    logic [6:0] scan_new;
    assign scan_new = arrival_new[scan_lane];
    assign scan_value = arrival_raw[scan_lane] ? collected_arrival(scan_new[3:0], align_latest) : scan_new;

    // the scan takes a lane's new arrival in one cycle and checks and writes it in the next
    always_ff @(posedge clk) begin
        if (check_valid)
            arrival_table[check_lane] <= check_value;
    end

    always_ff @(posedge clk or posedge reset) begin
        if (reset) begin
            arrival_stored  <= '0;
            arrival_error   <= '0;
            arrival_new     <= '0;
            arrival_pending <= '0;
            arrival_raw     <= '0;
            align_latest    <= '0;
            scan_lane       <= '0;
            check_valid     <= 1'b0;
            check_error     <= 1'b0;
            check_lane      <= '0;
            check_value     <= '0;
            check_stored    <= '0;
            compare_valid   <= 1'b0;
            compare_lane    <= '0;
            compare_distance <= '0;
        end else begin
            arrival_error <= '0;

            check_valid <= 1'b0;
            if (scan_go) begin
                scan_lane <= scan_lane + 5'd1;
                if (arrival_pending[scan_lane]) begin
                    arrival_pending[scan_lane] <= 1'b0;
                    check_valid  <= 1'b1;
                    check_error  <= arrival_stored[scan_lane] && !arrival_raw[scan_lane];
                    check_lane   <= scan_lane;
                    check_value  <= scan_value;
                    check_stored <= arrival_value;
                end
            end
            compare_valid <= check_valid && check_error;
            compare_lane <= check_lane;
            compare_distance <= cycle_distance(check_value, check_stored);
            if (check_valid)
                arrival_stored[check_lane] <= 1'b1;
            if (compare_valid && compare_distance > 7'(arrival_tolerance))
                arrival_error[compare_lane] <= 1'b1;

            // offsets from the first soi while collecting, epoch cycles once running
            if (epoch_clear) begin
                arrival_stored  <= '0;
                arrival_pending <= '0;
            end else if (epoch_running && !stop) begin
                for (int l = 0; l < 32; l++) begin
                    if (soi_start[l]) begin
                        arrival_new[l]     <= epoch_cycle;
                        arrival_pending[l] <= 1'b1;
                        arrival_raw[l]     <= 1'b0;
                    end
                end
            end else if (!epoch_running) begin
                for (int l = 0; l < 32; l++)
                    if (seen_new[l] && !arrival_pending[l])
                        arrival_new[l] <= {3'd0, offset_now};
                if (align_collect) begin
                    align_latest    <= collect_latest;
                    arrival_pending <= collect_seen;
                    arrival_raw     <= collect_seen;
                end
            end
        end
    end

    // release sequencer. Whether the next epoch cycle is the release point is
    // worked out one cycle ahead, so the boundary, which fans out to every
    // column, is only a few gates from its registers.
    logic [6:0]  applied_release_point;
    logic [6:0]  applied_release_next;
    logic [6:0]  epoch_cycle_next;
    logic [6:0]  cycle_after_next;
    logic        release_match;
    logic [5:0]  next_slot;
    logic        start_sequence;
    logic        next_release;

    always_comb begin
        if (epoch_running && !stop)
            epoch_cycle_next = next_cycle;
        else if (!epoch_running && aligning && !stop)
            epoch_cycle_next = start_cycle;
        else
            epoch_cycle_next = epoch_cycle;
        cycle_after_next = (epoch_cycle_next == 7'(PERIOD - 1)) ? 7'd0 : epoch_cycle_next + 7'd1;
        if ((!epoch_running && aligning) || start_sequence)
            applied_release_next = release_point;
        else
            applied_release_next = applied_release_point;
    end

    always_ff @(posedge clk or posedge reset) begin
        if (reset)
            release_match <= 1'b0;
        else
            release_match <= cycle_after_next == applied_release_next;
    end

    // images are released from the first pattern start on, so the first header
    // is for the image that the transmit side expects first
    assign start_sequence = epoch_running && !stop && release_match && (pattern_sent || pattern_start)
        && (!sequence_active || sequence_cycle == SEQUENCE_LAST);
    assign image_boundary = start_sequence;
    assign next_release = sequence_active && !sequence_abort && !stop && next_slot < 6'(SLOTS)
        && sequence_cycle == RELEASE_DECISIONS[7*next_slot +: 7];

    always_ff @(posedge clk or posedge reset) begin
        if (reset) begin
            applied_release_point <= 7'd16;
            sequence_active       <= 1'b0;
            sequence_cycle        <= '0;
            sequence_abort        <= 1'b0;
            next_slot             <= '0;
            release_strobe        <= 1'b0;
            release_slot0         <= 1'b0;
            release_index         <= '0;
            image_slot            <= '0;
            image_number          <= '0;
            pattern_position      <= '0;
        end else begin
            applied_release_point <= applied_release_next;
            release_strobe        <= 1'b0;
            release_slot0         <= 1'b0;

            if (start_sequence) begin
                sequence_active  <= 1'b1;
                sequence_cycle   <= '0;
                sequence_abort   <= 1'b0;
                next_slot        <= 6'd1;
                release_strobe   <= 1'b1;
                release_slot0    <= 1'b1;
                release_index     <= '0;
                image_number     <= next_image;
                image_slot       <= next_image[4:0];
                pattern_position <= next_position;
            end else begin
                if (sequence_active) begin
                    if (sequence_cycle == SEQUENCE_LAST)
                        sequence_active <= 1'b0;
                    sequence_cycle <= sequence_cycle + 7'd1;
                end
                if (stop && sequence_active)
                    sequence_abort <= 1'b1;
                if (next_release) begin
                    release_strobe      <= 1'b1;
                    release_index <= next_slot;
                    next_slot    <= next_slot + 6'd1;
                end
            end
        end
    end

    // header fields
    always_ff @(posedge clk or posedge reset) begin
        if (reset) begin
            header_valid   <= 1'b0;
            dead_lane_mask <= '0;
        end else begin
            header_valid <= 1'b0;
            if (start_sequence)
                dead_lane_mask <= '0;
            else if (sequence_active && sequence_cycle < HEADER_CYCLE)
                dead_lane_mask <= dead_lane_mask | (slot_valid_q & slot_dead_q);
            // an aborted image gets no header, as the transmit side drops it with the epoch
            if (sequence_active && sequence_cycle == HEADER_CYCLE - 7'd1 && !sequence_abort && !stop)
                header_valid <= 1'b1;
        end
    end

    // crc results: a frame's crc word arrives just after its slot 33 is released,
    // so every result inside the image's release sequence belongs to that image
    logic [31:0] crc_failed;

    always_ff @(posedge clk or posedge reset) begin
        if (reset) begin
            crc_failed     <= '0;
            crc_valid      <= 1'b0;
            crc_error_mask <= '0;
        end else begin
            crc_valid <= 1'b0;
            if (start_sequence)
                crc_failed <= '0;
            else if (sequence_active)
                crc_failed <= crc_failed | (crc_done_q & crc_error_q);
            if (sequence_active && sequence_cycle == CRC_CYCLE - 7'd1 && !sequence_abort && !stop) begin
                crc_valid      <= 1'b1;
                crc_error_mask <= crc_failed | (crc_done_q & crc_error_q);
            end
        end
    end

endmodule
