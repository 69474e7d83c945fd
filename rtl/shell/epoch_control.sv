module epoch_control (
    input  logic             clk,
    input  logic             reset,

    // lane inputs, from the side registers
    input  logic [31:0]      soi_start,
    input  logic [31:0][4:0] soi_image,
    input  logic [31:0]      lane_aligned,
    input  logic             slot_valid,
    input  logic [31:0]      slot_dead,
    input  logic [31:0]      crc_done,
    input  logic [31:0]      crc_error,

    input  logic [6:0]       release_point,
    input  logic [31:0]      epoch_lanes,
    input  logic [3:0]       arrival_tolerance,
    input  logic             epoch_clear,
    input  logic             reference_lost,
    input  logic             unchecked_run,
    input  logic [1:0]       first_training,

    // releases, to the side registers
    output logic             lane_release,
    output logic             lane_release_slot0,
    output logic             map_release,
    output logic [5:0]       map_release_index,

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
    output logic             image_dropped,
    output logic [15:0]      dropped_number,
    output logic [2:0]       dropped_position,

    // lane scan, shared with the lane monitor
    input  logic [31:0]      scan_select,
    input  logic [4:0]       scan_lane,
    output logic [6:0]       scan_arrival,
    output logic             scan_stored,
    output logic             arrival_error
);

    localparam int PERIOD = 120;
    localparam int SLOTS = 34;
    localparam int COLLECT_WINDOW = 8;
    localparam logic [6:0] SEQUENCE_LAST = 7'd119;
    localparam logic [6:0] HEADER_CYCLE = 7'd107;
    localparam logic [6:0] CRC_CYCLE = 7'd119;
    // the lanes are released this many cycles ahead of the rest of the sequence
    localparam int LEAD = 2;

    // a - b and a + b modulo one period
    function automatic logic [6:0] cycle_difference(input logic [6:0] a, input logic [6:0] b);
        logic [7:0] difference;
        difference = {1'b0, a} - {1'b0, b};
        return difference[7] ? 7'(difference + 8'(PERIOD)) : difference[6:0];
    endfunction

    function automatic logic [6:0] cycle_sum(input logic [6:0] a, input logic [6:0] b);
        logic [7:0] sum;
        sum = {1'b0, a} + {1'b0, b};
        return sum >= 8'(PERIOD) ? 7'(sum - 8'(PERIOD)) : sum[6:0];
    endfunction

    // an epoch cycle read as a signed distance from cycle 0, as an arrival is
    function automatic logic signed [7:0] cycle_signed(input logic [6:0] a);
        return a >= 7'(PERIOD / 2) ? $signed({1'b0, a}) - 8'sd120 : $signed({1'b0, a});
    endfunction

    // lane inputs, registered once more in the centre
    // a lane holds slot_dead and crc_error between its pulses; the masks qualify them
    logic [31:0] soi_start_q, dead_q, crc_done_q, crc_error_q;
    logic        valid_q;

    always_ff @(posedge clk or posedge reset) begin
        if (reset) begin
            soi_start_q  <= '0;
            valid_q      <= 1'b0;
            dead_q       <= '0;
            crc_done_q   <= '0;
            crc_error_q  <= '0;
        end else begin
            soi_start_q  <= soi_start;
            valid_q      <= slot_valid;
            dead_q       <= slot_dead;
            crc_done_q   <= crc_done;
            crc_error_q  <= crc_error;
        end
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

    // flops without a reset take their declared value at configuration
    /* verilator lint_off PROCASSINIT */

    // a pending move holds the count at the last cycle of pattern position 4
    logic [6:0] move_cycles = '0;
    logic       epoch_hold;
    logic [6:0] arrival_shift = '0;
    logic [6:0] table_cycle;

    assign epoch_hold = epoch_running && !stop && move_cycles != '0 && epoch_position == 3'd4 && period_wrap;

    // alignment
    logic        collecting;
    logic [3:0]  collect_time;
    logic [3:0]  collect_latest;
    logic [31:0] collect_seen;
    logic [4:0]  collect_image;
    logic        any_stored;
    logic [31:0] eligible;
    logic [31:0] arrival_stored = '0;

    // lanes whose soi may align the epoch; without a live lane that has a stored
    // arrival these are the lanes a collection waits for
    always_ff @(posedge clk or posedge reset) begin
        if (reset) begin
            any_stored <= 1'b0;
            eligible   <= '0;
        end else begin
            any_stored <= |(arrival_stored & epoch_lanes & lane_aligned);
            eligible   <= epoch_lanes & lane_aligned & (arrival_stored | {32{!any_stored}});
        end
    end

    // one lowest-lane pick serves both kinds of alignment: the first soi of a
    // collection, or the first soi of a lane with a stored arrival
    logic [31:0] candidates;
    logic [31:0] lowest;
    logic [4:0]  lowest_index;
    logic [31:0] seen_before;
    logic [31:0] seen_new;
    logic [31:0] seen_now;
    logic [3:0]  offset_now;
    logic [3:0]  latest_now;
    logic        collect_first;
    logic        collect_accept;
    logic        collect_done;
    logic        align_stored;
    logic        align_collect;
    logic        align_busy;
    logic [7:0]  align_hold;

    always_comb begin
        candidates = soi_start_q & eligible;
        lowest = candidates & (~candidates + 32'd1);
        for (int b = 0; b < 5; b++) begin
            lowest_index[b] = 1'b0;
            for (int l = 0; l < 32; l++)
                if (((l >> b) & 1) == 1)
                    lowest_index[b] = lowest_index[b] | lowest[l];
        end
    end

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

    // Offsets count from the first position-0 soi of the set. No collection opens while a
    // side is in its first training pass, because a lane of the set that trains later
    // than the collected ones would move the epoch and the latency.
    always_comb begin
        collect_accept = collecting ? collect_time <= 4'(COLLECT_WINDOW) : first_training == 2'b00;
        seen_before = collecting ? collect_seen : 32'd0;
        seen_new = collect_accept ? soi_start_q & eligible & ~seen_before : 32'd0;
        seen_now = seen_before | seen_new;
        collect_first = !collecting && |seen_new;
        offset_now = collecting ? collect_time : 4'd0;
        latest_now = |seen_new ? offset_now : collect_latest;
        collect_done = collecting && |eligible && (eligible & ~collect_seen) == 32'd0;

        align_stored = !epoch_running && !align_busy && !stop && align_hold == '0 && any_stored && |candidates;
        align_collect = !epoch_running && !align_busy && !stop && align_hold == '0 && !any_stored && collect_done;
    end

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

    // image number of the picked lane; a lane holds it until its next soi
    logic [31:0] image_select;
    logic [4:0]  selected_image;
    logic        first_taken;

    always_comb begin
        selected_image = '0;
        for (int l = 0; l < 32; l++)
            selected_image = selected_image | (soi_image[l] & {5{image_select[l]}});
    end

    always_ff @(posedge clk or posedge reset) begin
        if (reset) begin
            image_select  <= '0;
            first_taken   <= 1'b0;
            collect_image <= '0;
        end else begin
            if (collect_first || align_stored)
                image_select <= lowest;
            first_taken <= collect_first;
            if (first_taken)
                collect_image <= selected_image;
        end
    end

    // epoch state. An alignment takes three cycles: the decision is registered,
    // the stored arrival is read from the table in the next cycle, and the epoch
    // is loaded in the cycle after that, three cycles ahead of the decision.
    (* ram_style = "distributed" *) logic [6:0] arrival_table [0:31];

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
            decide_lane    <= lowest_index;
            decide_cycle   <= 7'(collect_time - collect_latest);
            aligning       <= (decide_stored || decide_collect) && !stop;
            aligned_cycle  <= decide_stored ? cycle_difference(arrival_table[decide_lane], arrival_shift) : decide_cycle;
            aligned_image  <= decide_stored ? selected_image : collect_image;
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
            if (!epoch_hold) begin
                epoch_cycle    <= next_cycle;
                epoch_position <= next_position;
                epoch_image    <= next_image;
            end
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

    // The table keeps arrivals on a count that never holds, the table cycle, which
    // runs arrival_shift cycles ahead of the epoch. A move adds its hold to the shift,
    // so every stored arrival reads that much earlier in the epoch and none changes in
    // the table, where the arrival check compares them.
    always_ff @(posedge clk or posedge reset) begin
        if (reset)
            table_cycle <= '0;
        else if (epoch_running && !stop)
            table_cycle <= table_cycle == SEQUENCE_LAST ? 7'd0 : table_cycle + 7'd1;
        else if (aligning && !stop)
            table_cycle <= cycle_sum(start_cycle, arrival_shift);
    end

    // arrivals. A new arrival waits beside the table in its lane until the scan
    // visits the lane, so the table needs one write port. Only a running epoch
    // records arrivals, so the image that a collection aligns on stores none.
    // A lane keeps only the scan position at its arrival: the scan comes round
    // 1 to 32 cycles later, and the distance to the visited lane gives the age.
    // A stop drops the arrivals not yet taken, so the epoch ran through that age.
    logic [31:0][4:0] arrival_stamp;
    logic [31:0]      arrival_pending;
    logic [31:0]      arrival_take;

    // an soi comes only from a lane aligned in its receive domain, so the arrivals take it as it is
    assign arrival_take = (epoch_running && !stop) ? soi_start_q : 32'd0;

    always_ff @(posedge clk or posedge reset) begin
        if (reset) begin
            arrival_stamp   <= '0;
            arrival_pending <= '0;
        end else begin
            for (int l = 0; l < 32; l++) begin
                if (arrival_take[l])
                    arrival_stamp[l] <= scan_lane;

                if (stop)
                    arrival_pending[l] <= 1'b0;
                else if (arrival_take[l])
                    arrival_pending[l] <= 1'b1;
                else if (scan_select[l])
                    arrival_pending[l] <= 1'b0;
            end
        end
    end

    // scan: gather the visited lane, then write the table and form the distance, then compare
    logic [4:0] scan_stamp;
    logic [4:0] scan_age;
    logic [6:0] scan_new;
    logic [6:0] scan_table;
    logic       scan_pending;

    always_comb begin
        scan_stamp = '0;
        scan_pending = 1'b0;
        scan_stored = 1'b0;
        for (int l = 0; l < 32; l++) begin
            scan_stamp = scan_stamp | (arrival_stamp[l] & {5{scan_select[l]}});
            scan_pending = scan_pending | (arrival_pending[l] && scan_select[l]);
            scan_stored = scan_stored | (arrival_stored[l] && scan_select[l]);
        end
    end

    // age 0 stands for 32
    assign scan_age = scan_lane - scan_stamp;
    assign scan_new = cycle_difference(table_cycle, (scan_age == 5'd0) ? 7'd32 : {2'd0, scan_age});
    assign scan_table = arrival_table[scan_lane];
    assign scan_arrival = cycle_difference(scan_table, arrival_shift);

    logic        check_valid;
    logic        check_error;
    logic [4:0]  check_lane;
    logic [31:0] check_select;
    logic [6:0]  check_value;
    logic [6:0]  check_stored;
    logic        compare_valid;
    logic [6:0]  compare_difference;
    logic [6:0]  tolerance_high;

    always_ff @(posedge clk) begin
        if (check_valid && !unchecked_run)
            arrival_table[check_lane] <= check_value;
    end

    // The stored set has no reset, so a relock or a board reset aligns on the arrivals
    // from before it. An unchecked run can have a wrong core phase, so it stores nothing.
    always_ff @(posedge clk) begin
        if (epoch_clear || align_collect)
            arrival_stored <= '0;
        else if (check_valid && !unchecked_run)
            arrival_stored <= arrival_stored | check_select;
    end

    always_ff @(posedge clk or posedge reset) begin
        if (reset) begin
            arrival_error    <= 1'b0;
            check_valid      <= 1'b0;
            check_error      <= 1'b0;
            check_lane       <= '0;
            check_select     <= '0;
            check_value      <= '0;
            check_stored     <= '0;
            compare_valid    <= 1'b0;
            compare_difference <= '0;
            tolerance_high   <= 7'(PERIOD);
        end else begin
            check_valid  <= scan_pending && !stop;
            check_error  <= scan_stored;
            check_lane   <= scan_lane;
            check_select <= scan_select;
            check_value  <= scan_new;
            check_stored <= scan_table;

            // a move of d cycles is an error for tolerance < d < 120 - tolerance
            compare_valid      <= check_valid && check_error;
            compare_difference <= cycle_difference(check_value, check_stored);
            tolerance_high     <= 7'(PERIOD) - {3'd0, arrival_tolerance};
            arrival_error      <= compare_valid && compare_difference > {3'd0, arrival_tolerance}
                                  && compare_difference < tolerance_high;
        end
    end

    // epoch move. A lane of the set without a stored arrival that arrives at epoch
    // cycle a, 1 <= a <= earliest + 8, is later than every lane the collection saw, so
    // the epoch moves a cycles later at the next pass of position 4 to 0. The move
    // keeps the set within COLLECT_WINDOW cycles, so no lane's buffer fills further
    // than at a collection.
    logic signed [7:0] earliest = '0;
    logic signed [7:0] round_earliest = '0;
    logic signed [7:0] scan_signed;
    logic              round_found = 1'b0;
    logic              round_clean = 1'b0;
    logic              scan_counts;
    logic [31:0]       collected;
    logic [31:0]       joining;
    logic signed [8:0] move_spread;
    logic              move_found;

    assign scan_signed = cycle_signed(scan_arrival);
    assign scan_counts = scan_stored && (scan_select & epoch_lanes) != '0;

    // A lane that the collection saw is not joining before its first arrival is stored,
    // so a cycle of crossing jitter on the latest collected lane moves nothing.
    always_ff @(posedge clk or posedge reset) begin
        if (reset)
            collected <= '0;
        else if (epoch_clear)
            collected <= '0;
        else if (align_collect)
            collected <= collect_seen;
    end

    assign joining     = soi_start_q & epoch_lanes & lane_aligned & ~arrival_stored & ~collected;
    assign move_spread = $signed({2'b00, epoch_cycle}) - 9'(earliest);
    assign move_found  = epoch_running && !stop && !unchecked_run && epoch_position == 3'd0 && epoch_cycle != '0
                         && |joining && move_spread <= 9'sd8;

    // the earliest stored arrival of the set, one scan round old. A round that sees
    // the shift change, a clear or a collection is not taken.
    always_ff @(posedge clk) begin
        if (scan_lane == 5'd0) begin
            round_earliest <= scan_signed;
            round_found    <= scan_counts;
            round_clean    <= 1'b1;
        end else if (scan_counts && (!round_found || scan_signed < round_earliest)) begin
            round_earliest <= scan_signed;
            round_found    <= 1'b1;
        end
        if (epoch_hold || epoch_clear || align_collect)
            round_clean <= 1'b0;

        // a collection puts its first lane COLLECT_WINDOW cycles or less before cycle 0
        if (decide_collect)
            earliest <= -$signed({4'd0, collect_latest});
        else if (epoch_hold)
            earliest <= earliest - 8'sd1;
        else if (scan_lane == 5'd0 && round_found && round_clean)
            earliest <= round_earliest;
    end

    always_ff @(posedge clk) begin
        if (epoch_clear || align_collect) begin
            arrival_shift <= '0;
            move_cycles   <= '0;
        end else if (epoch_hold) begin
            arrival_shift <= arrival_shift == SEQUENCE_LAST ? 7'd0 : arrival_shift + 7'd1;
            move_cycles   <= move_cycles - 7'd1;
        end else if (move_found && epoch_cycle > move_cycles) begin
            move_cycles <= epoch_cycle;
        end
    end

    // release sequencer. It runs LEAD cycles ahead of the image sequence, so that
    // its lane releases, which pass the side registers, reach the lanes one cycle
    // before the channel maps need them. The rest of the shell sees the sequence
    // through a delay of LEAD cycles.
    logic [6:0]  applied_release_point;
    logic [6:0]  applied_release_next;
    logic        take_release;
    logic        cycle_from_next;
    logic        cycle_from_start;
    logic [2:0]  match_release;
    logic [2:0]  match_applied;
    logic        launch_match;
    logic        pattern_due;
    logic        launch;
    logic        launch_blocked;
    logic        early_active;
    logic [6:0]  early_cycle;
    logic        early_abort;
    logic [5:0]  next_slot;
    logic [1:0]  release_wait;
    logic [5:0]  lane_release_index;
    logic        next_release;

    // the sequence is launched LEAD + 1 cycles before the release point
    function automatic logic [6:0] launch_cycle(input logic [6:0] point);
        return point >= 7'(LEAD + 1) ? point - 7'(LEAD + 1) : point + 7'(PERIOD - LEAD - 1);
    endfunction

    assign take_release = (!epoch_running && aligning) || launch;
    assign applied_release_next = take_release ? release_point : applied_release_point;

    // The next epoch cycle is compared with both launch points, from the next, start and
    // present cycles, before the launch and the epoch hold select one result. A held cycle
    // never matches.
    assign cycle_from_next = epoch_running && !stop;
    assign cycle_from_start = !epoch_running && aligning && !stop;

    always_comb begin
        match_release = {next_cycle == launch_cycle(release_point), start_cycle == launch_cycle(release_point),
                         epoch_cycle == launch_cycle(release_point)};
        match_applied = {next_cycle == launch_cycle(applied_release_point),
                         start_cycle == launch_cycle(applied_release_point),
                         epoch_cycle == launch_cycle(applied_release_point)};
    end

    always_ff @(posedge clk or posedge reset) begin
        if (reset)
            launch_match <= 1'b0;
        else if (epoch_hold)
            launch_match <= 1'b0;
        else if (cycle_from_next)
            launch_match <= take_release ? match_release[2] : match_applied[2];
        else if (cycle_from_start)
            launch_match <= take_release ? match_release[1] : match_applied[1];
        else
            launch_match <= take_release ? match_release[0] : match_applied[0];
    end

    // images are released from the first pattern start on, so the first header
    // is for the image that the transmit side expects first; a pattern start in
    // the next LEAD cycles counts
    assign pattern_due = pattern_sent || pattern_start || (epoch_position == 3'd4 && epoch_cycle >= 7'(PERIOD - LEAD));
    assign launch = epoch_running && !stop && launch_match && pattern_due
        && (!early_active || early_cycle == SEQUENCE_LAST);
    // a launch point inside the running sequence. After a decrease of the release
    // point this is the start of the next image, which is dropped. After an increase
    // it is a second match in the image just launched, which is ignored.
    assign launch_blocked = epoch_running && !stop && launch_match && pattern_due
        && early_active && early_cycle != SEQUENCE_LAST;
    assign next_release = early_active && !early_abort && !stop && next_slot < 6'(SLOTS) && release_wait == 2'd0;

    // slot j is released at c(j) = 3 j + ceil(j / 8), so the gap before slot j is 4 when j mod 8 is 1, else 3
    always_ff @(posedge clk or posedge reset) begin
        if (reset) begin
            applied_release_point <= 7'd16;
            early_active          <= 1'b0;
            early_cycle           <= '0;
            early_abort           <= 1'b0;
            next_slot             <= '0;
            release_wait          <= '0;
            lane_release          <= 1'b0;
            lane_release_slot0    <= 1'b0;
            lane_release_index    <= '0;
            map_release           <= 1'b0;
            map_release_index     <= '0;
        end else begin
            applied_release_point <= applied_release_next;
            lane_release          <= 1'b0;
            lane_release_slot0    <= 1'b0;
            map_release           <= lane_release;

            map_release_index     <= lane_release_index;

            if (launch) begin
                early_active       <= 1'b1;
                early_cycle        <= '0;
                early_abort        <= 1'b0;
                next_slot          <= 6'd1;
                release_wait       <= 2'd3;
                lane_release       <= 1'b1;
                lane_release_slot0 <= 1'b1;
                lane_release_index <= '0;
            end else begin
                if (early_active) begin
                    if (early_cycle == SEQUENCE_LAST)
                        early_active <= 1'b0;
                    early_cycle <= early_cycle + 7'd1;
                end
                if (stop && early_active)
                    early_abort <= 1'b1;
                if (release_wait != 2'd0)
                    release_wait <= release_wait - 2'd1;
                if (next_release) begin
                    lane_release       <= 1'b1;
                    lane_release_index <= next_slot;
                    next_slot          <= next_slot + 6'd1;
                    release_wait <= (next_slot[2:0] == 3'd0) ? 2'd3 : 2'd2;
                end
            end
        end
    end

    // the image sequence, two cycles (LEAD) behind the sequencer
    logic       launch_delayed;
    logic       active_delayed;
    logic [6:0] cycle_delayed;
    logic       dropped_delayed;
    logic       dropped_boundary;

    always_ff @(posedge clk or posedge reset) begin
        if (reset) begin
            launch_delayed   <= 1'b0;
            active_delayed   <= 1'b0;
            cycle_delayed    <= '0;
            dropped_delayed  <= 1'b0;
            dropped_boundary <= 1'b0;
            image_dropped    <= 1'b0;
            dropped_number   <= '0;
            dropped_position <= '0;
            image_boundary   <= 1'b0;
            sequence_active  <= 1'b0;
            sequence_cycle   <= '0;
            sequence_abort   <= 1'b0;
            image_slot       <= '0;
            image_number     <= '0;
            pattern_position <= '0;
        end else begin
            launch_delayed  <= launch;
            active_delayed  <= early_active;
            cycle_delayed   <= early_cycle;
            image_boundary  <= launch_delayed;
            sequence_active <= active_delayed;
            sequence_cycle  <= cycle_delayed;

            // a dropped image takes its number at the boundary it would have had, and the
            // output formatter sends a frame for it with every lane dead
            dropped_delayed  <= launch_blocked;
            dropped_boundary <= dropped_delayed;
            image_dropped    <= dropped_boundary && !stop && next_image != image_number;
            if (dropped_boundary) begin
                dropped_number   <= next_image;
                dropped_position <= next_position;
            end

            // a stop between the launch and the boundary aborts the new image
            if (image_boundary) begin
                sequence_abort   <= early_abort || stop;
                image_slot       <= next_image[4:0];
                image_number     <= next_image;
                pattern_position <= next_position;
            end else if (stop && sequence_active) begin
                sequence_abort <= 1'b1;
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
            // a lane that dies stays dead to the end of the image, so the dead flags
            // of slot 33, the last release before HEADER_CYCLE, are those of the image
            if (valid_q)
                dead_lane_mask <= dead_q;
            // an aborted image gets no header, as the transmit side drops it with the epoch
            if (sequence_active && sequence_cycle == HEADER_CYCLE - 7'd1 && !sequence_abort && !stop)
                header_valid <= 1'b1;
        end
    end

    // crc results: a frame's crc word arrives just after its slot 33 is released,
    // so every result between two boundaries belongs to the image between them.
    // The mask is read with crc_valid, when it holds the results up to k = 118.
    always_ff @(posedge clk or posedge reset) begin
        if (reset) begin
            crc_valid      <= 1'b0;
            crc_error_mask <= '0;
        end else begin
            crc_valid <= sequence_active && sequence_cycle == CRC_CYCLE - 7'd1 && !sequence_abort && !stop;
            if (image_boundary)
                crc_error_mask <= '0;
            else
                crc_error_mask <= crc_error_mask | (crc_done_q & crc_error_q);
        end
    end

    /* verilator lint_on PROCASSINIT */

endmodule
