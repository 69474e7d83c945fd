`timescale 1ps/1ps

module tb_shell;
    import shell_tb_pkg::*;

    localparam int CORE_HALF = 5333;
    localparam int ETH_HALF = 4000;
    localparam int TX_HALF = 3333;
    localparam int SLOWEST = 23;

    // clocks and resets
    logic core_clk = 1'b0;
    logic eth_clk = 1'b0;
    logic tx_clk = 1'b0;
    logic core_clock_run = 1'b1;
    logic core_reset = 1'b1;
    logic eth_reset = 1'b1;
    logic tx_reset = 1'b1;
    logic reference_lost = 1'b0;

    always #(CORE_HALF) if (core_clock_run || core_clk) core_clk = ~core_clk;
    always #(ETH_HALF) eth_clk = ~eth_clk;
    always #(TX_HALF) tx_clk = ~tx_clk;

    longint now = 0;
    always @(posedge core_clk) now <= now + 1;

    // lanes; the releases pass a register of their side, one cycle ahead of the channel maps
    logic [1:0]  release_strobe, release_slot0;
    logic [31:0] slot_valid, slot_error, slot_dead, soi_seen, crc_done, crc_error, aligned;
    logic [31:0] code_error_event, realign_event;
    logic [31:0] lane_code_error;
    logic [31:0] code_error_inject = '0;
    logic [31:0][15:0] slot_word;
    logic [31:0][2:0]  soi_position;
    logic [31:0][4:0]  soi_image;
    int     slot_image [LANES];
    longint soi_arrival [LANES];

    longint grid_origin = 200;
    int     skew_eighths [LANES];
    logic   link_up [LANES];
    int     crc_bad_image [LANES];
    int     error_image [LANES];
    int     error_slot [LANES];

    initial begin
        for (int l = 0; l < LANES; l++) begin
            skew_eighths[l] = (l * 13) % 48;
            link_up[l] = 1'b1;
            crc_bad_image[l] = -1;
            error_image[l] = -1;
            error_slot[l] = -1;
        end
        skew_eighths[SLOWEST] = 60;
    end

    for (genvar l = 0; l < LANES; l++) begin : g_lane
        lane_model #(.LANE(l)) u_lane (
            .clk              (core_clk),
            .reset            (core_reset),
            .now              (now),
            .grid_origin      (grid_origin),
            .skew_eighths     (skew_eighths[l]),
            .link_up          (link_up[l]),
            .crc_bad_image    (crc_bad_image[l]),
            .error_image      (error_image[l]),
            .error_slot       (error_slot[l]),
            .release_strobe   (release_strobe[l / 16]),
            .release_slot0    (release_slot0[l / 16]),
            .slot_valid       (slot_valid[l]),
            .slot_word        (slot_word[l]),
            .slot_error       (slot_error[l]),
            .slot_dead        (slot_dead[l]),
            .soi_seen         (soi_seen[l]),
            .soi_position     (soi_position[l]),
            .soi_image        (soi_image[l]),
            .crc_done         (crc_done[l]),
            .crc_error        (crc_error[l]),
            .aligned          (aligned[l]),
            .code_error_event (lane_code_error[l]),
            .realign_event    (realign_event[l]),
            .slot_image       (slot_image[l]),
            .soi_arrival      (soi_arrival[l])
        );
    end

    // code errors from the lanes and from the test, which adds single-cycle pulses
    assign code_error_event = lane_code_error | code_error_inject;

    // device under test
    logic        bus_request = 1'b0;
    logic        bus_write = 1'b0;
    logic [15:0] bus_address = '0;
    logic [31:0] bus_write_data = '0;
    logic        bus_done;
    logic [31:0] bus_read_data;
    logic [1:0]  bus_status;
    logic [5:0]  tx_word_offset;
    logic        image_start, row_valid;
    logic [5:0]  row_index;
    logic [36*18-1:0] row_entries;
    logic [12:0] seed_threshold;
    logic [2:0]  time_window, strip_limit;
    logic [15:0] pair_threshold, readout_threshold;
    logic        header_valid, crc_valid, pattern_start, epoch_running;
    logic [15:0] epoch_image;
    logic [15:0] image_number;
    logic [2:0]  pattern_position;
    logic [31:0] dead_lane_mask, crc_error_mask;
    logic        image_dropped;
    logic [15:0] dropped_number;
    logic [2:0]  dropped_position;
    logic [9:0]  readout_address = '0;
    logic [1:0]  first_training = '0;
    logic [36*18-1:0] readout_data;

    shell_core dut (
        .core_clk          (core_clk),
        .core_reset        (core_reset),
        .eth_clk           (eth_clk),
        .eth_reset         (eth_reset),
        .tx_clk            (tx_clk),
        .tx_reset          (tx_reset),
        .variant           (1'b1),
        .reference_lost    (reference_lost),
        .unchecked_run     (1'b0),
        .first_pass        (first_training),
        .release_strobe    (release_strobe),
        .release_slot0     (release_slot0),
        .slot_valid        (slot_valid),
        .slot_word         (slot_word),
        .slot_error        (slot_error),
        .slot_dead         (slot_dead),
        .soi_seen          (soi_seen),
        .soi_position      (soi_position),
        .soi_image         (soi_image),
        .crc_done          (crc_done),
        .crc_error         (crc_error),
        .aligned           (aligned),
        .code_error_event  (code_error_event),
        .realign_event     (realign_event),
        .bus_request       (bus_request),
        .bus_write         (bus_write),
        .bus_address       (bus_address),
        .bus_write_data    (bus_write_data),
        .bus_done          (bus_done),
        .bus_read_data     (bus_read_data),
        .bus_status        (bus_status),
        .tx_word_offset    (tx_word_offset),
        .image_start       (image_start),
        .row_valid         (row_valid),
        .row_index         (row_index),
        .row_entries       (row_entries),
        .seed_threshold    (seed_threshold),
        .time_window       (time_window),
        .strip_limit       (strip_limit),
        .pair_threshold    (pair_threshold),
        .readout_threshold (readout_threshold),
        .readout_enable    (),
        .readout_mac       (),
        .readout_ip        (),
        .readout_port      (),
        .readout_dropped   (32'd0),
        .header_valid      (header_valid),
        .image_number      (image_number),
        .pattern_position  (pattern_position),
        .dead_lane_mask    (dead_lane_mask),
        .crc_valid         (crc_valid),
        .crc_error_mask    (crc_error_mask),
        .image_dropped     (image_dropped),
        .dropped_number    (dropped_number),
        .dropped_position  (dropped_position),
        .pattern_start     (pattern_start),
        .epoch_running     (epoch_running),
        .epoch_image       (epoch_image),
        .readout_address   (readout_address),
        .readout_data      (readout_data)
    );

    // checks
    int errors = 0;
    int checks = 0;
    string test_name;

    task automatic check(input bit condition, input string message);
        checks++;
        if (!condition) begin
            errors++;
            if (errors <= 40)
                $display("ERROR cycle %0d: %s", now, message);
        end
    endtask

    // map copy: what was written to each bank
    logic [17:0] map_bank [2][LANES][64];
    int          swaps_seen = 0;
    logic        last_live_bank = 1'b0;

    initial begin
        for (int b = 0; b < 2; b++)
            for (int l = 0; l < LANES; l++)
                for (int j = 0; j < 64; j++)
                    map_bank[b][l][j] = '0;
    end

    // scoreboard, one record per released image
    typedef struct {
        longint      start;
        logic        bank;
        logic        aborted;
        int          releases;
        int          grid_image;
        logic [31:0] dead_seen;
    } image_t;

    image_t      images [4];
    logic [17:0] expected_store [4][ROWS][COLUMNS];
    int          sequence_number = -1;
    int          images_checked = 0;
    int          rows_checked = 0;
    int          late_total = 0;
    int          next_row_expected = 0;
    int          release_point_now = 10;
    logic [15:0] last_header_image;
    logic [2:0]  last_header_position;
    logic        header_seen = 1'b0;
    int          drops_seen = 0;
    logic        drop_waiting = 1'b0;
    logic [15:0] drop_image;
    logic [2:0]  drop_position;
    longint      position0_phase [$];
    int          phase_lane = SLOWEST;

    // readout reference: rows as presented, per image slot
    logic [17:0] presented [32][ROWS][COLUMNS];
    logic        presented_known [32];
    longint      row_readable [32][ROWS];
    int          current_slot = 0;

    initial
        for (int s = 0; s < 32; s++)
            presented_known[s] = 1'b0;

    // writes of one slot into the expected store; a lane writes (side lane mod 3) cycles after the
    // first, and the latest write to a crystal wins
    int expected_time [4][ROWS][COLUMNS];

    task automatic apply_slot(input int index, input int slot);
        logic bank;
        bank = images[index].bank;
        for (int l = 0; l < LANES; l++) begin
            int eta, column, write_time;
            if (!slot_valid[l])
                continue;
            if (slot_dead[l])
                images[index].dead_seen[l] = 1'b1;
            if (slot == 0 && !slot_dead[l] && images[index].grid_image < 0)
                images[index].grid_image = slot_image[l];
            entry_target(l, map_bank[bank][l][slot], eta, column);
            if (column < 0)
                continue;
            write_time = release_offset(slot) + WRITE_FIRST + (l % 16) % 3;
            if (write_time >= release_offset(row_slot(eta)) + READ_ISSUE) begin
                late_total++;
            end else if (write_time > expected_time[index][eta][column]) begin
                expected_time[index][eta][column] = write_time;
                expected_store[index][eta][column] = (slot_error[l] || slot_dead[l]) ? DEAD_ENTRY
                    : corrected(slot_word[l], map_bank[bank][l][slot][9:0]);
            end
        end
    endtask

    logic stop_seen;
    logic stop_seen_last = 1'b0;
    assign stop_seen = reference_lost || dut.epoch_clear;
    always @(posedge core_clk)
        stop_seen_last <= stop_seen;

    always @(posedge core_clk) begin
        int index;
        int slot;
        if (core_reset) begin
            sequence_number <= -1;
            next_row_expected <= 0;
            header_seen <= 1'b0;
            current_slot = 0;
            for (int e = 0; e < ROWS; e++)
                row_readable[0][e] = -1;
        end else begin
            index = sequence_number & 3;

            // lane releases, one cycle ahead of the image sequence (k = -1 for slot 0)
            check(release_strobe[0] == release_strobe[1] && release_slot0[0] == release_slot0[1],
                  "both sides released together");
            if (release_strobe[0] && release_slot0[0]) begin
                int n;
                n = sequence_number + 1;
                sequence_number <= n;
                images[n & 3].start = now + 1;
                // a stop after the launch aborts the image whose slot 0 is already on its way
                images[n & 3].aborted = stop_seen || stop_seen_last;
                images[n & 3].releases = 1;
                images[n & 3].grid_image = -1;
                images[n & 3].dead_seen = '0;
                for (int e = 0; e < ROWS; e++)
                    for (int p = 0; p < COLUMNS; p++) begin
                        expected_store[n & 3][e][p] = DEAD_ENTRY;
                        expected_time[n & 3][e][p] = -1;
                    end
                check(int'(dut.u_epoch_control.epoch_cycle) == (release_point_now + PERIOD - 1) % PERIOD,
                      $sformatf("slot 0 released to the lanes at epoch cycle %0d", dut.u_epoch_control.epoch_cycle));
                next_row_expected <= 0;
            end else if (release_strobe[0] && sequence_number >= 0) begin
                slot = images[index].releases;
                check(slot < SLOTS, "more than 34 releases in one image");
                check(now == images[index].start + longint'(release_offset(slot)) - 1,
                      $sformatf("slot %0d released %0d cycles after slot 0", slot, now + 1 - images[index].start));
                images[index].releases++;
            end

            // lane slots, one cycle after each release, with the channel maps' release
            if (|slot_valid && sequence_number >= 0) begin
                slot = images[index].releases - 1;
                check(now == images[index].start + longint'(release_offset(slot)),
                      "lane slot one cycle after its release");
                check(dut.side_map_release == 2'b11 && dut.side_map_index[0] == 6'(slot)
                      && dut.side_map_index[1] == 6'(slot), "channel map release and slot number");
                if (slot == 0) begin
                    images[index].bank = dut.u_core_registers.live_bank;
                    if (dut.u_core_registers.live_bank != last_live_bank)
                        swaps_seen++;
                    last_live_bank = dut.u_core_registers.live_bank;
                    current_slot = int'(dut.u_epoch_control.image_slot);
                    presented_known[current_slot] = 1'b1;
                    for (int e = 0; e < ROWS; e++)
                        row_readable[current_slot][e] = -1;
                end
                apply_slot(index, slot);
                if (slot == 0 && images[index].grid_image >= 0 && images[index].grid_image % 5 == 0)
                    position0_phase.push_back(images[index].start - 1 - soi_arrival[phase_lane]);
            end

            if (stop_seen && sequence_number >= 0 && now - images[index].start < PERIOD)
                images[index].aborted = 1'b1;
            if (stop_seen) begin
                header_seen <= 1'b0;
                drop_waiting <= 1'b0;
            end

            // a dropped image comes between two headers, so it is checked at the next one
            if (image_dropped) begin
                check(!drop_waiting, "two images dropped between headers");
                drops_seen++;
                drop_waiting <= 1'b1;
                drop_image <= dropped_number;
                drop_position <= dropped_position;
            end

            // image start and rows
            if (image_start && sequence_number >= 0)
                check(now == images[index].start + 1, "image_start one cycle after the slot-0 release");

            if (row_valid && sequence_number >= 0) begin
                int row;
                row = int'(row_index);
                check(row == next_row_expected, $sformatf("row %0d presented, %0d expected", row, next_row_expected));
                next_row_expected <= row + 1;
                check(now == images[index].start + longint'(row_cycle(row)),
                      $sformatf("row %0d presented %0d cycles after slot 0", row, now - images[index].start));
                if (row >= ROWS) begin
                    check(row_entries == '0, $sformatf("flush row %0d not zero", row));
                end else begin
                    for (int p = 0; p < COLUMNS; p++) begin
                        logic [17:0] want;
                        want = images[index].aborted ? row_entries[18*p +: 18] : expected_store[index][row][p];
                        check(row_entries[18*p +: 18] == want,
                              $sformatf("image %0d row %0d column %0d: %05x, expected %05x",
                                        images[index].grid_image, row, p, row_entries[18*p +: 18], want));
                        presented[current_slot][row][p] = row_entries[18*p +: 18];
                    end
                    row_readable[current_slot][row] = now + 1;
                    rows_checked++;
                end
            end

            // header and crc fields
            if (sequence_number >= 0 && now == images[index].start + HEADER_CYCLE)
                check(header_valid == !images[index].aborted, $sformatf("header_valid %0d, image aborted %0d",
                                                                          header_valid, images[index].aborted));
            if (header_valid) begin
                check(now == images[index].start + HEADER_CYCLE, "header_valid cycle");
                begin
                    check(dead_lane_mask == images[index].dead_seen,
                          $sformatf("dead_lane_mask %08x, expected %08x", dead_lane_mask, images[index].dead_seen));
                    if (images[index].grid_image >= 0) begin
                        check(image_number[4:0] == 5'((images[index].grid_image + IMAGE_BASE) % 32),
                              $sformatf("image number %0d for grid image %0d", image_number,
                                        images[index].grid_image));
                        check(pattern_position == 3'(images[index].grid_image % 5), "pattern position");
                    end
                    // a large decrease of R drops the next start ahead of this header
                    if (header_seen && drop_waiting && drop_image != image_number + 16'd1) begin
                        check(drop_image == last_header_image + 16'd1 && image_number == drop_image + 16'd1,
                              $sformatf("image %0d dropped between headers %0d and %0d", drop_image,
                                        last_header_image, image_number));
                        check(drop_position == 3'((int'(last_header_position) + 1) % 5)
                              && pattern_position == 3'((int'(drop_position) + 1) % 5),
                              $sformatf("dropped image at pattern position %0d", drop_position));
                    end else if (header_seen) begin
                        check(image_number == last_header_image + 16'd1, "image number advances by one");
                    end
                    images_checked++;
                end
                drop_waiting <= image_dropped || (drop_waiting && drop_image == image_number + 16'd1);
                last_header_image <= image_number;
                last_header_position <= pattern_position;
                header_seen <= 1'b1;
            end

            if (crc_valid) begin
                logic [31:0] want;
                check(now == images[index].start + CRC_CYCLE, "crc_valid cycle");
                check(!images[index].aborted, "crc_valid for an aborted image");
                want = '0;
                for (int l = 0; l < LANES; l++)
                    if (images[index].grid_image >= 0 && crc_bad_image[l] == images[index].grid_image)
                        want[l] = 1'b1;
                check(crc_error_mask == want, $sformatf("crc_error_mask %08x, expected %08x", crc_error_mask, want));
            end

            // pattern start at every pass of position 0, cycle 0
            check(pattern_start == (epoch_running && dut.u_epoch_control.epoch_position == 3'd0
                                    && dut.u_epoch_control.epoch_cycle == 7'd0), "pattern_start");
        end
    end

    // readout copy: random reads; the address is in the next cycle and the data two cycles later
    logic [2:0] readout_pending = '0;
    int         readout_slot [3];
    int         readout_row [3];
    logic       readout_dead [3];

    always @(posedge core_clk) begin
        if (readout_pending[2] && !core_reset) begin
            for (int p = 0; p < COLUMNS; p++) begin
                logic [17:0] want;
                want = readout_dead[2] ? DEAD_ENTRY : presented[readout_slot[2]][readout_row[2]][p];
                check(readout_data[18*p +: 18] == want,
                      $sformatf("readout slot %0d row %0d column %0d: %05x, expected %05x",
                                readout_slot[2], readout_row[2], p, readout_data[18*p +: 18], want));
            end
        end
        for (int d = 2; d > 0; d--) begin
            readout_pending[d] <= readout_pending[d - 1];
            readout_slot[d] <= readout_slot[d - 1];
            readout_row[d] <= readout_row[d - 1];
            readout_dead[d] <= readout_dead[d - 1];
        end
        readout_pending[0] <= 1'b0;
        if ($urandom_range(3) == 0 && !dut.image_boundary && !core_reset) begin
            int s, e;
            s = $urandom_range(1) == 0 ? current_slot : int'($urandom_range(31));
            e = int'($urandom_range(ROWS - 1));
            if (presented_known[s]) begin
                readout_address <= {5'(s), 5'(e)};
                readout_slot[0] <= s;
                readout_row[0] <= e;
                readout_pending[0] <= 1'b1;
                readout_dead[0] <= s == current_slot && (row_readable[s][e] < 0 || row_readable[s][e] > now + 1);
            end
        end
    end

    // bus
    task automatic bus_access(input logic write, input logic [15:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output logic [1:0] status);
        int wait_cycles;
        bus_request = 1'b1;
        bus_write = write;
        bus_address = address;
        bus_write_data = data;
        @(posedge eth_clk);
        #1;
        bus_request = 1'b0;
        wait_cycles = 0;
        while (!bus_done) begin
            @(posedge eth_clk);
            #1;
            wait_cycles++;
            if (wait_cycles > 1000) begin
                check(0, "bus access never completed");
                break;
            end
        end
        read_data = bus_read_data;
        status = bus_status;
        @(posedge eth_clk);
        #1;
    endtask

    task automatic write_register(input logic [15:0] address, input logic [31:0] data);
        logic [31:0] unused;
        logic [1:0] status;
        bus_access(1'b1, address, data, unused, status);
        check(status == 2'd0, $sformatf("write of %04x: status %0d", address, status));
    endtask

    task automatic read_register(input logic [15:0] address, output logic [31:0] data);
        logic [1:0] status;
        bus_access(1'b0, address, 32'd0, data, status);
        check(status == 2'd0, $sformatf("read of %04x: status %0d", address, status));
    endtask

    task automatic write_map(input int lane, input int slot, input logic [17:0] entry, output logic [1:0] status);
        logic [31:0] unused;
        logic idle;
        idle = !dut.u_core_registers.live_bank;
        bus_access(1'b1, 16'h1000 + 16'(64 * lane + slot), {14'd0, entry}, unused, status);
        if (status == 2'd0)
            map_bank[idle][lane][slot] = entry;
    endtask

    task automatic wait_core(input int cycles);
        repeat (cycles) @(posedge core_clk);
        #1;
    endtask

    task automatic wait_images(input int count);
        int target;
        target = images_checked + count;
        while (images_checked < target)
            wait_core(1);
    endtask

    task automatic swap_and_wait();
        logic [31:0] status_word;
        write_register(16'h0001, 32'd2);
        do begin
            wait_core(20);
            read_register(16'h0002, status_word);
        end while (status_word[1]);
    endtask

    task automatic load_map(input logic [17:0] entries [LANES][SLOTS]);
        logic [1:0] status;
        for (int l = 0; l < LANES; l++)
            for (int j = 0; j < SLOTS; j++) begin
                write_map(l, j, entries[l][j], status);
                check(status == 2'd0, "map write refused");
            end
    endtask

    logic [17:0] standard [LANES][SLOTS];

    initial
        for (int l = 0; l < LANES; l++)
            for (int j = 0; j < SLOTS; j++)
                standard[l][j] = standard_entry(l, j);

    task automatic start_up();
        #100000;
        eth_reset = 1'b0;
        tx_reset = 1'b0;
        @(posedge core_clk);
        #1;
        core_reset = 1'b0;
        // both banks hold the standard map
        load_map(standard);
        swap_and_wait();
        load_map(standard);
    endtask

    task automatic core_reset_pulse(input int cycles);
        core_reset = 1'b1;
        wait_core(cycles);
        core_reset = 1'b0;
    endtask

    function automatic longint phase_of_last();
        return position0_phase[position0_phase.size() - 1];
    endfunction

    function automatic int epoch_position();
        return int'(dut.u_epoch_control.epoch_position);
    endfunction

    `include "shell_tests.svh"

    initial begin
        if (!$value$plusargs("test=%s", test_name))
            test_name = "schedule";
        $display("test %s", test_name);
        start_up();
        case (test_name)
            "schedule": test_schedule();
            "swap":     test_swap();
            "hot":      test_hot();
            "align":    test_align();
            "relock":   test_relock();
            "relock_reset": test_relock_reset();
            "relock_new_lanes": test_relock_new_lanes();
            "collect_training": test_collect_training();
            "collect_waits_training": test_collect_waits_training();
            "collect_latest_late": test_collect_latest_late();
            "release_decrease": test_release_decrease();
            "reset":    test_reset();
            "settings": test_settings();
            "timeout":  test_timeout();
            "errors":   test_errors();
            "error_burst": test_error_burst();
            "map_read": test_map_read();
            default:    check(0, {"no test named ", test_name});
        endcase
        $display("%s: %0d images and %0d rows compared, %0d checks, %0d errors", test_name, images_checked,
                 rows_checked, checks, errors);
        if (errors > 0 || images_checked == 0) begin
            $display("FAIL %s", test_name);
            $fatal(1);
        end
        $display("PASS %s", test_name);
        $finish;
    end

    initial begin
        #2000000000;
        $display("FAIL %s: time limit", test_name);
        $fatal(1);
    end

endmodule
