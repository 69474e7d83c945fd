`timescale 1ps/1ps

module tb_channel_map;

    localparam int PIPELINE = 4;
    localparam logic [17:0] DEAD_ENTRY = 18'h10000;
    localparam int LANE_LIST [2] = '{15, 20};

    logic clk = 1'b0;
    logic reset = 1'b1;
    always #5000 clk = ~clk;

    logic        release_strobe = 1'b0;
    logic [5:0]  release_index = '0;
    logic        live_bank = 1'b0;
    logic        slot_valid = 1'b0;
    logic [15:0] slot_word = '0;
    logic        slot_error = 1'b0;
    logic        slot_dead = 1'b0;
    logic        map_write = 1'b0;
    logic [5:0]  map_slot = '0;
    logic [17:0] map_write_data = '0;

    logic [1:0][2:0]       window_valid;
    logic [1:0][2:0][4:0]  window_eta;
    logic [1:0][2:0][17:0] window_entry;
    logic [1:0][17:0]      map_read_data;

    for (genvar u = 0; u < 2; u++) begin : g_unit
        channel_map #(.LANE(LANE_LIST[u])) u_map (
            .clk            (clk),
            .reset          (reset),
            .release_strobe   (release_strobe),
            .release_index   (release_index),
            .live_bank      (live_bank),
            .slot_valid     (slot_valid),
            .slot_word      (slot_word),
            .slot_error     (slot_error),
            .slot_dead      (slot_dead),
            .map_write      (map_write),
            .map_slot       (map_slot),
            .map_write_data (map_write_data),
            .map_read_data  (map_read_data[u]),
            .window_valid   (window_valid[u]),
            .window_eta     (window_eta[u]),
            .window_entry   (window_entry[u])
        );
    end

    int errors = 0;
    int checks = 0;

    task automatic check(input bit condition, input string message);
        checks++;
        if (!condition) begin
            errors++;
            if (errors <= 30)
                $display("ERROR: %s", message);
        end
    endtask

    function automatic logic [17:0] corrected(input logic [15:0] word, input logic [9:0] gain);
        longint product;
        logic saturated;
        product = (longint'(word[12:0]) * longint'(gain) + 128) / 256;
        saturated = word[12:0] == 13'h1FFF || product > 8191;
        return {saturated, 1'b0, word[15:13], 13'(product > 8191 ? 8191 : product)};
    endfunction

    // expected requests, indexed by the cycle in which they appear
    typedef struct {
        logic        valid;
        int          window;
        logic [4:0]  eta;
        logic [17:0] entry;
    } request_t;

    request_t expected [2][$];
    logic [17:0] entries [64];

    function automatic request_t expect_of(input int unit, input logic [17:0] entry, input logic [15:0] word,
                                           input logic bad);
        request_t result;
        int side_column;
        side_column = (34 * (LANE_LIST[unit] % 16)) / 30 + int'(entry[16:15]);
        result.valid = entry[17] && entry[14:10] <= 5'd29 && entry[16:15] != 2'd3 && side_column <= 17;
        result.window = int'(entry[16:15]);
        result.eta = entry[14:10];
        result.entry = bad ? DEAD_ENTRY : corrected(word, entry[9:0]);
        return result;
    endfunction

    // one slot a cycle: release, then the lane word in the next cycle
    logic [5:0]  pending_slot;
    logic        pending = 1'b0;
    logic [15:0] pending_word;
    logic        pending_bad_error, pending_bad_dead;

    task automatic feed(input int slot, input logic [15:0] word, input logic error, input logic dead);
        @(posedge clk);
        #1;
        release_strobe = 1'b1;
        release_index = 6'(slot);
        slot_valid = pending;
        slot_word = pending_word;
        slot_error = pending_bad_error;
        slot_dead = pending_bad_dead;
        pending = 1'b1;
        pending_slot = 6'(slot);
        pending_word = word;
        pending_bad_error = error;
        pending_bad_dead = dead;
        for (int u = 0; u < 2; u++)
            expected[u].push_back(expect_of(u, entries[slot], word, error || dead));
    endtask

    task automatic drain();
        @(posedge clk);
        #1;
        release_strobe = 1'b0;
        slot_valid = pending;
        slot_word = pending_word;
        slot_error = pending_bad_error;
        slot_dead = pending_bad_dead;
        pending = 1'b0;
        @(posedge clk);
        #1;
        slot_valid = 1'b0;
        repeat (PIPELINE + 2) @(posedge clk);
    endtask

    // each lane word pops its expectation; the write leaves 3 + (side lane mod 3) cycles later
    localparam int DEPTH = 6;
    request_t stage [2][DEPTH];

    function automatic int delay_of(input int unit);
        return 3 + (LANE_LIST[unit] % 16) % 3;
    endfunction

    always @(posedge clk) begin
        for (int u = 0; u < 2; u++) begin
            request_t want;
            want = stage[u][delay_of(u) - 1];
            for (int k = 0; k < 3; k++) begin
                logic selected;
                selected = want.valid && want.window == k;
                check(window_valid[u][k] == selected,
                      $sformatf("lane %0d window %0d: valid %0d, expected %0d", LANE_LIST[u], k, window_valid[u][k],
                                selected));
                if (selected) begin
                    check(window_eta[u][k] == want.eta, $sformatf("lane %0d: eta %0d, expected %0d", LANE_LIST[u],
                                                                  window_eta[u][k], want.eta));
                    check(window_entry[u][k] == want.entry,
                          $sformatf("lane %0d: entry %05x, expected %05x", LANE_LIST[u], window_entry[u][k], want.entry));
                end else begin
                    check(window_eta[u][k] == '0 && window_entry[u][k] == '0,
                          $sformatf("lane %0d: idle window %0d not zero", LANE_LIST[u], k));
                end
            end
            for (int d = DEPTH - 1; d > 0; d--)
                stage[u][d] = stage[u][d - 1];
            stage[u][0].valid = 1'b0;
            if (slot_valid)
                stage[u][0] = expected[u].pop_front();
        end
    end

    initial begin
        logic [9:0] gains [64];
        int x;

        for (int u = 0; u < 2; u++)
            for (int k = 0; k < DEPTH; k++)
                stage[u][k].valid = 1'b0;

        gains = '{0, 1, 2, 3, 64, 127, 128, 129, 200, 229, 230, 231, 255, 256, 257, 300,
                  383, 384, 385, 511, 512, 513, 600, 700, 767, 768, 769, 800, 900, 1000, 1022, 1023,
                  10, 20, 33, 77, 99, 140, 166, 190, 222, 244, 270, 290, 333, 355, 400, 444,
                  466, 488, 533, 555, 577, 622, 644, 666, 688, 711, 733, 755, 822, 877, 944, 999};

        #20000;
        reset = 1'b0;

        // idle bank is bank 1 while bank 0 is live
        for (int j = 0; j < 64; j++) begin
            entries[j] = {1'b1, 2'(j % 3), 5'(j % 30), gains[j]};
            if (j == 61) entries[j] = {1'b1, 2'd3, 5'd4, 10'd256};
            if (j == 62) entries[j] = {1'b1, 2'd1, 5'd30, 10'd256};
            if (j == 63) entries[j] = {1'b0, 2'd0, 5'd4, 10'd256};
            @(posedge clk);
            #1;
            map_write = 1'b1;
            map_slot = 6'(j);
            map_write_data = entries[j];
        end
        @(posedge clk);
        #1;
        map_write = 1'b0;

        // read back through the register port, then make bank 1 live
        for (int j = 0; j < 64; j += 5) begin
            map_slot = 6'(j);
            repeat (2) @(posedge clk);
            #1;
            check(map_read_data[0] == entries[j], $sformatf("map read of slot %0d", j));
        end
        live_bank = 1'b1;
        @(posedge clk);
        #1;

        // every raw energy against every gain in the table
        for (x = 0; x < 8192; x++) begin
            for (int j = 0; j < 64; j++) begin
                logic [15:0] word;
                word = {3'(x + j), 13'(x)};
                feed(j, word, 1'b0, 1'b0);
            end
        end

        // dead and error words, and DR-12: full scale at gain 0.9 keeps the saturation flag
        for (int j = 0; j < 64; j++) begin
            feed(j, 16'hFFFF, j % 2 == 0, j % 2 == 1);
        end
        feed(10, {3'd5, 13'h1FFF}, 1'b0, 1'b0);
        check(corrected({3'd5, 13'h1FFF}, 10'd230) == {1'b1, 1'b0, 3'd5, 13'd7359}, "reference of DR-12");
        drain();

        $display("tb_channel_map: %0d checks, %0d errors", checks, errors);
        if (errors > 0) begin
            $display("FAIL channel_map");
            $fatal(1);
        end
        $display("PASS channel_map");
        $finish;
    end

endmodule
