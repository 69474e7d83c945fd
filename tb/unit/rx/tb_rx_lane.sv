`timescale 1ps/1ps
/* verilator lint_off ZERODLY */
// a jittered bit edge can fall due at once
module tb_rx_lane;

    // bit, edge-clock and core periods are exact multiples, so a word is 3.125 core cycles
    localparam int UI           = 1665;
    localparam int CORE_PERIOD  = 10656;
    localparam int JITTER       = 150;
    localparam int RELEASE      = 12;
    localparam int MAX_IMAGES   = 4096;
    localparam int TRAIN_CYCLES = 72000;
    localparam int UNSET        = 1 << 30;
`ifdef SINGLE_LANE
    localparam int LANES        = 1;
`else
    localparam int LANES        = 2;
`endif
    // lane 1 sees the stream later, so it trains to another tap
    localparam int SKEW         = 700;

    // clocks and resets

    logic rx_eclk = 1'b0;
    logic rx_clk = 1'b0;
    logic core_clk = 1'b0;
    logic rx_reset = 1'b0;
    logic core_reset = 1'b0;
    logic gear_reset = 1'b0;

    // resets rise at 1 ps so that an event simulator sees their edge
    initial begin
        #1;
        rx_reset   = 1'b1;
        core_reset = 1'b1;
        gear_reset = 1'b1;
    end

    always #(UI) rx_eclk = ~rx_eclk;

    initial begin
        #50;
        forever begin
            rx_clk = 1'b1;
            #(2 * UI);
            rx_clk = 1'b0;
            #(2 * UI);
        end
    end

    initial begin
        #(1234);
        forever #(CORE_PERIOD / 2) core_clk = ~core_clk;
    end

    // lanes under test: lane 0 is checked in full, lane 1 shares its training engine

    logic             pad = 1'b0;
    logic [LANES-1:0] lane_pad;
    logic [3:0]       rx_bits [0:LANES-1];
    logic [LANES-1:0] delay_load, delay_move, delay_direction, delay_limit;
    logic             release_strobe = 1'b0;
    logic             release_slot0 = 1'b0;
    logic [LANES-1:0] slot_valid_all, slot_error_all, slot_dead_all;
    logic [15:0]      slot_word_all [0:LANES-1];
    logic [LANES-1:0] soi_seen_all, crc_done_all, crc_error_all;
    logic [2:0]       soi_position_all [0:LANES-1];
    logic [4:0]       soi_image_all [0:LANES-1];
    logic [LANES-1:0] aligned_all, code_error_all, realign_all;

    assign lane_pad[0] = pad;

    for (genvar l = 0; l < LANES; l++) begin : g_io
        rx_lane_io u_io (
            .pad             (lane_pad[l]),
            .rx_eclk         (rx_eclk),
            .rx_clk          (rx_clk),
            .gear_reset      (gear_reset),
            .delay_load      (delay_load[l]),
            .delay_move      (delay_move[l]),
            .delay_direction (delay_direction[l]),
            .delay_limit     (delay_limit[l]),
            .rx_bits         (rx_bits[l])
        );
    end

