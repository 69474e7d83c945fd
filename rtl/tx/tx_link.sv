module tx_link #(
    parameter bit CHECK_UNDERRUN = 1'b1
) (
    input  logic        tx_clk,
    input  logic        tx_reset,
    input  logic        core_clk,
    input  logic        core_reset,

    input  logic        epoch_running,
    input  logic        pattern_start,
    input  logic [3:0]  pattern_image,
    input  logic [7:0]  progress_gray,

    input  logic [5:0]  tx_word_offset,
    input  logic        tx_idle,
    output logic [5:0]  frame_read_address,
    input  logic [63:0] frame_read_data,

    output logic [3:0]  pair_a_bits,
    output logic [3:0]  pair_b_bits,
    output logic [3:0]  clock_bits,
    output logic        tx_underrun
);

    // core side: the image number goes with the pattern start and is held until the
    // next, and so does a mark of a start that does not come one pattern after the last

    localparam int PATTERN_CYCLES = 600;

    logic [3:0] start_image_held;
    logic       start_moved_held;
    logic       start_seen;
    logic [9:0] since_start;

    always_ff @(posedge core_clk or posedge core_reset) begin
        if (core_reset) begin
            start_image_held <= '0;
            start_moved_held <= 1'b0;
            start_seen       <= 1'b0;
            since_start      <= '0;
        end else begin
            if (pattern_start) begin
                start_image_held <= pattern_image;
                start_moved_held <= start_seen && since_start != 10'(PATTERN_CYCLES - 1);
            end
            start_seen  <= epoch_running && (start_seen || pattern_start);
            since_start <= pattern_start ? 10'd0 : since_start + {9'd0, since_start != '1};
        end
    end

    // crossings into the tx domain

    logic running;
    logic start_raw;
    logic start_late;
    logic [7:0] progress_synced;

    sync_level #(.WIDTH(1)) u_running_sync (
        .clk       (tx_clk),
        .reset     (tx_reset),
        .level_in  (epoch_running),
        .level_out (running)
    );

    sync_pulse u_start_crossing (
        .source_clk   (core_clk),
        .source_reset (core_reset),
        .pulse_in     (pattern_start),
        .target_clk   (tx_clk),
        .target_reset (tx_reset),
        .pulse_out    (start_raw)
    );

    sync_level #(.WIDTH(8)) u_progress_sync (
        .clk       (tx_clk),
        .reset     (tx_reset),
        .level_in  (progress_gray),
        .level_out (progress_synced)
    );

    function automatic logic [7:0] gray_to_binary(input logic [7:0] gray);
        logic [7:0] binary;
        binary[7] = gray[7];
        for (int i = 6; i >= 0; i--)
            binary[i] = binary[i + 1] ^ gray[i];
        return binary;
    endfunction

    // the start pulse is delayed one cycle and taken only while running, because a
    // core reset can make the toggle crossing give a false pulse; a tx reset can too,
    // so eight cycles after it are ignored
    logic [2:0] settle;

    always_ff @(posedge tx_clk or posedge tx_reset) begin
        if (tx_reset) begin
            start_late <= 1'b0;
            settle     <= 3'd7;
        end else begin
            start_late <= start_raw;
            if (settle != 3'd0)
                settle <= settle - 3'd1;
        end
    end

    // tx_idle comes from the clock controller's synchronizer, which is placed away from
    // the link, so it is taken into a local flop before the word decision uses it
    logic idle;

    always_ff @(posedge tx_clk or posedge tx_reset) begin
        if (tx_reset)
            idle <= 1'b1;
        else
            idle <= tx_idle;
    end

    // pattern: 192 words of five cycles, frames from word W after each image's place

    logic       started;
    logic [2:0] cycle;
    logic [7:0] grid_word;
    logic [3:0] next_image;
    logic       accept;
    logic       resync;

    // a moved start restarts the pattern in place and leaves the frames and the image
    // count as they are; it comes in the gap after the frame of grid place 116 or 154
    // when W is 41 to 52 or 3 to 14
    assign accept = start_late && running && settle == 3'd0 && !started;
    assign resync = start_late && running && settle == 3'd0 && started && start_moved_held;

    // grid_word is the place on the image grid of the word being prepared, its
    // pattern word less the offset W, modulo 192
    logic       frame_due;
    logic       framing;
    logic [7:0] start_grid;
    logic [7:0] start_grid_held;

    assign start_grid = tx_word_offset == 6'd0 ? 8'd0 : 8'd192 - {2'd0, tx_word_offset};
    assign frame_due  = grid_word == 8'd0 || grid_word == 8'd39 || grid_word == 8'd77
                     || grid_word == 8'd116 || grid_word == 8'd154;

    // the next word is prepared while the present one is sent: its frame word and
    // entry are set in cycle 4 of the word before, the buffer is read in cycles 0
    // and 1, its symbols are formed in cycle 2, and the two symbols of each pair
    // are encoded in cycles 3 and 4 and go to the serializer at the end of cycle 4

    logic       active;
    logic [4:0] frame_word;
    logic [3:0] frame_image;
    logic [3:0] entry;
    logic       ready;
    logic [7:0] needed;
    logic [7:0] progress;

    // taken at the end of cycle 1 and compared in cycle 2, the cycle that uses it
    assign ready = progress - needed < 8'd128;

    // symbol_a and symbol_b hold the first byte of the next word in cycle 3 and the
    // second in cycle 4 for the crc; a_byte1 and b_byte1 hold the second byte in
    // cycle 3 for the encoders
    logic [31:0] low_half;
    logic        low_ready;
    logic [7:0]  a_byte1, b_byte1;
    logic [7:0]  symbol_a, symbol_b;
    logic        symbol_comma, symbol_soi;
    logic        payload_word;
    logic [15:0] crc_a, crc_b;
    logic [15:0] crc_a_next, crc_b_next;

    link_crc16 u_crc_a (
        .crc_in  (crc_a),
        .data    (symbol_a),
        .crc_out (crc_a_next)
    );

    link_crc16 u_crc_b (
        .crc_in  (crc_b),
        .data    (symbol_b),
        .crc_out (crc_b_next)
    );

    // Both symbols of each pair are encoded in cycle 3 for either running
    // disparity, and cycle 4 picks the codes by the disparity after the word in the
    // serializer, so the encoder does not sit in front of the serializer.
    localparam logic [19:0] IDLE_NEGATIVE = {10'h289, 10'h17C};
    localparam logic [19:0] IDLE_POSITIVE = {10'h2B6, 10'h283};

    logic             rd_a, rd_b;
    logic [1:0][9:0]  first_code_a, first_code_b, second_code_a, second_code_b;
    logic [1:0]       first_rd_a, first_rd_b, second_rd_a, second_rd_b;
    logic [1:0][9:0]  first_taken_a, first_taken_b, second_taken_a, second_taken_b;
    logic [1:0]       first_rd_taken_a, first_rd_taken_b, second_rd_taken_a, second_rd_taken_b;
    logic             middle_rd_a, middle_rd_b;

    logic [9:0] first_negative_code_a;
    logic       first_negative_rd_a;
    logic [9:0] first_positive_code_a;
    logic       first_positive_rd_a;
    logic [9:0] first_negative_code_b;
    logic       first_negative_rd_b;
    logic [9:0] first_positive_code_b;
    logic       first_positive_rd_b;
    logic [9:0] second_negative_code_a;
    logic       second_negative_rd_a;
    logic [9:0] second_positive_code_a;
    logic       second_positive_rd_a;
    logic [9:0] second_negative_code_b;
    logic       second_negative_rd_b;
    logic [9:0] second_positive_code_b;
    logic       second_positive_rd_b;

    link_encode_8b10b u_first_negative_a (
        .data   (symbol_a),
        .comma  (symbol_comma),
        .soi    (symbol_soi),
        .rd_in  (1'b0),
        .code   (first_negative_code_a),
        .rd_out (first_negative_rd_a)
    );

    link_encode_8b10b u_first_positive_a (
        .data   (symbol_a),
        .comma  (symbol_comma),
        .soi    (symbol_soi),
        .rd_in  (1'b1),
        .code   (first_positive_code_a),
        .rd_out (first_positive_rd_a)
    );

    link_encode_8b10b u_first_negative_b (
        .data   (symbol_b),
        .comma  (symbol_comma),
        .soi    (symbol_soi),
        .rd_in  (1'b0),
        .code   (first_negative_code_b),
        .rd_out (first_negative_rd_b)
    );

    link_encode_8b10b u_first_positive_b (
        .data   (symbol_b),
        .comma  (symbol_comma),
        .soi    (symbol_soi),
        .rd_in  (1'b1),
        .code   (first_positive_code_b),
        .rd_out (first_positive_rd_b)
    );

    link_encode_8b10b u_second_negative_a (
        .data   (a_byte1),
        .comma  (1'b0),
        .soi    (1'b0),
        .rd_in  (1'b0),
        .code   (second_negative_code_a),
        .rd_out (second_negative_rd_a)
    );

    link_encode_8b10b u_second_positive_a (
        .data   (a_byte1),
        .comma  (1'b0),
        .soi    (1'b0),
        .rd_in  (1'b1),
        .code   (second_positive_code_a),
        .rd_out (second_positive_rd_a)
    );

    link_encode_8b10b u_second_negative_b (
        .data   (b_byte1),
        .comma  (1'b0),
        .soi    (1'b0),
        .rd_in  (1'b0),
        .code   (second_negative_code_b),
        .rd_out (second_negative_rd_b)
    );

    link_encode_8b10b u_second_positive_b (
        .data   (b_byte1),
        .comma  (1'b0),
        .soi    (1'b0),
        .rd_in  (1'b1),
        .code   (second_positive_code_b),
        .rd_out (second_positive_rd_b)
    );

    assign first_code_a = {first_positive_code_a, first_negative_code_a};
    assign first_rd_a   = {first_positive_rd_a, first_negative_rd_a};
    assign first_code_b = {first_positive_code_b, first_negative_code_b};
    assign first_rd_b   = {first_positive_rd_b, first_negative_rd_b};
    assign second_code_a = {second_positive_code_a, second_negative_code_a};
    assign second_rd_a   = {second_positive_rd_a, second_negative_rd_a};
    assign second_code_b = {second_positive_code_b, second_negative_code_b};
    assign second_rd_b   = {second_positive_rd_b, second_negative_rd_b};

    assign middle_rd_a = first_rd_taken_a[rd_a];
    assign middle_rd_b = first_rd_taken_b[rd_b];

    logic [15:0] shift_a, shift_b;

    assign frame_read_address = {frame_image[1:0], entry};

    always_ff @(posedge tx_clk or posedge tx_reset) begin
        if (tx_reset) begin
            started            <= 1'b0;
            framing            <= 1'b0;
            start_grid_held    <= '0;
            cycle              <= '0;
            grid_word          <= '0;
            next_image         <= '0;
            active             <= 1'b0;
            frame_word         <= '0;
            frame_image        <= '0;
            entry              <= '0;
            progress           <= '0;
            needed             <= '0;
            low_half           <= '0;
            low_ready          <= 1'b0;
            a_byte1            <= '0;
            b_byte1            <= '0;
            symbol_a           <= '0;
            symbol_b           <= '0;
            symbol_comma       <= 1'b0;
            symbol_soi         <= 1'b0;
            payload_word       <= 1'b0;
            crc_a              <= '0;
            crc_b              <= '0;
            rd_a               <= 1'b0;
            rd_b               <= 1'b0;
            first_taken_a      <= '0;
            first_taken_b      <= '0;
            second_taken_a     <= '0;
            second_taken_b     <= '0;
            first_rd_taken_a   <= '0;
            first_rd_taken_b   <= '0;
            second_rd_taken_a  <= '0;
            second_rd_taken_b  <= '0;
            shift_a            <= '0;
            shift_b            <= '0;
            pair_a_bits        <= '0;
            pair_b_bits        <= '0;
            tx_underrun        <= 1'b0;
        end else begin
            tx_underrun <= 1'b0;
            cycle       <= cycle == 3'd4 ? 3'd0 : cycle + 3'd1;

            // serializer: four bits a cycle, bit 0 first, a new word after cycle 4
            if (cycle == 3'd4 && !accept && !resync) begin
                {shift_a, pair_a_bits} <= {second_taken_a[middle_rd_a], first_taken_a[rd_a]};
                {shift_b, pair_b_bits} <= {second_taken_b[middle_rd_b], first_taken_b[rd_b]};
                rd_a <= second_rd_taken_a[middle_rd_a];
                rd_b <= second_rd_taken_b[middle_rd_b];
            end else begin
                {shift_a, pair_a_bits} <= {4'd0, shift_a};
                {shift_b, pair_b_bits} <= {4'd0, shift_b};
            end

            // the pattern starts on the next cycle; pattern word 0 is decided at the end
            // of that word and sent the word after. the word on the line at the start is
            // cut short by an idle word; it is always an idle word itself, because no
            // frame is sent before a first start and none is on the line at a moved one
            if (accept || resync) begin
                cycle     <= 3'd0;
                grid_word <= accept ? start_grid : start_grid_held;
                {shift_a, pair_a_bits} <= rd_a ? IDLE_POSITIVE : IDLE_NEGATIVE;
                {shift_b, pair_b_bits} <= rd_b ? IDLE_POSITIVE : IDLE_NEGATIVE;
            end
            if (accept) begin
                started         <= 1'b1;
                framing         <= 1'b0;
                start_grid_held <= start_grid;
                next_image      <= start_image_held;
                active          <= 1'b0;
            end else if (!running) begin
                started <= 1'b0;
                active  <= 1'b0;
            end else if (cycle == 3'd4 && !resync) begin
                grid_word <= grid_word == 8'd191 ? 8'd0 : grid_word + 8'd1;
            end

            case (cycle)
                // buffer read and the synchronized count for the readiness of the entry;
                // the symbols below check running themselves, so a count moved by a core
                // reset, which can come a cycle before running falls, is not used
                3'd0: begin
                    needed <= {frame_image, entry} + 8'd1;
                end
                3'd1: begin
                    progress <= gray_to_binary(progress_synced);
                end

                // symbols of the next word
                3'd2: begin
                    symbol_comma <= 1'b0;
                    symbol_soi   <= 1'b0;
                    payload_word <= 1'b0;
                    if (!active || !running) begin
                        symbol_comma <= 1'b1;
                        a_byte1      <= 8'h50;
                        b_byte1      <= 8'h50;
                    end else if (frame_word == 5'd0) begin
                        if (ready) begin
                            symbol_soi <= 1'b1;
                            a_byte1    <= {frame_read_data[52:48], frame_read_data[47:45]};
                            b_byte1    <= {frame_read_data[52:48], frame_read_data[47:45]};
                            crc_a      <= 16'hFFFF;
                            crc_b      <= 16'hFFFF;
                        end else begin
                            // no header in time: this image sends no frame
                            active       <= 1'b0;
                            symbol_comma <= 1'b1;
                            a_byte1      <= 8'h50;
                            b_byte1      <= 8'h50;
                            tx_underrun  <= 1'b1;
                        end
                    end else if (frame_word == 5'd21) begin
                        {a_byte1, symbol_a} <= crc_a;
                        {b_byte1, symbol_b} <= crc_b;
                    end else if (frame_word[0]) begin
                        // upper half of an entry, zero when it is not written in time
                        payload_word <= 1'b1;
                        {a_byte1, symbol_a} <= ready ? frame_read_data[63:48] : 16'h0000;
                        {b_byte1, symbol_b} <= ready ? frame_read_data[31:16] : 16'h0000;
                        low_half  <= {frame_read_data[47:32], frame_read_data[15:0]};
                        low_ready <= ready;
                        if (!ready)
                            tx_underrun <= 1'b1;
                    end else begin
                        payload_word <= 1'b1;
                        {a_byte1, symbol_a} <= low_ready ? low_half[31:16] : 16'h0000;
                        {b_byte1, symbol_b} <= low_ready ? low_half[15:0] : 16'h0000;
                    end
                end

                // codes of both symbols, and crc of the first bytes
                3'd3: begin
                    first_taken_a     <= first_code_a;
                    first_taken_b     <= first_code_b;
                    second_taken_a    <= second_code_a;
                    second_taken_b    <= second_code_b;
                    first_rd_taken_a  <= first_rd_a;
                    first_rd_taken_b  <= first_rd_b;
                    second_rd_taken_a <= second_rd_a;
                    second_rd_taken_b <= second_rd_b;
                    symbol_a     <= a_byte1;
                    symbol_b     <= b_byte1;
                    symbol_comma <= 1'b0;
                    symbol_soi   <= 1'b0;
                    if (payload_word) begin
                        crc_a <= crc_a_next;
                        crc_b <= crc_b_next;
                    end
                end

                // codes into the serializer, and the frame word of the word after next
                3'd4: begin
                    // with an offset above 38 words the first places on the grid after the
                    // start belong to images before the pattern start, which are not sent
                    if (started && frame_due && (framing || grid_word == 8'd0)) begin
                        framing     <= 1'b1;
                        next_image  <= next_image + 4'd1;
                        frame_image <= next_image;
                        active      <= !idle;
                        frame_word  <= '0;
                        entry       <= '0;
                    end else if (active && frame_word != 5'd21 && !idle) begin
                        frame_word <= frame_word + 5'd1;
                        entry      <= 4'(frame_word >> 1);
                    end else begin
                        active <= 1'b0;
                    end

                    if (payload_word) begin
                        crc_a <= crc_a_next;
                        crc_b <= crc_b_next;
                    end
                end

                default: ;
            endcase

            // a stopped link sends idle words
            if (!started || !running) begin
                active <= 1'b0;
            end
        end
    end

`ifndef SYNTHESIS
    // never in normal operation: every entry is written before it is sent
    always @(posedge tx_clk) begin
        if (CHECK_UNDERRUN && tx_underrun)
            $error("tx_link: frame entry not ready in time (image %0d entry %0d progress %0h needed %0h)", frame_image, entry,
                   progress, needed);
    end
`endif

    // forwarded clock, 1010 at the bit rate
    assign clock_bits = 4'b0101;

endmodule
