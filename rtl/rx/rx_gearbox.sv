// bits[0] is the earliest bit; symbol[0] is bit a. the two symbols of a word
// leave on consecutive cycles, the first with first_symbol set.
module rx_gearbox (
    input  logic       clk,
    input  logic       reset,
    input  logic [3:0] bits,
    input  logic       unlock,
    output logic       locked,
    output logic       symbol_strobe,
    output logic       first_symbol,
    output logic [9:0] symbol,
    output logic       first_word,
    output logic       lock_rd,
    output logic [1:0] offset
);

    localparam logic [9:0] K28_5_NEGATIVE = 10'h17C;
    localparam logic [9:0] K28_5_POSITIVE = 10'h283;

    // a word may start at offsets 0 to 3 of the window; each start is seen once
    logic [22:0] window;

    always_ff @(posedge clk or posedge reset) begin
        if (reset)
            window <= '0;
        else
            window <= {bits, window[22:4]};
    end

    logic [3:0] comma_negative;
    logic [3:0] comma_positive;

    always_comb begin
        for (int s = 0; s < 4; s++) begin
            comma_negative[s] = window[s +: 10] == K28_5_NEGATIVE;
            comma_positive[s] = window[s +: 10] == K28_5_POSITIVE;
        end
    end

    logic [1:0] found_offset;
    logic       found;

    always_comb begin
        found        = 1'b0;
        found_offset = 2'd0;
        for (int s = 3; s >= 0; s--) begin
            if (comma_negative[s] || comma_positive[s]) begin
                found        = 1'b1;
                found_offset = 2'(s);
            end
        end
    end

    // the word register is refilled four bits a cycle from the locked offset, so it
    // holds window[offset + 4 +: 16] of the cycle before without a wide multiplexer.
    // the idle word that sets the lock is not decoded; the next word starts in the
    // disparity of the comma, because an idle word keeps the running disparity.
    logic [2:0]  phase;
    logic [19:4] word;
    logic [19:0] word_next;
    logic [9:0]  high;
    logic        take;

    assign word_next = {window[5'(offset) + 5'd16 +: 4], word[19:4]};
    assign take      = locked && !unlock && phase == 3'd4;

    always_ff @(posedge clk or posedge reset) begin
        if (reset) begin
            locked        <= 1'b0;
            offset        <= 2'd0;
            phase         <= 3'd0;
            word          <= '0;
            high          <= '0;
            symbol        <= '0;
            symbol_strobe <= 1'b0;
            first_symbol  <= 1'b0;
            first_word    <= 1'b0;
            lock_rd       <= 1'b0;
        end else begin
            word          <= word_next[19:4];
            symbol_strobe <= take || first_symbol;
            first_symbol  <= take;
            if (take) begin
                symbol <= word_next[9:0];
                high   <= word_next[19:10];
            end else if (first_symbol) begin
                symbol <= high;
            end
            if (first_symbol)
                first_word <= 1'b0;

            if (unlock) begin
                locked <= 1'b0;
            end else if (!locked && found) begin
                locked     <= 1'b1;
                first_word <= 1'b1;
                offset     <= found_offset;
                phase      <= 3'd0;
                lock_rd    <= comma_positive[found_offset];
            end else if (locked) begin
                phase <= phase == 3'd4 ? 3'd0 : phase + 3'd1;
            end
        end
    end

endmodule
