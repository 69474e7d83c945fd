module channel_map #(
    parameter int LANE = 0
) (
    input  logic        clk,
    input  logic        reset,

    input  logic        release_strobe,
    input  logic [5:0]  release_index,
    input  logic        live_bank,

    input  logic        slot_valid,
    input  logic [15:0] slot_word,
    input  logic        slot_error,
    input  logic        slot_dead,

    input  logic        map_write,
    input  logic [5:0]  map_slot,
    input  logic [17:0] map_write_data,
    output logic [17:0] map_read_data,

    output logic [2:0]       window_valid,
    output logic [2:0][4:0]  window_eta,
    output logic [2:0][17:0] window_entry
);

    localparam int WINDOW_START = (34 * (LANE % 16)) / 30;
    localparam int PHASE = (LANE % 16) % 3;
    localparam logic [17:0] DEAD_ENTRY = 18'h10000;

    // two banks of 64 entries, live bank read by slot, idle bank by registers
    (* ram_style = "block", no_rw_check *) logic [17:0] map_memory [0:127];

    always_ff @(posedge clk) begin
        if (map_write)
            map_memory[{~live_bank, map_slot}] <= map_write_data;
        map_read_data <= map_memory[{~live_bank, map_slot}];
    end

    // The entry of each slot is read ahead, so the multiplier starts from a
    // flop and not from the block RAM output. Slot j + 1 is read in the cycle
    // after the release of slot j. Slot 0 follows a bank swap, so it is read in
    // the cycle of its release and its lane word waits one cycle for it.
    logic        prefetch;
    logic [5:0]  prefetch_slot;
    logic [17:0] live_data;
    logic        first_release;
    logic        first_read;
    logic [17:0] slot_entry;

    always_ff @(posedge clk or posedge reset) begin
        if (reset) begin
            prefetch       <= 1'b0;
            first_read     <= 1'b0;
            prefetch_slot  <= '0;
        end else begin
            prefetch       <= release_strobe;
            first_read     <= first_release;
            if (release_strobe)
                prefetch_slot <= release_index + 6'd1;
        end
    end

    assign first_release = release_strobe && release_index == 6'd0;

    always_ff @(posedge clk) begin
        live_data <= map_memory[{live_bank, first_release ? 6'd0 : prefetch_slot}];
    end

    logic captured_prefetch;

    always_ff @(posedge clk or posedge reset) begin
        if (reset)
            captured_prefetch <= 1'b0;
        else
            captured_prefetch <= prefetch;
    end

    // slot_entry takes the next slot's entry once the present slot has been multiplied
    always_ff @(posedge clk) begin
        if (captured_prefetch || first_read)
            slot_entry <= live_data;
    end

    // The lane word of slot 0 and its flags are held for the multiply a cycle
    // later. Synthesis shares the select flop among the maps of a side; a kept
    // flop in each map routed worse (place and route record of variant E).
    logic        first_held;
    logic [15:0] held_word;
    logic        held_bad;
    logic        word_valid;
    logic [15:0] word;
    logic        word_bad;

    always_ff @(posedge clk or posedge reset) begin
        if (reset)
            first_held <= 1'b0;
        else
            first_held <= first_read && slot_valid;
    end

    always_ff @(posedge clk) begin
        held_word <= slot_word;
        held_bad  <= slot_error || slot_dead;
    end

    assign word_valid = first_held || (slot_valid && !first_read);
    assign word       = first_held ? held_word : slot_word;
    assign word_bad   = first_held ? held_bad : slot_error || slot_dead;

    // gain multiply, from the lane word and the entry read ahead
    typedef struct packed {
        logic [22:0] product;
        logic        full_scale;
        logic [2:0]  time_step;
        logic        bad;
        logic [1:0]  window;
        logic [4:0]  eta;
    } product_t;

    logic       product_valid;
    product_t   product;
    logic [4:0] side_column;
    logic       target_valid;

    assign side_column = 5'(WINDOW_START) + {3'd0, slot_entry[16:15]};
    assign target_valid = slot_entry[17] && slot_entry[14:10] <= 5'd29
        && slot_entry[16:15] != 2'd3 && side_column <= 5'd17;

    always_ff @(posedge clk or posedge reset) begin
        if (reset)
            product_valid <= 1'b0;
        else
            product_valid <= word_valid && target_valid;
    end

    always_ff @(posedge clk) begin
        product.product    <= word[12:0] * slot_entry[9:0];
        product.full_scale <= word[12:0] == 13'h1FFF;
        product.time_step  <= word[15:13];
        product.bad        <= word_bad;
        product.window     <= slot_entry[16:15];
        product.eta        <= slot_entry[14:10];
    end

    // lanes that share a column leave here on different cycles, so a column
    // store never receives two writes in one cycle
    logic     delayed_valid;
    product_t delayed;

    if (PHASE == 0) begin : g_no_delay
        assign delayed_valid = product_valid;
        assign delayed = product;
    end else begin : g_delay
        logic [PHASE-1:0] line_valid;
        product_t         line [PHASE];

        always_ff @(posedge clk or posedge reset) begin
            if (reset)
                line_valid <= '0;
            else
                line_valid <= PHASE'({line_valid, product_valid});
        end

        always_ff @(posedge clk) begin
            line[0] <= product;
            for (int k = 1; k < PHASE; k++)
                line[k] <= line[k - 1];
        end

        assign delayed_valid = line_valid[PHASE - 1];
        assign delayed = line[PHASE - 1];
    end

    // rounding, saturation and dead words, onto the bus of the target column
    logic [14:0] scaled;
    logic        over_range;
    logic [17:0] entry;

    assign scaled = 15'((delayed.product + 23'd128) >> 8);
    assign over_range = scaled > 15'd8191;
    assign entry = delayed.bad ? DEAD_ENTRY
        : {delayed.full_scale || over_range, 1'b0, delayed.time_step, over_range ? 13'h1FFF : scaled[12:0]};

    for (genvar k = 0; k < 3; k++) begin : g_window
        logic selected;
        assign selected = delayed_valid && delayed.window == 2'(k);

        always_ff @(posedge clk or posedge reset) begin
            if (reset)
                window_valid[k] <= 1'b0;
            else
                window_valid[k] <= selected;
        end

        // idle buses are zero, so a column store can merge its lanes with an or
        always_ff @(posedge clk) begin
            window_eta[k]   <= selected ? delayed.eta : 5'd0;
            window_entry[k] <= selected ? entry : 18'd0;
        end
    end

endmodule
