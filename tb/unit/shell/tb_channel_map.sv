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
                $display("ERROR at %0t: %s", $time, message);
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

    // releases three or four cycles apart as in the image sequence; the lane word
    // comes in the cycle after its release
    logic [17:0] bank_entries [2][64];

    function automatic int release_gap(input int slot);
        return (slot % 8 == 0) ? 4 : 3;
    endfunction

    logic first_word = 1'b0;

    task automatic feed(input int slot, input logic [15:0] word, input logic error, input logic dead,
                        input logic swap);
        @(posedge clk);
        #1;
        release_strobe = 1'b1;
        release_index = 6'(slot);
        if (swap)
            live_bank = ~live_bank;
        slot_valid = 1'b0;
        for (int u = 0; u < 2; u++)
            expected[u].push_back(expect_of(u, bank_entries[live_bank][slot], word, error || dead));
        for (int k = 1; k < release_gap(slot + 1); k++) begin
            @(posedge clk);
            #1;
            release_strobe = 1'b0;
            // the lane word is valid for one cycle only, so other cycles carry noise
            slot_valid = k == 1;
            first_word = k == 1 && slot == 0;
            slot_word = k == 1 ? word : 16'($urandom);
            slot_error = k == 1 ? error : 1'($urandom);
            slot_dead = k == 1 ? dead : 1'($urandom);
        end
    endtask

    task automatic drain();
        @(posedge clk);
        #1;
        release_strobe = 1'b0;
        slot_valid = 1'b0;
        repeat (PIPELINE + 2) @(posedge clk);
    endtask

    // register port: a write goes to the idle bank
    always @(posedge clk) begin
        if (map_write)
            bank_entries[~live_bank][map_slot] <= map_write_data;
    end

    // each lane word pops its expectation; the write leaves 2 + (side lane mod 3) cycles later,
    // and one cycle more for slot 0, whose entry is read in the cycle of its release
    request_t first_request [2];
    logic     first_waiting [2] = '{1'b0, 1'b0};
    localparam int DEPTH = 6;
    request_t stage [2][DEPTH];

    function automatic int delay_of(input int unit);
        return 2 + (LANE_LIST[unit] % 16) % 3;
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
            if (first_waiting[u]) begin
                stage[u][0] = first_request[u];
                first_waiting[u] = 1'b0;
            end
            if (slot_valid && first_word) begin
                first_request[u] = expected[u].pop_front();
                first_waiting[u] = 1'b1;
            end else if (slot_valid) begin
                stage[u][0] = expected[u].pop_front();
            end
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

        // both banks through the register port, bank 1 with the gain table
        for (int bank = 0; bank < 2; bank++) begin
            live_bank = bank == 0;
            for (int j = 0; j < 64; j++) begin
                logic [17:0] entry;
                entry = {1'b1, 2'(j % 3), 5'(j % 30), gains[j]};
                if (bank == 0)
                    entry = {1'b1, 2'((j + 1) % 3), 5'((j + 7) % 30), gains[63 - j]};
                if (j == 61) entry = {1'b1, 2'd3, 5'd4, 10'd256};
                if (j == 62) entry = {1'b1, 2'd1, 5'd30, 10'd256};
                if (j == 63) entry = {1'b0, 2'd0, 5'd4, 10'd256};
                @(posedge clk);
                #1;
                map_write = 1'b1;
                map_slot = 6'(j);
                map_write_data = entry;
            end
            @(posedge clk);
            #1;
            map_write = 1'b0;
        end

        // read back through the register port, then make bank 1 live
        live_bank = 1'b1;
        @(posedge clk);
        #1;
        live_bank = 1'b0;
        for (int j = 0; j < 64; j += 5) begin
            map_slot = 6'(j);
            repeat (2) @(posedge clk);
            #1;
            check(map_read_data[0] == bank_entries[1][j], $sformatf("map read of slot %0d", j));
        end
        repeat (2) @(posedge clk);

        // every raw energy against every gain in the table, 64 slots to an image
        for (x = 0; x < 8192; x++) begin
            for (int j = 0; j < 64; j++) begin
                logic [15:0] word;
                word = {3'(x + j), 13'(x)};
                feed(j, word, 1'b0, 1'b0, x == 0 && j == 0);
            end
        end

        // dead and error words, and DR-12: full scale at gain 0.9 keeps the saturation flag
        for (int j = 0; j < 64; j++) begin
            feed(j, 16'hFFFF, j % 2 == 0, j % 2 == 1, 1'b0);
        end
        for (int j = 0; j <= 10; j++)
            feed(j, j == 10 ? {3'd5, 13'h1FFF} : 16'(j), 1'b0, 1'b0, 1'b0);
        check(corrected({3'd5, 13'h1FFF}, 10'd230) == {1'b1, 1'b0, 3'd5, 13'd7359}, "reference of DR-12");
        drain();

        // bank swaps at slot 0 of every other image, with slot 0 of the idle bank
        // written at every distance from the next slot-0 release, the boundary
        // cycle included
        for (int image = 0; image < 400; image++) begin
            int write_at;
            write_at = (image / 2) % 40;
            for (int j = 0; j < 34; j++) begin
                logic [15:0] word;
                word = 16'($urandom);
                feed(j, word, 1'b0, 1'b0, j == 0 && image % 2 == 0);
            end
            repeat (40 - write_at) @(posedge clk);
            #1;
            map_write = 1'b1;
            map_slot = image % 3 == 0 ? 6'(image % 34) : 6'd0;
            map_write_data = {1'b1, 2'($urandom_range(2)), 5'($urandom_range(29)), 10'($urandom)};
            @(posedge clk);
            #1;
            map_write = 1'b0;
            repeat (write_at) @(posedge clk);
        end
        drain();
        check(expected[0].size() == 0 && expected[1].size() == 0, "every release checked");

        $display("tb_channel_map: %0d checks, %0d errors", checks, errors);
        if (errors > 0) begin
            $display("FAIL channel_map");
            $fatal(1);
        end
        $display("PASS channel_map");
        $finish;
    end

endmodule
