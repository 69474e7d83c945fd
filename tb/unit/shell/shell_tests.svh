// test sequences of tb_shell

// crystal watched by the hot-crystal test
int     watch_row = -1;
int     watch_column = -1;
int     watch_dead = 0;
int     watch_live = 0;
logic [31:0] dead_masks_seen = '0;
logic [31:0] crc_masks_seen = '0;
logic [31:0] last_dead_mask = '0;

// cycle of the last pattern start, and of the slowest lane's last position-0 soi before it
longint pattern_start_cycle = -1;
longint pattern_soi_cycle = -1;

always @(posedge core_clk) begin
    if (pattern_start) begin
        pattern_start_cycle = now;
        pattern_soi_cycle = soi_arrival[SLOWEST];
    end
    if (row_valid && int'(row_index) == watch_row) begin
        if (row_entries[18*watch_column +: 18] == DEAD_ENTRY)
            watch_dead++;
        else
            watch_live++;
    end
    if (header_valid) begin
        dead_masks_seen |= dead_lane_mask;
        last_dead_mask = dead_lane_mask;
    end
    if (crc_valid)
        crc_masks_seen |= crc_error_mask;
end

// core cycle of the last core-side register access
longint core_access_cycle = -1;
always @(posedge core_clk)
    if (dut.core_access_request)
        core_access_cycle = now;

longint boundary_cycle = -1;
always @(posedge core_clk)
    if (dut.image_boundary)
        boundary_cycle = now;

// bank and seed threshold of every image, by the cycle of its slot-0 release
typedef struct {
    longint      start;
    logic        bank;
    logic [12:0] seed;
} image_log_t;
image_log_t image_log [$];

always @(posedge core_clk)
    if (image_start && sequence_number >= 0)
        image_log.push_back('{images[sequence_number & 3].start, images[sequence_number & 3].bank, seed_threshold});

function automatic int logged_image(input longint start);
    for (int i = image_log.size() - 1; i >= 0; i--)
        if (image_log[i].start == start)
            return i;
    return -1;
endfunction

longint landed_boundary = -1;

task automatic expect_read(input logic [15:0] address, input logic [31:0] value, input string name);
    logic [31:0] data;
    read_register(address, data);
    check(data == value, $sformatf("%s reads %08x, expected %08x", name, data, value));
endtask

task automatic expect_status(input logic write, input logic [15:0] address, input logic [1:0] want,
                             input string name);
    logic [31:0] data;
    logic [1:0] status;
    bus_access(write, address, 32'd0, data, status);
    check(status == want, $sformatf("%s: status %0d, expected %0d", name, status, want));
endtask

// wait for a fresh image, then for the given number of core cycles into it
task automatic wait_image_offset(input int offset);
    int seen;
    seen = sequence_number;
    while (sequence_number == seen || sequence_number < 0)
        wait_core(1);
    wait_core(offset);
endtask

// issue a write so that it reaches the core registers in an image-boundary cycle
task automatic write_in_boundary(input logic [15:0] address, input logic [31:0] data, input logic [31:0] restore,
                                 output bit landed);
    int lead;
    longint predicted;
    lead = 12;
    landed = 0;
    for (int attempt = 0; attempt < 40 && !landed; attempt++) begin
        wait_image_offset(60);
        predicted = images[sequence_number & 3].start + PERIOD - 1;
        while (now < predicted - longint'(lead))
            wait_core(1);
        write_register(address, data);
        if (core_access_cycle == predicted && boundary_cycle == predicted) begin
            landed = 1;
            landed_boundary = predicted;
        end else begin
            if (core_access_cycle > predicted)
                lead++;
            else
                lead--;
            // a swap that missed the boundary is let through ahead of the next attempt
            if (address == 16'h0001) begin
                logic [31:0] status_word;
                do begin
                    wait_core(20);
                    read_register(16'h0002, status_word);
                end while (status_word[1]);
            end else begin
                write_register(address, restore);
            end
        end
    end
endtask

task automatic test_schedule();
    logic [31:0] data;
    wait_images(6);

    // reset values and decoding
    expect_read(16'h0000, 32'h4C31_0001, "identity");
    expect_read(16'h0010, 32'd200, "seed_threshold");
    expect_read(16'h0011, 32'd1, "time_window");
    expect_read(16'h0012, 32'd4, "strip_limit");
    expect_read(16'h0013, 32'd1000, "pair_threshold");
    expect_read(16'h0014, 32'd5000, "readout_threshold");
    expect_read(16'h0015, 32'd10, "release_point");
    expect_read(16'h0016, 32'hFFFF_FFFF, "epoch_lanes");
    expect_read(16'h0017, 32'd2, "arrival_tolerance");
    expect_read(16'h0020, 32'd0, "late_writes");
    expect_read(16'h0021, 32'd0, "arrival_errors");
    expect_read(16'h2000, TX_WORD_OFFSET_RESET, "tx_word_offset");
    read_register(16'h0002, data);
    check(data[0] == 1'b1 && data[1] == 1'b0, "core_status: aligned, no swap pending");
    expect_status(1'b0, 16'h0003, 2'd3, "undecoded core address");
    expect_status(1'b0, 16'h0120, 2'd3, "lane 32 status");
    expect_status(1'b0, 16'h2001, 2'd3, "undecoded transmit address");
    expect_status(1'b0, 16'h4000, 2'd3, "address of no domain");
    expect_status(1'b0, 16'h1800, 2'd3, "map of lane 32");
    for (int l = 0; l < LANES; l += 7) begin
        read_register(16'h0100 + 16'(l), data);
        check(data[0] == 1'b1 && data[1] == 1'b0 && data[15] == 1'b1, $sformatf("lane %0d status %08x", l, data));
    end

    // register values reach the core at the next image boundary
    write_register(16'h0010, 32'd345);
    write_register(16'h0013, 32'd777);
    write_register(16'h2000, 32'd9);
    check(tx_word_offset == 6'd9, "tx_word_offset output");
    wait_image_offset(2);
    check(seed_threshold == 13'd345 && pair_threshold == 16'd777, "register values latched at the boundary");
    wait_images(4);
endtask

task automatic test_swap();
    logic [17:0] changed [LANES][SLOTS];
    logic [31:0] data;
    logic [1:0]  status;
    int          swaps_before;
    bit          landed;

    wait_images(2);
    changed = standard;
    for (int j = 0; j < SLOTS; j++)
        if (changed[3][j][17])
            changed[3][j][9:0] = 10'd230;
    changed[20][5][9:0] = 10'd1023;
    changed[8][2] = standard[8][3];
    changed[8][3] = standard[8][2];
    load_map(changed);

    // swap, a second swap and a map write while pending
    wait_image_offset(3);
    swaps_before = swaps_seen;
    write_register(16'h0001, 32'd2);
    write_register(16'h0001, 32'd2);
    write_map(0, 0, 18'd0, status);
    check(status == 2'd3, $sformatf("map write while a swap is pending: status %0d", status));
    read_register(16'h0002, data);
    check(data[1] == 1'b1, "core_status shows the pending swap");
    do begin
        wait_core(10);
        read_register(16'h0002, data);
    end while (data[1]);
    wait_images(3);
    check(swaps_seen == swaps_before + 1, $sformatf("%0d swaps for two map_swap writes", swaps_seen - swaps_before));

    // a map read returns the idle bank, which is the old live one
    read_register(16'h1000 + 16'(64 * 3 + 0), data);
    check(data[17:0] == standard[3][0], "map read returns the idle bank");
    read_register(16'h1000 + 16'(64 * 8 + 2), data);
    check(data[17:0] == standard[8][2], "map read of a changed slot");

    // a swap written in the boundary cycle takes effect at the following boundary
    load_map(changed);
    write_in_boundary(16'h0001, 32'd2, 32'd0, landed);
    check(landed, "map_swap write placed in a boundary cycle");
    if (landed) begin
        int at;
        wait_images(3);
        at = logged_image(landed_boundary + 1);
        check(at > 0, "image at the boundary of the write");
        if (at > 0) begin
            check(image_log[at].bank == image_log[at - 1].bank, "no swap at the boundary of the write");
            check(image_log[at + 1].bank != image_log[at].bank, "swap at the following boundary");
        end
    end

    // a register write in the boundary cycle, too
    write_in_boundary(16'h0010, 32'd1234, 32'd200, landed);
    check(landed, "seed_threshold write placed in a boundary cycle");
    if (landed) begin
        int at;
        wait_images(3);
        at = logged_image(landed_boundary + 1);
        check(at > 0, "image at the boundary of the write");
        if (at > 0) begin
            check(image_log[at].seed != 13'd1234, "seed_threshold not applied at the boundary of the write");
            check(image_log[at + 1].seed == 13'd1234, "seed_threshold applied at the following boundary");
        end
    end
endtask

task automatic test_hot();
    logic [17:0] cleared [LANES][SLOTS];
    int eta, column;
    int images_before;

    entry_target(5, standard[5][10], eta, column);
    watch_row = eta;
    watch_column = column;
    wait_images(4);
    check(watch_live > 0 && watch_dead == 0, "hot crystal shows its energy ahead of the map change");

    cleared = standard;
    cleared[5][10] = 18'd0;
    load_map(cleared);
    swap_and_wait();
    wait_image_offset(130);
    watch_dead = 0;
    watch_live = 0;
    images_before = images_checked;
    wait_images(40);
    check(watch_live == 0, $sformatf("cleared crystal read %0d times with energy", watch_live));
    check(watch_dead >= 40, $sformatf("cleared crystal read dead only %0d times", watch_dead));
    check(images_checked - images_before >= 33, "every image slot reused");
endtask

task automatic test_align();
    longint reference_phase;
    longint phase;
    int phases_before;

    wait_images(6);
    check(position0_phase.size() > 0, "a position-0 image was released");
    reference_phase = phase_of_last();
    // the soi pulse passes two registers to epoch cycle 0, and the lanes are released at R - 1
    check(reference_phase == longint'(release_point_now + 1),
          $sformatf("slot 0 released %0d cycles after the slowest position-0 soi", reference_phase));
    for (int q = 0; q < 5; q++) begin
        while (!(epoch_position() == q && int'(dut.u_epoch_control.epoch_cycle) == 60))
            wait_core(1);
        core_reset_pulse(4);
        phases_before = position0_phase.size();
        wait_images(7);
        check(position0_phase.size() > phases_before, $sformatf("no position-0 image after a reset at position %0d", q));
        phase = phase_of_last();
        check(phase == reference_phase,
              $sformatf("reset at position %0d: slot 0 released %0d cycles after the slowest soi, %0d phases_before", q,
                        phase, reference_phase));
        check(last_dead_mask == '0, $sformatf("lanes %08x dead after the reset at position %0d", last_dead_mask, q));
        check(pattern_start_cycle - pattern_soi_cycle == 2,
              $sformatf("pattern start %0d cycles after the slowest position-0 soi", pattern_start_cycle - pattern_soi_cycle));
    end

    align_skew_limit();
endtask

// a lane of epoch_lanes 9 core cycles after lane 0 is outside the collection window,
// so the epoch never starts until the lane is left out of the set; at 8 cycles it collects
localparam int LATE_LANE = 5;

task automatic align_skew_limit();
    logic [31:0] data;
    int          headers_before;
    int          running_cycles;

    skew_eighths[LATE_LANE] = skew_eighths[0] + 9 * 8;
    wait_image_offset(30);
    write_register(16'h0001, 32'd1);
    headers_before = images_checked;
    running_cycles = 0;
    repeat (8 * PERIOD * 5) begin
        wait_core(1);
        if (epoch_running)
            running_cycles++;
    end
    check(running_cycles == 0, $sformatf("lane %0d 9 cycles late: epoch ran for %0d cycles", LATE_LANE, running_cycles));
    check(images_checked == headers_before, "lane 9 cycles late: no image released");
    read_register(16'h0002, data);
    check(!data[0], "lane 9 cycles late: core_status reads not aligned");

    // left out of epoch_lanes, the late lane no longer holds the collection
    write_register(16'h0016, ~(32'd1 << LATE_LANE));
    phase_lane = SLOWEST;
    wait_images(7);
    check(phase_of_last() == longint'(release_point_now + 1),
          $sformatf("late lane left out: slot 0 released %0d cycles after the slowest soi", phase_of_last()));

    // 8 cycles late is inside the window, and the late lane is then the latest of the set
    skew_eighths[LATE_LANE] = skew_eighths[0] + 8 * 8;
    write_register(16'h0016, 32'hFFFF_FFFF);
    wait_image_offset(30);
    write_register(16'h0001, 32'd1);
    phase_lane = LATE_LANE;
    wait_images(7);
    check(phase_of_last() == longint'(release_point_now + 1),
          $sformatf("lane 8 cycles late: slot 0 released %0d cycles after its soi", phase_of_last()));
    check(last_dead_mask == '0, $sformatf("lanes %08x dead with one lane 8 cycles late", last_dead_mask));
endtask

// the relock as the clock and reset controller makes it: the core is held in
// reset while the reference is lost
task automatic test_relock_reset();
    longint reference_phase;
    longint phase;
    int phases_before;

    phase_lane = 0;
    wait_images(6);
    reference_phase = phase_of_last();

    wait_image_offset(40);
    reference_lost = 1'b1;
    core_reset = 1'b1;
    link_up[SLOWEST] = 1'b0;
    wait_core(300);
    reference_lost = 1'b0;
    wait_core(2);
    core_reset = 1'b0;
    phases_before = position0_phase.size();
    wait_images(7);
    check(position0_phase.size() > phases_before, "no position-0 image after the relock");
    phase = phase_of_last();
    check(phase == reference_phase, $sformatf("relock with core reset: slot 0 released %0d cycles after the soi of lane 0, %0d before",
                                              phase, reference_phase));

    link_up[SLOWEST] = 1'b1;
    wait_images(7);
    check(last_dead_mask == '0, "slowest lane rejoined");
endtask

task automatic test_relock();
    longint reference_phase;
    longint phase;
    int phases_before;
    logic [31:0] data;

    phase_lane = 0;
    wait_images(6);
    reference_phase = phase_of_last();

    // the slowest lane is down while the reference returns
    wait_image_offset(40);
    reference_lost = 1'b1;
    link_up[SLOWEST] = 1'b0;
    wait_core(300);
    reference_lost = 1'b0;
    phases_before = position0_phase.size();
    wait_images(7);
    check(position0_phase.size() > phases_before, "no position-0 image after the relock");
    phase = phase_of_last();
    check(phase == reference_phase, $sformatf("relock: slot 0 released %0d cycles after the soi of lane 0, %0d phases_before",
                                              phase, reference_phase));
    check(last_dead_mask == (32'd1 << SLOWEST), $sformatf("dead mask %08x with the slowest lane down", last_dead_mask));

    link_up[SLOWEST] = 1'b1;
    wait_images(7);
    check(last_dead_mask == '0, "slowest lane rejoined");
    expect_read(16'h0021, 32'd0, "arrival_errors after the relock");
    read_register(16'h0100 + 16'(SLOWEST), data);
    check(data[0] && !data[1], $sformatf("slowest lane status %08x", data));

    // epoch_clear forgets the arrivals and realigns with the slowest lane at cycle 0
    phase_lane = SLOWEST;
    wait_image_offset(30);
    write_register(16'h0001, 32'd1);
    read_register(16'h0002, data);
    check(!data[0], "epoch stopped by epoch_clear");
    read_register(16'h0100 + 16'(SLOWEST), data);
    check(!data[15], "arrival forgotten by epoch_clear");
    phases_before = position0_phase.size();
    wait_images(7);
    check(position0_phase.size() > phases_before, "no position-0 image after epoch_clear");
    check(phase_of_last() == longint'(release_point_now + 1),
          $sformatf("after epoch_clear, slot 0 released %0d cycles after the slowest soi", phase_of_last()));
endtask

task automatic test_reset();
    logic [31:0] data;
    logic [1:0]  status;
    int          cycles;
    time         start_time;
    longint      reset_end;

    wait_images(3);
    write_register(16'h0010, 32'd999);

    // core reset alone in mid-traffic
    wait_image_offset(50);
    core_reset = 1'b1;
    wait_core(2);
    @(posedge eth_clk);
    #1;
    start_time = $time;
    bus_access(1'b0, 16'h0000, 32'd0, data, status);
    cycles = int'(($time - start_time) / (2 * ETH_HALF)) - 1;
    check(status == 2'd1, $sformatf("access during the core reset: status %0d", status));
    check(cycles <= 8, $sformatf("access during the core reset took %0d cycles", cycles));
    wait_core(30);
    @(posedge core_clk);
    #1;
    core_reset = 1'b0;
    reset_end = now;
    @(posedge eth_clk);
    #1;
    bus_access(1'b0, 16'h0000, 32'd0, data, status);
    check(status == 2'd0 && data == 32'h4C31_0001,
          $sformatf("access in the first cycle after the core reset: status %0d data %08x", status, data));
    expect_read(16'h0010, 32'd999, "seed_threshold kept through the core reset");

    // image register outputs keep their reset values up to the first boundary
    check(boundary_cycle < reset_end, "boundary before the image register check");
    check(seed_threshold == 13'd200 && time_window == 3'd1 && strip_limit == 3'd4 && pair_threshold == 16'd1000,
          $sformatf("image registers after the core reset: %0d %0d %0d %0d", seed_threshold, time_window,
                    strip_limit, pair_threshold));
    wait_images(8);
    check(last_dead_mask == '0, "lanes live again after the core reset");
    check(image_log[image_log.size() - 1].seed == 13'd999, "seed_threshold of the images after the core reset");

    // core reset while an access is forwarded
    wait_image_offset(20);
    fork
        begin
            bus_access(1'b0, 16'h0140, 32'd0, data, status);
        end
        begin
            repeat (7) @(posedge eth_clk);
            core_reset = 1'b1;
            wait_core(6);
            core_reset = 1'b0;
        end
    join
    check(status != 2'd0, $sformatf("access cut by a core reset: status %0d", status));
    expect_read(16'h0000, 32'h4C31_0001, "identity after the cut access");
    wait_images(8);

    // transmit reset alone
    write_register(16'h2000, 32'd5);
    tx_reset = 1'b1;
    repeat (3) @(posedge tx_clk);
    #1;
    bus_access(1'b0, 16'h2000, 32'd0, data, status);
    check(status == 2'd1, $sformatf("access during the transmit reset: status %0d", status));
    repeat (5) @(posedge tx_clk);
    #1;
    tx_reset = 1'b0;
    @(posedge eth_clk);
    #1;
    bus_access(1'b0, 16'h2000, 32'd0, data, status);
    check(status == 2'd0 && data == 32'd5,
          $sformatf("access in the first cycle after the transmit reset: status %0d data %0d", status, data));
    check(tx_word_offset == 6'd5, "tx_word_offset kept through the transmit reset");

    // eth reset alone, in the middle of an access
    fork
        begin
            bus_request = 1'b1;
            bus_write = 1'b0;
            bus_address = 16'h0010;
            @(posedge eth_clk);
            #1;
            bus_request = 1'b0;
        end
        begin
            repeat (4) @(posedge eth_clk);
            #1;
            eth_reset = 1'b1;
            repeat (4) @(posedge eth_clk);
            #1;
            eth_reset = 1'b0;
        end
    join
    bus_access(1'b0, 16'h0000, 32'd0, data, status);
    check(status == 2'd0 && data == 32'h4C31_0001,
          $sformatf("access in the first cycle after the eth reset: status %0d data %08x", status, data));
    wait_images(3);
endtask

// every writable setting of the core and transmit registers, its written value and its reset value
localparam int SETTINGS = 8;
localparam logic [15:0] SETTING_ADDRESS [SETTINGS] = '{16'h0010, 16'h0011, 16'h0012, 16'h0013, 16'h0016, 16'h0017,
                                                       16'h2000, 16'h0015};
localparam logic [31:0] SETTING_WRITTEN [SETTINGS] = '{32'd321, 32'd3, 32'd2, 32'd4321, 32'hFFFF_FFDF, 32'd5,
                                                       32'd47, 32'd12};
localparam logic [31:0] SETTING_RESET [SETTINGS] = '{32'd200, 32'd1, 32'd4, 32'd1000, 32'hFFFF_FFFF, 32'd2,
                                                     32'd44, 32'd10};

// the readout registers, which return to their reset values at a core reset
localparam int READOUT_REGISTERS = 6;
localparam logic [15:0] READOUT_ADDRESS [READOUT_REGISTERS] = '{16'h0014, 16'h0018, 16'h0019, 16'h001A, 16'h001B,
                                                                16'h001C};
localparam logic [31:0] READOUT_RESET [READOUT_REGISTERS] = '{32'd5000, 32'd0, 32'h0000_FFFF, 32'hFFFF_FFFF,
                                                              32'hFFFF_FFFF, 32'd50002};

task automatic expect_settings(input bit written, input string when);
    for (int s = 0; s < SETTINGS; s++)
        expect_read(SETTING_ADDRESS[s], written ? SETTING_WRITTEN[s] : SETTING_RESET[s],
                    $sformatf("register %04x %s", SETTING_ADDRESS[s], when));
endtask

// a reference loss: core and transmit resets together, as the relock makes them
task automatic reference_loss(output longint reset_end);
    reference_lost = 1'b1;
    core_reset = 1'b1;
    tx_reset = 1'b1;
    wait_core(300);
    reference_lost = 1'b0;
    tx_reset = 1'b0;
    wait_core(2);
    core_reset = 1'b0;
    reset_end = now;
endtask

// the first image released after a given cycle
function automatic int image_after(input longint cycle);
    int at;
    at = -1;
    for (int i = image_log.size() - 1; i >= 0 && image_log[i].start > cycle; i--)
        at = i;
    return at;
endfunction

task automatic test_settings();
    logic [17:0] changed;
    logic [31:0] data;
    logic [1:0]  status;
    logic        bank;
    longint      reset_end;
    int          at;

    wait_images(3);

    // a changed entry in the idle bank, a readout register and the settings; the release point
    // is written last, mid-image, so that no release comes before the reset
    changed = standard[3][0];
    changed[9:0] = 10'd300;
    write_map(3, 0, changed, status);
    check(status == 2'd0, "map write refused");
    for (int r = 0; r < READOUT_REGISTERS; r++)
        write_register(READOUT_ADDRESS[r], 32'd1235);
    for (int s = 0; s < SETTINGS - 1; s++)
        write_register(SETTING_ADDRESS[s], SETTING_WRITTEN[s]);
    wait_image_offset(50);
    write_register(SETTING_ADDRESS[SETTINGS - 1], SETTING_WRITTEN[SETTINGS - 1]);
    bank = dut.u_core_registers.live_bank;
    release_point_now = 12;
    reference_loss(reset_end);

    expect_settings(1'b1, "after the reference loss");
    check(tx_word_offset == 6'd47, $sformatf("tx_word_offset output %0d after the reference loss", tx_word_offset));
    check(dut.u_core_registers.live_bank == bank, "live bank kept through the core reset");
    read_register(map_address(3, 0), data);
    check(data[17:0] == changed, $sformatf("map read after the core reset returns %05x, idle bank holds %05x",
                                           data[17:0], changed));
    for (int r = 0; r < READOUT_REGISTERS; r++)
        expect_read(READOUT_ADDRESS[r], READOUT_RESET[r], $sformatf("register %04x after the core reset",
                                                                    READOUT_ADDRESS[r]));
    wait_images(4);
    at = image_after(reset_end);
    check(at >= 0, "no image after the reference loss");
    if (at >= 0) begin
        check(image_log[at].bank == bank, "live bank of the first image after the relock");
        check(image_log[at].seed == 13'(SETTING_WRITTEN[0]),
              $sformatf("first image after the relock has seed_threshold %0d", image_log[at].seed));
    end
    check(last_dead_mask == '0, "lanes live after the relock");

    // a swap pending at the reset, with bank 0 live, is made at the first boundary after it
    swap_and_wait();
    check(dut.u_core_registers.live_bank == 1'b0, "bank 0 live before the pending swap");
    wait_image_offset(50);
    write_register(16'h0001, 32'd2);
    reference_loss(reset_end);
    check(dut.u_core_registers.swap_pending, "map swap still pending after the core reset");
    wait_images(4);
    at = image_after(reset_end);
    check(at >= 0 && image_log[at].bank == 1'b1, "first image after the relock without the pending swap");

    // the board reset restores every reset value and makes bank 0 live
    release_point_now = 10;
    eth_reset = 1'b1;
    core_reset = 1'b1;
    tx_reset = 1'b1;
    wait_core(20);
    eth_reset = 1'b0;
    tx_reset = 1'b0;
    @(posedge core_clk);
    #1;
    core_reset = 1'b0;
    expect_settings(1'b0, "after the board reset");
    check(tx_word_offset == 6'd44, $sformatf("tx_word_offset output %0d after the board reset", tx_word_offset));
    check(dut.u_core_registers.live_bank == 1'b0, "bank 0 live after the board reset");
    read_register(16'h0002, data);
    check(!data[1], "no swap pending after the board reset");
    wait_images(4);
endtask

task automatic test_timeout();
    logic [31:0] data;
    logic [1:0]  status;
    int          cycles;
    time         start_time;

    wait_images(3);
    core_clock_run = 1'b0;
    repeat (10) @(posedge eth_clk);
    #1;
    start_time = $time;
    bus_access(1'b0, 16'h0000, 32'd0, data, status);
    cycles = int'(($time - start_time) / (2 * ETH_HALF)) - 1;
    check(status == 2'd2, $sformatf("access to a stopped core: status %0d", status));
    check(cycles >= 250 && cycles <= 260, $sformatf("time-out after %0d eth cycles", cycles));
    repeat (20) @(posedge eth_clk);
    core_clock_run = 1'b1;
    wait_core(10);
    bus_access(1'b0, 16'h0000, 32'd0, data, status);
    check(status == 2'd0 && data == 32'h4C31_0001, $sformatf("access after the time-out: status %0d", status));
    wait_images(3);
endtask

task automatic test_errors();
    logic [17:0] wrong [LANES][SLOTS];
    logic [31:0] data;
    int          image_now;
    int          late_before;
    int          eta, column;
    int          stored_before;

    wait_images(3);
    for (int bank = 1; bank < 4; bank++)
        for (int l = 0; l < LANES; l++)
            read_register(16'h0100 + 16'(64 * bank + l), data);
    read_register(16'h0020, data);

    // a lane down for a few images
    link_up[9] = 1'b0;
    wait_images(2);
    read_register(16'h0100 + 16'd9, data);
    check(!data[0] && data[1], $sformatf("status of a lane that is down: %08x", data));
    link_up[9] = 1'b1;
    wait_images(4);
    check(dead_masks_seen[9], "dead lane in the header");
    check(last_dead_mask == '0, "lane 9 rejoined");
    expect_read(16'h01C0 + 16'd9, 32'd1, "realigns of lane 9");
    expect_read(16'h01C0 + 16'd9, 32'd0, "realigns of lane 9, read again");

    // crc and code errors
    image_now = g_lane[12].u_lane.image;
    crc_bad_image[12] = image_now + 3;
    error_image[14] = image_now + 3;
    error_slot[14] = 5;
    wait_images(6);
    check(crc_masks_seen[12], "crc error of lane 12 in the mask");
    expect_read(16'h0180 + 16'd12, 32'd1, "crc errors of lane 12");
    expect_read(16'h0140 + 16'd14, 32'd1, "code errors of lane 14");
    expect_read(16'h0140 + 16'd14, 32'd0, "code errors of lane 14, read again");

    // a late write and three writes that meet in one column and slot
    wrong = standard;
    wrong[2][33] = {1'b1, 2'd0, 5'd0, 10'd256};
    for (int l = 0; l < 3; l++) begin
        for (int j = 0; j < SLOTS; j++) begin
            entry_target(l, standard[l][j], eta, column);
            if (column == 2 && eta >= 26 && eta <= 28)
                wrong[l][j] = '0;
        end
        wrong[l][20] = {1'b1, 2'(2 - window_start(l)), 5'(26 + l), 10'd300};
    end
    load_map(wrong);
    read_register(16'h0020, data);
    late_before = late_total;
    swap_and_wait();
    watch_row = 27;
    watch_column = 2;
    wait_images(5);
    read_register(16'h0020, data);
    check(late_total > late_before, "late writes expected");
    check(int'(data) == late_total - late_before,
          $sformatf("late_writes %0d, expected %0d", data, late_total - late_before));
    check(watch_live >= 5 && watch_dead == 0, "queued write shows in the store");

    // a lane whose arrival moves by four cycles
    read_register(16'h0100 + 16'd17, data);
    stored_before = int'(data[14:8]);
    link_up[17] = 1'b0;
    skew_eighths[17] += 32;
    wait_images(1);
    link_up[17] = 1'b1;
    wait_images(8);
    expect_read(16'h0021, 32'd1, "arrival_errors");
    read_register(16'h0100 + 16'd17, data);
    check(int'(data[14:8]) == (stored_before + 4) % PERIOD,
          $sformatf("stored arrival of lane 17: %0d, phases_before %0d", data[14:8], stored_before));
endtask

// eight code errors of one lane between two visits of the lane scan: four errors
// on words 34 to 37, a retry that aligns on the next soi, and four more errors
localparam int BURST_LANE = 20;
int burst_waiting = 0;
int burst_most = 0;

// events of the burst lane that wait for the next visit, as the lane monitor counts them
always @(posedge core_clk) begin
    if (dut.u_lane_monitor.scan_select[BURST_LANE])
        burst_waiting = int'(dut.u_lane_monitor.event_q[0][BURST_LANE]);
    else
        burst_waiting += int'(dut.u_lane_monitor.event_q[0][BURST_LANE]);
    if (burst_waiting > burst_most)
        burst_most = burst_waiting;
end

task automatic test_error_burst();
    int word_offset [8] = '{34, 35, 36, 37, 40, 41, 42, 43};
    int event_cycle [8];

    // words are 3.125 core cycles apart
    for (int e = 0; e < 8; e++)
        event_cycle[e] = (word_offset[e] - word_offset[0]) * 25 / 8;

    wait_images(2);
    expect_read(16'h0140 + 16'(BURST_LANE), 32'd0, "code errors of the burst lane before the bursts");

    // one burst from every scan phase, so that at least one falls between two visits
    for (int phase = 0; phase < 32; phase++) begin
        while (int'(dut.u_lane_monitor.scan_lane) != phase)
            wait_core(1);
        for (int e = 0; e < 8; e++) begin
            code_error_inject[BURST_LANE] = 1'b1;
            wait_core(1);
            code_error_inject[BURST_LANE] = 1'b0;
            if (e < 7)
                wait_core(event_cycle[e + 1] - event_cycle[e] - 1);
        end
        wait_core(40);
        expect_read(16'h0140 + 16'(BURST_LANE), 32'd8,
                    $sformatf("code errors of lane %0d after a burst from scan phase %0d", BURST_LANE, phase));
    end

    check(burst_most == 8, $sformatf("at most %0d code errors of one burst between two visits", burst_most));
    wait_images(1);
endtask

// core-side cycles of every map read, from the cycle of its request to its done
localparam int MAP_READ_CYCLES = 20;
longint map_read_taken = -1;
int     map_reads_timed = 0;

always @(posedge core_clk) begin
    if (core_reset) begin
        map_read_taken = -1;
    end else begin
        if (dut.core_access_done && map_read_taken >= 0) begin
            map_reads_timed++;
            check(now - map_read_taken == longint'(MAP_READ_CYCLES),
                  $sformatf("map read done %0d core cycles after its request", now - map_read_taken));
            map_read_taken = -1;
        end
        if (dut.core_access_request && !dut.core_access_write && dut.core_access_address[15:11] == 5'b00010) begin
            check(map_read_taken < 0, "map read taken while another is open");
            map_read_taken = now;
        end
    end
end

function automatic logic [17:0] map_pattern(input int lane, input int index, input int slot);
    // every lane code has five bits set, so an OR with another lane's entry always adds a bit
    return {5'(lane), ~5'(lane), 2'(index + 1), 6'(slot)};
endfunction

function automatic logic [15:0] map_address(input int lane, input int slot);
    return 16'h1000 + 16'(64 * lane + slot);
endfunction

task automatic expect_map(input int lane, input int slot, input logic [17:0] entry, input string name);
    logic [31:0] data;
    read_register(map_address(lane, slot), data);
    check(data == {14'd0, entry}, $sformatf("%s: lane %0d slot %0d reads %08x, expected %05x",
                                            name, lane, slot, data, entry));
endtask

// two map reads with the second request in the eth cycle after the first done
task automatic read_back_to_back(input logic [15:0] first, input logic [15:0] second,
                                 output logic [31:0] first_data, output logic [31:0] second_data);
    logic [15:0] address [2];
    logic [31:0] data [2];
    address[0] = first;
    address[1] = second;
    for (int a = 0; a < 2; a++) begin
        int wait_cycles;
        bus_request = 1'b1;
        bus_write = 1'b0;
        bus_address = address[a];
        bus_write_data = '0;
        @(posedge eth_clk);
        #1;
        bus_request = 1'b0;
        wait_cycles = 0;
        while (!bus_done && wait_cycles <= 1000) begin
            @(posedge eth_clk);
            #1;
            wait_cycles++;
        end
        check(bus_done, "back-to-back map read never completed");
        check(bus_status == 2'd0, $sformatf("back-to-back read of %04x: status %0d", address[a], bus_status));
        data[a] = bus_read_data;
    end
    first_data = data[0];
    second_data = data[1];
    @(posedge eth_clk);
    #1;
endtask

task automatic test_map_read();
    int          map_slot [LANES][3];
    logic [1:0]  status;
    logic [31:0] data, other;
    int          reads = 0;
    int          pair [6][2] = '{'{0, 31}, '{31, 0}, '{15, 16}, '{16, 15}, '{20, 21}, '{6, 5}};
    int          chain_end [4] = '{0, 15, 16, 31};

    wait_images(2);

    // three slots of every lane in the idle bank, the middle one differing by lane
    for (int l = 0; l < LANES; l++) begin
        map_slot[l][0] = 0;
        map_slot[l][1] = 1 + (11 * l) % 61;
        map_slot[l][2] = 63;
        for (int k = 0; k < 3; k++) begin
            write_map(l, map_slot[l][k], map_pattern(l, k, map_slot[l][k]), status);
            check(status == 2'd0, $sformatf("map write of lane %0d slot %0d: status %0d", l, map_slot[l][k], status));
        end
    end

    // every lane, in an order that alternates the chains
    for (int k = 0; k < 3; k++)
        for (int i = 0; i < LANES; i++) begin
            int l;
            l = (13 * i + 7 * k) % LANES;
            expect_map(l, map_slot[l][k], map_pattern(l, k, map_slot[l][k]), "map read");
            reads++;
        end

    // chain ends
    for (int e = 0; e < 4; e++)
        for (int k = 0; k < 3; k++) begin
            int l;
            l = chain_end[e];
            expect_map(l, map_slot[l][k], map_pattern(l, k, map_slot[l][k]), "chain end");
            reads++;
        end

    // back-to-back reads of two lanes, and of two slots of one lane
    for (int p = 0; p < 6; p++)
        for (int k = 0; k < 3; k++) begin
            int a, b;
            a = pair[p][0];
            b = pair[p][1];
            read_back_to_back(map_address(a, map_slot[a][k]), map_address(b, map_slot[b][2 - k]), data, other);
            check(data == {14'd0, map_pattern(a, k, map_slot[a][k])},
                  $sformatf("first of a back-to-back pair: lane %0d reads %08x", a, data));
            check(other == {14'd0, map_pattern(b, 2 - k, map_slot[b][2 - k])},
                  $sformatf("second of a back-to-back pair: lane %0d reads %08x", b, other));
            reads += 2;
        end
    read_back_to_back(map_address(9, 0), map_address(9, 63), data, other);
    check(data == {14'd0, map_pattern(9, 0, 0)} && other == {14'd0, map_pattern(9, 2, 63)},
          $sformatf("back-to-back reads of lane 9 slots 0 and 63: %08x %08x", data, other));
    reads += 2;

    // one lane cleared in a slot that is all ones in every other lane
    for (int l = 0; l < LANES; l++) begin
        write_map(l, 62, 18'h3FFFF, status);
        check(status == 2'd0, "map write of slot 62");
    end
    for (int l = 0; l < LANES; l++) begin
        write_map(l, 62, 18'h00000, status);
        check(status == 2'd0, "map write of slot 62");
        expect_map(l, 62, 18'h00000, "cleared among all-ones lanes");
        write_map(l, 62, 18'h3FFFF, status);
        check(status == 2'd0, "map write of slot 62");
        expect_map(l, 62, 18'h3FFFF, "all-ones entry");
        reads += 2;
    end

    check(map_reads_timed == reads, $sformatf("%0d map reads timed on the core side, %0d issued",
                                              map_reads_timed, reads));
    $display("map_read: %0d map reads issued, %0d timed on the core side", reads, map_reads_timed);
    wait_images(1);
endtask

// the epoch collects at once on the left lanes while the right lanes are down, as when they missed
// the collection by a fault; they come back one after another, the slowest last, and the epoch
// moves onto it without an arrival error
task automatic test_collect_training();
    logic [31:0] data;
    int running_cycles;

    wait_images(3);
    for (int l = 16; l < LANES; l++)
        link_up[l] = 1'b0;
    wait_image_offset(30);
    write_register(16'h0001, 32'd1);
    running_cycles = 0;
    repeat (2 * PERIOD * 5) begin
        wait_core(1);
        if (epoch_running)
            running_cycles++;
    end
    check(running_cycles > 0, "no collection while the right side trains");

    // the right side's lanes align one after another, the slowest last
    for (int l = 16; l < LANES; l++)
        if (l != SLOWEST) begin
            link_up[l] = 1'b1;
            wait_core(PERIOD / 3);
        end
    wait_images(6);
    read_register(16'h0021, data);
    check(data == 32'd0, $sformatf("%0d arrival errors before the slowest lane joins", data));
    link_up[SLOWEST] = 1'b1;
    phase_lane = SLOWEST;
    wait_images(15);
    check(phase_of_last() == longint'(release_point_now + 1),
          $sformatf("after the move, slot 0 released %0d cycles after the slowest soi", phase_of_last()));
    dead_masks_seen = '0;
    wait_images(10);
    check(dead_masks_seen == '0, $sformatf("lanes %08x dead in some images after the move", dead_masks_seen));
    read_register(16'h0021, data);
    check(data == 32'd0, $sformatf("%0d arrival errors after the move", data));
endtask

// A side in its first training pass holds the collection after epoch_clear, although every lane
// is aligned. Once the pass has ended, the next position-0 soi collects every lane and the epoch
// does not move after it.
task automatic collect_after_training(input int side);
    logic [31:0] data;
    int          waited;
    int          running_cycles;
    longint      released;
    longint      first_soi;
    longint      starts [$];
    longint      last_start;
    string       name;

    name = side == 0 ? "left" : "right";
    wait_images(3);
    first_training[side] = 1'b1;
    wait_image_offset(30);
    write_register(16'h0001, 32'd1);
    waited = 0;
    while (epoch_running && waited < PERIOD) begin
        wait_core(1);
        waited++;
    end
    check(!epoch_running, $sformatf("%s pass: epoch_clear did not stop the epoch", name));

    // four patterns, each with a position-0 soi of every lane
    running_cycles = 0;
    repeat (4 * 5 * PERIOD) begin
        wait_core(1);
        if (epoch_running)
            running_cycles++;
    end
    check(running_cycles == 0, $sformatf("%s pass: epoch ran for %0d cycles during the first training pass", name,
                                         running_cycles));

    // end the pass away from the position-0 sois, so that the next ones come in one burst
    while (dut.side_soi_start == '0)
        wait_core(1);
    wait_core(60);
    first_training[side] = 1'b0;
    released = now;
    while (dut.side_soi_start == '0 && !epoch_running && now < released + 2 * 5 * PERIOD)
        wait_core(1);
    first_soi = now;
    check(!epoch_running, $sformatf("%s pass: epoch running %0d cycles after the pass, before the next position-0 soi",
                                    name, now - released));
    while (!epoch_running && now < first_soi + 16)
        wait_core(1);
    check(epoch_running, $sformatf("%s pass: no collection within 16 cycles of the first position-0 soi after the pass",
                                   name));
    if (!epoch_running)
        return;
    $display("%s pass: held for %0d cycles, epoch running %0d cycles after the pass and %0d after the next position-0 soi",
             name, 4 * 5 * PERIOD, now - released, now - first_soi);
    check(dut.u_epoch_control.collected == '1, $sformatf("%s pass: the collection saw lanes %08x", name,
                                                         dut.u_epoch_control.collected));

    last_start = pattern_start_cycle;
    dead_masks_seen = '0;
    while (starts.size() < 5) begin
        wait_core(1);
        check(dut.u_epoch_control.move_cycles == '0, $sformatf("%s pass: an epoch move of %0d cycles is pending", name,
                                                               dut.u_epoch_control.move_cycles));
        if (pattern_start_cycle != last_start) begin
            last_start = pattern_start_cycle;
            starts.push_back(last_start);
        end
    end
    for (int i = 1; i < starts.size(); i++)
        check(starts[i] - starts[i - 1] == 5 * PERIOD,
              $sformatf("%s pass: pattern %0d after the collection took %0d cycles", name, i, starts[i] - starts[i - 1]));
    phase_lane = SLOWEST;
    wait_images(1);
    check(phase_of_last() == longint'(release_point_now + 1),
          $sformatf("%s pass: slot 0 released %0d cycles after the slowest soi", name, phase_of_last()));
    check(dead_masks_seen == '0, $sformatf("%s pass: lanes %08x dead after the collection", name, dead_masks_seen));
    read_register(16'h0021, data);
    check(data == 32'd0, $sformatf("%s pass: %0d arrival errors after the collection", name, data));
endtask

task automatic test_collect_waits_training();
    collect_after_training(0);
    collect_after_training(1);
endtask

// The collection's latest lane comes one cycle later at the next position-0 soi, before any lane
// has a stored arrival. It was live at the collection, so it is no joining lane and the epoch must
// not move onto it.
task automatic test_collect_latest_late();
    longint starts [$];
    longint last_start;
    logic [31:0] data;
    int waited;

    wait_images(3);
    wait_image_offset(30);
    write_register(16'h0001, 32'd1);
    waited = 0;
    while (epoch_running && waited < PERIOD) begin
        wait_core(1);
        waited++;
    end
    waited = 0;
    while (!epoch_running && waited < 3 * PERIOD * 5) begin
        wait_core(1);
        waited++;
    end
    check(epoch_running, "no collection after epoch_clear");
    if (!epoch_running)
        return;
    skew_eighths[SLOWEST] += 8;

    last_start = pattern_start_cycle;
    dead_masks_seen = '0;
    while (starts.size() < 4) begin
        wait_core(1);
        if (pattern_start_cycle != last_start) begin
            last_start = pattern_start_cycle;
            starts.push_back(last_start);
        end
    end
    for (int i = 1; i < starts.size(); i++)
        check(starts[i] - starts[i - 1] == 5 * PERIOD,
              $sformatf("pattern %0d after the collection took %0d cycles, the epoch moved onto the collected lane",
                        i, starts[i] - starts[i - 1]));
    phase_lane = SLOWEST;
    wait_images(2);
    check(phase_of_last() == longint'(release_point_now),
          $sformatf("slot 0 released %0d cycles after the late lane's soi, not one less than at the collection",
                    phase_of_last()));
    check(dead_masks_seen == '0, $sformatf("lanes %08x dead after the late soi", dead_masks_seen));
    read_register(16'h0021, data);
    check(data == 32'd0, $sformatf("%0d arrival errors after the late soi", data));
endtask

// a relock in which every lane of the set with a stored arrival is down: the live
// lanes of the set collect, and the old arrivals are forgotten
task automatic test_relock_new_lanes();
    localparam logic [31:0] FIRST_SET = 32'h0003_0003;
    logic [31:0] data;
    int running_cycles;

    wait_images(3);
    for (int l = 0; l < LANES; l++)
        link_up[l] = FIRST_SET[l];
    wait_image_offset(30);
    write_register(16'h0001, 32'd1);
    wait_images(8);
    read_register(16'h0100, data);
    check(data[15], "lane 0 has a stored arrival after the first collection");
    read_register(16'h0102, data);
    check(!data[15], "lane 2 has no stored arrival after the first collection");

    // relock with the core held in reset; the first lanes fall silent and the others train
    wait_image_offset(40);
    reference_lost = 1'b1;
    core_reset = 1'b1;
    for (int l = 0; l < LANES; l++)
        link_up[l] = !FIRST_SET[l];
    wait_core(300);
    reference_lost = 1'b0;
    wait_core(2);
    core_reset = 1'b0;
    running_cycles = 0;
    repeat (3 * PERIOD * 5) begin
        wait_core(1);
        if (epoch_running)
            running_cycles++;
    end
    check(running_cycles > 0, "no alignment from the lanes without stored arrivals");
    if (running_cycles == 0)
        return;

    phase_lane = SLOWEST;
    wait_images(7);
    check(phase_of_last() == longint'(release_point_now + 1),
          $sformatf("after the relock, slot 0 released %0d cycles after the slowest soi", phase_of_last()));
    check(last_dead_mask == FIRST_SET, $sformatf("dead mask %08x after the relock", last_dead_mask));
    read_register(16'h0100, data);
    check(!data[15], "lane 0 keeps its stored arrival from before the relock");

    // the first lanes rejoin at the new epoch
    for (int l = 0; l < LANES; l++)
        link_up[l] = 1'b1;
    wait_images(8);
    check(last_dead_mask == '0, "first lanes rejoined");
    expect_read(16'h0021, 32'd0, "arrival_errors after the relock");
endtask

// a decrease of the release point drops one image start; that image is announced
// for its frame, and the images around it keep their numbers
task automatic set_release_point(input int value);
    int seen;
    wait_image_offset(30);
    write_register(16'h0015, 32'(value));
    // the next image still starts at the old point
    seen = sequence_number;
    while (sequence_number == seen)
        wait_core(1);
    release_point_now = value;
endtask

task automatic test_release_decrease();
    int drops_before;

    wait_images(4);
    drops_before = drops_seen;
    set_release_point(8);
    wait_images(6);
    check(drops_seen == drops_before + 1, $sformatf("%0d images dropped after R 10 to 8", drops_seen - drops_before));
    check(last_dead_mask == '0, $sformatf("lanes %08x dead after R 10 to 8", last_dead_mask));

    drops_before = drops_seen;
    set_release_point(24);
    wait_images(6);
    check(drops_seen == drops_before, "image dropped after an increase of R");

    // a decrease of 16 cycles drops the start ahead of the header of the image before it
    drops_before = drops_seen;
    set_release_point(8);
    wait_images(6);
    check(drops_seen == drops_before + 1, $sformatf("%0d images dropped after R 24 to 8", drops_seen - drops_before));
    check(last_dead_mask == '0, $sformatf("lanes %08x dead after R 24 to 8", last_dead_mask));
endtask