`ifndef SINGLE_LANE
    always @(pad)
        lane_pad[1] <= #(SKEW) pad;
`endif

    logic [LANES-1:0] train_request, train_grant, measure_locked, measure_idle, measure_error;
    logic             train_unlock, train_done, train_passed, hunt_tick, hold_tick, first_pass;
    logic [LANES-1:0][1:0] word_offset;
    logic [LANES-1:0] word_waiting, word_locked;
    logic             side_checked, side_slipped, slip_request;

    rx_training_shared #(.LANES(LANES)) u_training (
        .clk             (rx_clk),
        .reset           (rx_reset),
        .train_request   (train_request),
        .train_grant     (train_grant),
        .train_unlock    (train_unlock),
        .train_done      (train_done),
        .train_passed    (train_passed),
        .first_pass      (first_pass),
        .measure_locked  (measure_locked),
        .measure_idle    (measure_idle),
        .measure_error   (measure_error),
        .hunt_tick       (hunt_tick),
        .hold_tick       (hold_tick),
        .delay_load      (delay_load),
        .delay_move      (delay_move),
        .delay_direction (delay_direction),
        .delay_limit     (delay_limit),
        .word_offset     (word_offset),
        .word_waiting    (word_waiting),
        .word_locked     (word_locked),
        .side_checked    (side_checked),
        .side_slipped    (side_slipped),
        .slip_request    (slip_request),
        // the receive clock here has no divider, so a slip is answered without one
        .slip_done       (slip_request)
    );

    for (genvar l = 0; l < LANES; l++) begin : g_lane
        rx_lane_core u_lane (
            .rx_clk           (rx_clk),
            .rx_reset         (rx_reset),
            .rx_bits          (rx_bits[l]),
            .train_request    (train_request[l]),
            .train_grant      (train_grant[l]),
            .train_unlock     (train_unlock),
            .train_done       (train_done),
            .train_passed     (train_passed),
            .measure_locked   (measure_locked[l]),
            .measure_idle     (measure_idle[l]),
            .measure_error    (measure_error[l]),
            .hunt_tick        (hunt_tick),
            .hold_tick        (hold_tick),
            .image_mark       (),
            .word_offset      (word_offset[l]),
            .word_waiting     (word_waiting[l]),
            .word_locked      (word_locked[l]),
            .side_checked     (side_checked),
            .side_slipped     (side_slipped),
            .core_clk         (core_clk),
            .core_reset       (core_reset),
            .release_strobe   (release_strobe),
            .release_slot0    (release_slot0),
            .slot_valid       (slot_valid_all[l]),
            .slot_word        (slot_word_all[l]),
            .slot_error       (slot_error_all[l]),
            .slot_dead        (slot_dead_all[l]),
            .soi_seen         (soi_seen_all[l]),
            .soi_position     (soi_position_all[l]),
            .soi_image        (soi_image_all[l]),
            .crc_done         (crc_done_all[l]),
            .crc_error        (crc_error_all[l]),
            .aligned          (aligned_all[l]),
            .code_error_event (code_error_all[l]),
            .realign_event    (realign_all[l])
        );
    end

    logic        slot_valid, slot_error, slot_dead, soi_seen, crc_done, crc_error;
    logic        aligned, code_error_event, realign_event;
    logic [15:0] slot_word;
    logic [2:0]  soi_position;
    logic [4:0]  soi_image;

    assign slot_valid       = slot_valid_all[0];
    assign slot_word        = slot_word_all[0];
    assign slot_error       = slot_error_all[0];
    assign slot_dead        = slot_dead_all[0];
    assign soi_seen         = soi_seen_all[0];
    assign soi_position     = soi_position_all[0];
    assign soi_image        = soi_image_all[0];
    assign crc_done         = crc_done_all[0];
    assign crc_error        = crc_error_all[0];
    assign aligned          = aligned_all[0];
    assign code_error_event = code_error_all[0];
    assign realign_event    = realign_all[0];

    // failures

    int failures = 0;

    task automatic fail(input string message);
        failures++;
        if (failures <= 30)
            $display("FAIL at %0t ps: %s", $time, message);
    endtask

    // tables of the reference model

    logic [10:0] encode_table [0:515];
    logic [15:0] constants [0:1];
    logic [9:0]  invalid_code;

    function automatic logic [15:0] crc_byte(input logic [15:0] crc, input logic [7:0] data);
        for (int i = 7; i >= 0; i--)
            crc = (crc[15] ^ data[i]) ? ({crc[14:0], 1'b0} ^ 16'h1021) : {crc[14:0], 1'b0};
        return crc;
    endfunction

    // sender: one shared word grid, image n from word ceil(38.4 n)

    logic [15:0] slot_data [0:MAX_IMAGES-1][0:33];
    logic [33:0] error_slots [0:MAX_IMAGES-1];
    logic        bad_crc [0:MAX_IMAGES-1];
    logic        no_soi [0:MAX_IMAGES-1];
    logic        silent [0:MAX_IMAGES-1];

    int  word_index = 0;
    int  sending_image = 0;
    int  soi_sent_image = -1;
    int  crc_sent_image = -1;
    logic sender_rd = 1'b0;
    logic [15:0] sender_crc;
    longint bit_count = 0;
    longint start_time;
    int channel_delay;

    function automatic int grid(input int n);
        return (192 * n + 4) / 5;
    endfunction

    function automatic logic [9:0] encode(input int symbol);
        logic [10:0] entry;
        entry = encode_table[(sender_rd ? 258 : 0) + symbol];
        sender_rd = entry[10];
        return entry[9:0];
    endfunction

    task automatic next_word(output logic [19:0] bits, output int kind, output int image);
        int n, k;
        logic [15:0] value;
        n = sending_image;
        if (word_index >= grid(n + 1))
            n++;
        sending_image = n;
        image = n;
        k = word_index - grid(n);
        word_index++;
        kind = k;

        if (silent[n]) begin
            bits = '0;
        end else if (k == 0 && !no_soi[n]) begin
            logic [7:0] soi_data;
            for (int j = 0; j < 34; j++)
                slot_data[n][j] = 16'($urandom);
            soi_data   = {5'(n), 3'(n % 5)};
            sender_crc = crc_byte(16'hFFFF, soi_data);
            bits[9:0]   = encode(257);
            bits[19:10] = encode(int'(soi_data));
        end else if (k >= 1 && k <= 34) begin
            value      = slot_data[n][k - 1];
            sender_crc = crc_byte(crc_byte(sender_crc, value[7:0]), value[15:8]);
            if (error_slots[n][k - 1])
                bits[9:0] = invalid_code;
            else
                bits[9:0] = encode(int'(value[7:0]));
            bits[19:10] = encode(int'(value[15:8]));
        end else if (k == 35) begin
            value       = sender_crc ^ (bad_crc[n] ? 16'h5A5A : 16'h0000);
            bits[9:0]   = encode(int'(value[7:0]));
            bits[19:10] = encode(int'(value[15:8]));
        end else begin
            if (k == 0) begin
                for (int j = 0; j < 34; j++)
                    slot_data[n][j] = 16'($urandom);
                sender_crc = 16'hFFFF;
            end
            bits[9:0]   = encode(256);
            bits[19:10] = encode(int'(8'h50));
        end
    endtask

    task automatic send_bit(input logic value);
        longint target;
        int jitter;
        jitter = int'($urandom_range(2 * JITTER)) - JITTER;
        target = start_time + bit_count * longint'(UI) + longint'(channel_delay) + longint'(jitter);
        bit_count++;
        if (target > $time)
            #(target - $time);
        pad = value;
    endtask

    initial begin : sender
        logic [19:0] bits;
        int kind, image, junk;
        string directory;

        if (!$value$plusargs("tables=%s", directory)) begin
            $display("FAIL: +tables=<directory> not given");
            $fatal(1);
        end
        $readmemh({directory, "/encode.hex"}, encode_table);
        $readmemh({directory, "/constants.hex"}, constants);
        if ($isunknown(encode_table[515]) || $isunknown(constants[1])) begin
            $display("FAIL: model tables incomplete");
            $fatal(1);
        end
        invalid_code = constants[1][9:0];
        if (crc_byte(crc_byte(crc_byte(crc_byte(crc_byte(crc_byte(crc_byte(crc_byte(crc_byte(
                16'hFFFF, "1"), "2"), "3"), "4"), "5"), "6"), "7"), "8"), "9") != constants[0])
            fail("testbench crc differs from the model check value");

        for (int n = 0; n < MAX_IMAGES; n++) begin
            error_slots[n] = '0;
            bad_crc[n]     = 1'b0;
            no_soi[n]      = 1'b0;
            silent[n]      = 1'b0;
        end

        // arbitrary phase and bit offset
        channel_delay = int'($urandom_range(UI - 1));
        junk          = int'($urandom_range(19));
        $display("channel delay %0d ps, %0d leading bits", channel_delay, junk);
        start_time = 100000;
        for (int i = 0; i < junk; i++)
            send_bit(1'($urandom));
        word_index = 0;
        forever begin
            next_word(bits, kind, image);
            for (int b = 0; b < 20; b++)
                send_bit(bits[b]);
            if (kind == 0)
                soi_sent_image = image;
            if (kind == 35)
                crc_sent_image = image;
        end
    end

    // delay taps as the lanes drive them

    int tap [0:LANES-1];
    int loads [0:LANES-1];

    for (genvar l = 0; l < LANES; l++) begin : g_tap
        initial begin
            tap[l]   = 0;
            loads[l] = 0;
        end

        always @(posedge delay_load[l]) begin
            tap[l] = 0;
            loads[l]++;
        end

        always @(negedge delay_move[l]) begin
            if (!delay_direction[l] && tap[l] < 127)
                tap[l]++;
        end
    end

    // one lane of a side at a time moves its delay, the others hold theirs
    int rx_cycles_out_of_reset = 0;

    always @(posedge rx_clk) begin
        if (rx_reset)
            rx_cycles_out_of_reset <= 0;
        else if (rx_cycles_out_of_reset < 4)
            rx_cycles_out_of_reset <= rx_cycles_out_of_reset + 1;
        if (!rx_reset && rx_cycles_out_of_reset >= 2 && ($countones(delay_load) > 1 || $countones(delay_move) > 1
                                            || (delay_load & delay_move) != '0))
            fail($sformatf("delay controls of two lanes at once: load %b move %b", delay_load, delay_move));
    end

    // sampling phase after the previous bit boundary, centre of the eye at UI / 2
    function automatic int sampling_phase(input int lane);
        longint phase;
        phase = -(start_time + longint'(channel_delay) + longint'(lane * SKEW) + longint'(tap[lane] * 25));
        phase = phase % longint'(UI);
        if (phase < 0)
            phase += longint'(UI);
        return int'(phase);
    endfunction

    // core side: epoch, release and checks

    int  cycle = 0;
    int  epoch_cycle = UNSET;
    int  epoch_image = 0;
    int  healthy_from = UNSET;
    int  healthy_until = UNSET;
    int  partial_slots [0:MAX_IMAGES-1];
    int  dead_from [0:MAX_IMAGES-1];
    int  live_images = 0;
    int  dead_images = 0;
    int  releasing_image = -1;
    int  releasing_slot = -1;
    int  code_errors_seen = 0;
    int  realigns_seen = 0;
    int  crc_errors_seen = 0;
    int  crc_seen = 0;
    int  soi_seen_count = 0;
    int  slots_checked = 0;
    int  first_cycle_checks = 0;

    logic        release_valid_q [1:2];
    int          release_image_q [1:2];
    int          release_slot_q [1:2];
    logic        reset_before = 1'b1;
    // releases booked by cycle in a ring that spans more than one period and a release
    int          booked [0:511];
    int          release_point = RELEASE;
    int          skip_image = -1;
    int          skip_from = 34;
    logic        expect_first_after_reset = 1'b0;

    initial begin
        for (int n = 0; n < MAX_IMAGES; n++) begin
            partial_slots[n] = -1;
            dead_from[n]     = 34;
        end
        for (int c = 0; c < 512; c++)
            booked[c] = -1;
        release_valid_q[1] = 1'b0;
        release_valid_q[2] = 1'b0;
    end

    function automatic int ceil_slot(input int j);
        return (25 * j + 7) / 8;
    endfunction

    function automatic int live_slots(input int n);
        if (partial_slots[n] >= 0)
            return partial_slots[n];
        return (n >= healthy_from && n < healthy_until) ? 34 : 0;
    endfunction

    function automatic int recent_image(input int sent, input int low_bits);
        int n;
        n = sent;
        while (n >= 0 && (n % 32) != low_bits)
            n--;
        return n;
    endfunction

    always @(posedge core_clk) begin
        logic reset_now;
        int   period, n, j;
        bit   releasing;

        reset_now = core_reset;
        cycle++;

        // slot returned one cycle after each accepted release
        if (slot_valid !== (release_valid_q[2] && !reset_before && !reset_now))
            fail($sformatf("slot_valid %b for release %b (reset %b %b)", slot_valid,
                           release_valid_q[2], reset_before, reset_now));
        if (release_valid_q[2] && !reset_before && !reset_now && slot_valid === 1'b1) begin
            n = release_image_q[2];
            j = release_slot_q[2];
            slots_checked++;
            if (expect_first_after_reset) begin
                first_cycle_checks++;
                expect_first_after_reset = 1'b0;
            end
            if (slot_dead) begin
                if (slot_word !== 16'h0000 || slot_error !== 1'b0)
                    fail("dead slot with a word or error");
                if (j < live_slots(n))
                    fail($sformatf("image %0d slot %0d dead, must be live", n, j));
                if (dead_from[n] > j)
                    dead_from[n] = j;
                if (j == 33)
                    dead_images++;
            end else begin
                logic [15:0] expected;
                expected = error_slots[n][j] ? 16'h0000 : slot_data[n][j];
                if (dead_from[n] < j)
                    fail($sformatf("image %0d slot %0d live after dead slot %0d", n, j, dead_from[n]));
                if (slot_word !== expected || slot_error !== error_slots[n][j])
                    fail($sformatf("image %0d slot %0d word %04x error %b, expected %04x %b",
                                   n, j, slot_word, slot_error, expected, error_slots[n][j]));
                if (j == 33)
                    live_images++;
            end
        end
        reset_before = reset_now;

        // releases run on the epoch once it is set, every image, dead lane or not.
        // each period books its 34 releases with the release point of the moment.
        release_valid_q[2] <= release_valid_q[1];
        release_image_q[2] <= release_image_q[1];
        release_slot_q[2]  <= release_slot_q[1];
        if (epoch_cycle != UNSET && cycle >= epoch_cycle && (cycle - epoch_cycle) % 120 == 0) begin
            period = (cycle - epoch_cycle) / 120;
            n = epoch_image + period;
            for (int s = 0; s < 34; s++) begin
                if (skip_image == n && s >= skip_from)
                    continue;
                if (booked[(cycle + release_point + ceil_slot(s)) % 512] != -1)
                    fail("testbench booked two releases in one cycle");
                booked[(cycle + release_point + ceil_slot(s)) % 512] = n * 64 + s;
            end
        end
        releasing = booked[(cycle + 1) % 512] != -1;
        j = 0;
        if (releasing) begin
            n = booked[(cycle + 1) % 512] / 64;
            j = booked[(cycle + 1) % 512] % 64;
            booked[(cycle + 1) % 512] = -1;
            release_image_q[1] <= n;
            release_slot_q[1]  <= j;
            releasing_image    = n;
            releasing_slot     = j;
        end
        release_valid_q[1] <= releasing;
        release_strobe     <= releasing;
        release_slot0      <= releasing && j == 0;
    end

    // no unknown control output once the first reset has been applied
    logic reset_applied = 1'b0;

    always @(posedge core_clk) begin
        if (core_reset)
            reset_applied <= 1'b1;
        // a reduction, because Icarus 13 gets $isunknown of a concatenation wrong
        if (reset_applied && (^{slot_valid_all, slot_dead_all, slot_error_all, soi_seen_all, crc_done_all,
                                aligned_all, code_error_all, realign_all}) === 1'bx)
            fail("unknown control output on the core side");
    end

    always @(posedge rx_clk) begin
        if (reset_applied && (^{delay_load, delay_move, delay_direction}) === 1'bx)
            fail("unknown delay control");
    end

    // The side reports its first training pass from its reset until every lane has finished
    // one training, passed or failed, and three image periods more. first_pass is registered,
    // so it rises one cycle after the reset ends and falls ALIGN_CYCLES + 1 cycles after
    // train_done of the last lane rises, exactly.
    //
    // The lane trained last must be aligned in the receive domain within two image periods
    // of its training, and so by the last sample of the pass. It can be checked here because
    // every lane sees the same skew at every training, so a lane decides the side and none
    // waits for the late rule. An earlier lane can be out of alignment by an injected fault.
    localparam int IMAGE_CYCLES = 192;
    localparam int ALIGN_CYCLES = 3 * IMAGE_CYCLES;

    logic [LANES-1:0] rx_aligned;

    for (genvar l = 0; l < LANES; l++) begin : g_rx_aligned
        assign rx_aligned[l] = g_lane[l].u_lane.rx_aligned;
    end

    logic [LANES-1:0] trained_once = '0;
    logic [LANES-1:0] passed_last = '0;
    logic             first_pass_before = 1'b0;
    logic             last_aligned_before = 1'b0;
    int               granted_lane = 0;
    int               last_lane = 0;
    int               since_reset = 0;
    int               since_trained = -1;
    int               last_aligned_after = -1;
    int               first_pass_ends = 0;

    always @(posedge rx_clk) begin
        if (rx_reset) begin
            trained_once       = '0;
            passed_last        = '0;
            since_reset        = 0;
            since_trained      = -1;
            last_aligned_after = -1;
            first_pass_before  = 1'b0;
            if (reset_applied && first_pass !== 1'b0)
                fail("first training pass reported in the rx reset");
        end else if (reset_applied) begin
            since_reset++;
            if (since_trained >= 0)
                since_trained++;

            // level of first_pass
            if (since_reset > 1 && since_trained < 0 && first_pass !== 1'b1)
                fail("first training pass not reported before every lane has trained");
            if (since_trained >= 1 && since_trained <= ALIGN_CYCLES && first_pass !== 1'b1)
                fail($sformatf("first training pass not reported %0d cycles after the last lane trained",
                               since_trained));
            if (since_trained > ALIGN_CYCLES && first_pass !== 1'b0)
                fail($sformatf("first training pass still reported %0d cycles after the last lane trained",
                               since_trained));

            // last lane aligned while the pass is still reported
            if (since_trained >= 0 && last_aligned_after < 0 && rx_aligned[last_lane])
                last_aligned_after = since_trained;
            if (since_trained >= 1 && first_pass_before === 1'b1 && first_pass === 1'b0) begin
                first_pass_ends++;
                $display("first training pass ended %0d rx cycles after lane %0d trained, aligned after %0d",
                         since_trained, last_lane, last_aligned_after);
                if (!passed_last[last_lane])
                    fail($sformatf("lane %0d trained last and failed its training, so its alignment is unchecked",
                                   last_lane));
                else if (!last_aligned_before)
                    fail($sformatf("lane %0d trained last and is not aligned at the end of the first pass",
                                   last_lane));
                else if (last_aligned_after > 2 * IMAGE_CYCLES)
                    fail($sformatf("lane %0d trained last and aligned %0d cycles after its training",
                                   last_lane, last_aligned_after));
            end

            // trainings
            for (int l = 0; l < LANES; l++)
                if (train_grant[l])
                    granted_lane = l;
            if (train_done) begin
                trained_once[granted_lane] = 1'b1;
                passed_last[granted_lane]  = train_passed;
            end
            if (&trained_once && since_trained < 0) begin
                since_trained = 0;
                last_lane     = granted_lane;
            end
            first_pass_before   = first_pass;
            last_aligned_before = rx_aligned[last_lane];
        end
    end

    // events

    int last_soi_image = -1;
    int last_crc_image = -1;

    always @(posedge core_clk) begin
        int n;
        if (soi_seen) begin
            soi_seen_count++;
            n = recent_image(soi_sent_image, int'(soi_image));
            if (n < 0 || soi_position != 3'(n % 5))
                fail($sformatf("soi position %0d image %0d does not match the stream", soi_position, soi_image));
            if (n == last_soi_image)
                fail($sformatf("second soi_seen for image %0d", n));
            last_soi_image = n;
            if (n >= 0 && n % 5 == 0) begin
                if (epoch_cycle == UNSET) begin
                    epoch_cycle = cycle;
                    epoch_image = n;
                    $display("epoch set at image %0d", n);
                end else if ((cycle - epoch_cycle) % 600 > 2 && (cycle - epoch_cycle) % 600 < 598) begin
                    fail($sformatf("position-0 soi of image %0d arrives %0d cycles off the epoch", n,
                                   (cycle - epoch_cycle) % 600));
                end
            end
        end
        if (crc_done) begin
            crc_seen++;
            n = crc_sent_image;
            if (n == last_crc_image)
                fail($sformatf("second crc_done for image %0d", n));
            last_crc_image = n;
            if (crc_error)
                crc_errors_seen++;
            if (n < 0 || crc_error !== (bad_crc[n] || error_slots[n] != '0))
                fail($sformatf("crc_error %b for image %0d", crc_error, n));
        end
        if (code_error_event)
            code_errors_seen++;
        if (realign_event)
            realigns_seen++;
    end

    // scenario

    task automatic wait_images(input int count);
        int target;
        target = sending_image + count;
        wait (sending_image >= target);
    endtask

    // a retry keeps the delay; training loads it again and may wait for the other lanes
    int loads_mark = 0;

    task automatic wait_aligned(input string what, input bit training);
        int start;
        int limit;
        start = cycle;
        limit = training ? LANES * (TRAIN_CYCLES * 2 / 3) + 400 : 600;
        while (aligned !== 1'b1) begin
            @(posedge core_clk);
            if (cycle - start > limit) begin
                fail({"no alignment after ", what});
                $display("FAIL: rx lane, %0d failures", failures);
                $finish;
            end
        end
        $display("aligned after %s in %0d core cycles (%0d us) by %s, tap %0d, sampling phase %0d ps of %0d",
                 what, cycle - start, (cycle - start) * CORE_PERIOD / 1000000,
                 loads[0] != loads_mark ? "training" : "retry", tap[0], sampling_phase(0), UI);
        if (training && loads[0] == loads_mark)
            fail({"lane retried instead of training after ", what});
        if (!training && loads[0] != loads_mark)
            fail({"lane trained instead of retrying after ", what});
        if (sampling_phase(0) < UI / 2 - 250 || sampling_phase(0) > UI / 2 + 250)
            fail($sformatf("tap %0d samples %0d ps after the bit boundary, not near %0d", tap[0],
                           sampling_phase(0), UI / 2));
    endtask

    task automatic wait_healthy(input string what, input bit training);
        wait_aligned(what, training);
        healthy_from  = sending_image + 2;
        healthy_until = UNSET;
        wait (epoch_cycle != UNSET);
        wait (releasing_image >= healthy_from + 2);
    endtask

    task automatic wait_lost(input string what);
        int start;
        start = cycle;
        loads_mark = loads[0];
        while (aligned !== 1'b0) begin
            @(posedge core_clk);
            if (cycle - start > 2000) begin
                fail({"alignment not lost after ", what});
                break;
            end
        end
    endtask

    task automatic wait_release(input int slot);
        do
            @(posedge release_strobe);
        while (release_slot_q[1] != slot);
    endtask

    int fault_image;
    int reset_image;
    int loads_before;

    initial begin : scenario
        #(20 * CORE_PERIOD);
        // resets end just after a clock edge, as from a reset synchronizer
        @(posedge rx_clk);
        #10;
        gear_reset = 1'b0;
        rx_reset   = 1'b0;
        @(posedge core_clk);
        #10;
        core_reset = 1'b0;

        // first alignment from an arbitrary phase and bit offset
        wait_healthy("power-up", 1'b1);

        // two code errors: zero words with the error flag, and a failed crc
        fault_image = sending_image + 3;
        error_slots[fault_image][5]  = 1'b1;
        error_slots[fault_image][17] = 1'b1;
        wait_images(6);

        // one crc error alone: words still delivered
        fault_image = sending_image + 3;
        bad_crc[fault_image] = 1'b1;
        wait_images(6);

        // missing start of image
        fault_image = sending_image + 3;
        no_soi[fault_image] = 1'b1;
        healthy_until = fault_image;
        wait_lost("missing soi");
        wait_healthy("missing soi", 1'b0);

        // lost at word 23: slots 20 to 22 flagged, slot 23 on dead, nothing shifted
        fault_image = sending_image + 3;
        for (int s = 20; s <= 23; s++)
            error_slots[fault_image][s] = 1'b1;
        partial_slots[fault_image] = 23;
        healthy_until = fault_image;
        wait_lost("four code errors");
        wait (releasing_image > fault_image);
        if (dead_from[fault_image] != 23)
            fail($sformatf("image lost at word 23 went dead at slot %0d", dead_from[fault_image]));
        wait_healthy("four code errors", 1'b1);

        // seven silent images: the retry finds no comma, and the lane trains again
        fault_image = sending_image + 3;
        for (int n = fault_image; n < fault_image + 7; n++)
            silent[n] = 1'b1;
        healthy_until = fault_image;
        wait_lost("silence");
        wait_healthy("silence", 1'b1);

        // rx reset alone in mid-traffic, ending just before a release
        wait_release(17);
        reset_image = releasing_image;
        partial_slots[reset_image] = 17;
        healthy_until = reset_image;
        #(CORE_PERIOD / 3);
        rx_reset = 1'b1;
        loads_mark = loads[0];
        repeat (9) @(posedge rx_clk);
        wait_release(21);
        @(posedge rx_clk);
        #10;
        rx_reset = 1'b0;
        wait_healthy("rx reset", 1'b1);

        // core reset alone in mid-traffic, the first cycle after it carries a release
        loads_before = loads[0];
        wait_release(23);
        reset_image = releasing_image;
        partial_slots[reset_image] = 23;
        healthy_until = reset_image;
        #(CORE_PERIOD / 3);
        core_reset = 1'b1;
        repeat (4) @(posedge core_clk);
        @(posedge release_strobe);
        #10;
        core_reset = 1'b0;
        expect_first_after_reset = 1'b1;
        healthy_from  = reset_image + 2;
        healthy_until = UNSET;
        wait (releasing_image >= healthy_from + 2);
        if (loads[0] != loads_before)
            fail("core reset made the rx side retrain");
        if (expect_first_after_reset)
            fail("no release checked in the first cycle after the core reset");

        // the release stops after slot 29, as when the epoch stops: the next image
        // finds an unmarked word at its slot-0 release and is dead, nothing shifts
        fault_image = releasing_image + 2;
        skip_image = fault_image;
        skip_from = 30;
        healthy_until = fault_image + 1;
        partial_slots[fault_image] = 30;
        wait (releasing_image > fault_image + 1);
        if (dead_from[fault_image + 1] != 0)
            fail("image after the stopped release was not dead at slot 0");
        healthy_from  = fault_image + 3;
        healthy_until = UNSET;
        wait (releasing_image >= healthy_from + 2);

        // release point moved 58 cycles late: the buffer overflows, the lane is dead,
        // and one image without releases later the lane rejoins at the old point
        fault_image = releasing_image + 2;
        healthy_until = fault_image;
        wait (releasing_image == fault_image - 1 && releasing_slot == 33);
        release_point = RELEASE + 58;
        skip_image = fault_image + 3;
        skip_from = 0;
        wait (releasing_image == fault_image + 2 && releasing_slot == 33);
        wait (epoch_cycle != UNSET && (cycle - epoch_cycle) % 120 == 60);
        release_point = RELEASE;
        healthy_from  = fault_image + 5;
        healthy_until = UNSET;
        wait (releasing_image >= healthy_from + 2);
        if (dead_from[fault_image] != 0 || dead_from[fault_image + 2] != 0)
            fail("overflowing lane was not dead");

        // three crc errors in a row
        fault_image = sending_image + 3;
        for (int n = fault_image; n < fault_image + 3; n++)
            bad_crc[n] = 1'b1;
        healthy_until = fault_image + 3;
        wait_lost("three crc errors");
        wait_healthy("three crc errors", 1'b0);
        wait_images(4);

        // every lane of the side ends aligned at the centre of its own eye
        for (int l = 1; l < LANES; l++) begin
            int start;
            start = cycle;
            while (aligned_all[l] !== 1'b1 && cycle - start < LANES * TRAIN_CYCLES)
                @(posedge core_clk);
            $display("lane %0d: aligned %b, tap %0d, %0d loads, sampling phase %0d ps of %0d",
                     l, aligned_all[l], tap[l], loads[l], sampling_phase(l), UI);
            if (aligned_all[l] !== 1'b1)
                fail($sformatf("lane %0d not aligned at the end", l));
            if (sampling_phase(l) < UI / 2 - 250 || sampling_phase(l) > UI / 2 + 250)
                fail($sformatf("lane %0d tap %0d samples %0d ps after the bit boundary", l, tap[l],
                               sampling_phase(l)));
        end

        // the first pass after the rx reset has ended
        wait (since_trained > ALIGN_CYCLES + 1);

        // totals
        if (code_errors_seen != 7)
            fail($sformatf("%0d code error events, expected 7", code_errors_seen));
        if (realigns_seen != 4)
            fail($sformatf("%0d realign events, expected 4", realigns_seen));
        if (crc_errors_seen != 5)
            fail($sformatf("%0d crc errors, expected 5", crc_errors_seen));
        if (first_cycle_checks != 1)
            fail("release after the core reset not checked");
        if (first_pass_ends != 2)
            fail($sformatf("first training pass ended %0d times, expected at power-up and after the rx reset",
                           first_pass_ends));

        $display("%0d images sent, %0d live and %0d dead images released, %0d slots checked",
                 sending_image, live_images, dead_images, slots_checked);
        $display("%0d soi, %0d crc (%0d failed), %0d code errors, %0d realigns",
                 soi_seen_count, crc_seen, crc_errors_seen, code_errors_seen, realigns_seen);
        if (failures == 0)
            $display("PASS: rx lane");
        else
            $display("FAIL: rx lane, %0d failures", failures);
        $finish;
    end

    initial begin
        #(64'd12_000_000_000);
        $display("FAIL: time-out");
        $finish;
    end

endmodule
