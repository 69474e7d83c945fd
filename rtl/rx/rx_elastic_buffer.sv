module rx_elastic_buffer (
    input  logic        rx_clk,
    input  logic        rx_reset,
    input  logic        frame_start,
    input  logic        write_strobe,
    input  logic [17:0] write_entry,

    input  logic        core_clk,
    input  logic        core_reset,
    input  logic        aligned_synced,
    input  logic        release_slot,
    input  logic        release_slot0,
    output logic        slot_valid,
    output logic [15:0] slot_word,
    output logic        slot_error,
    output logic        slot_dead,
    output logic        fresh_synced
);

    localparam int MARK  = 17;
    localparam int ERROR = 16;

    logic [17:0] entries [0:15];

    // full when the write pointer is 16 ahead of the read pointer, which in Gray code
    // is the read pointer with its two top bits inverted
    function automatic logic gray_full(input logic [4:0] write_gray, input logic [4:0] read_gray);
        return write_gray == {~read_gray[4:3], read_gray[2:0]};
    endfunction

    logic       request;
    logic [4:0] read_pointer;
    logic [4:0] read_gray;

    // rx side: pointer, flush answer and the fresh and overflow flags

    logic       request_synced;
    logic [4:0] read_gray_synced;
    logic [4:0] read_gray_late;
    logic       acknowledge;
    logic       fresh;
    logic       overflow;
    logic       armed;
    logic [4:0] write_pointer;
    logic [4:0] write_gray;

    sync_level #(.WIDTH(1)) u_request_sync (
        .clk       (rx_clk),
        .reset     (rx_reset),
        .level_in  (request),
        .level_out (request_synced)
    );

    // the read pointer takes one flop more than the request, so a pointer moved
    // by a core reset is never used before the request that goes with it
    sync_level #(.WIDTH(5)) u_read_sync (
        .clk       (rx_clk),
        .reset     (rx_reset),
        .level_in  (read_gray),
        .level_out (read_gray_synced)
    );

    always_ff @(posedge rx_clk or posedge rx_reset) begin
        if (rx_reset)
            read_gray_late <= '0;
        else
            read_gray_late <= read_gray_synced;
    end

    logic hold;
    logic full;
    logic write;

    // full is registered; writes come at most every fifth cycle, and a late read
    // pointer only makes the buffer look fuller
    assign hold  = request_synced || acknowledge || fresh;
    assign write = write_strobe && armed && !hold && !full;

    always_ff @(posedge rx_clk or posedge rx_reset) begin
        if (rx_reset) begin
            acknowledge   <= 1'b0;
            fresh         <= 1'b1;
            overflow      <= 1'b0;
            armed         <= 1'b0;
            write_pointer <= '0;
            write_gray    <= '0;
            full          <= 1'b0;
        end else begin
            full        <= gray_full(write_gray, read_gray_late);
            acknowledge <= request_synced;
            if (request_synced) begin
                fresh         <= 1'b0;
                overflow      <= 1'b0;
                armed         <= 1'b0;
                write_pointer <= '0;
                write_gray    <= '0;
            end else if (hold) begin
                armed <= 1'b0;
            end else begin
                if (frame_start)
                    armed <= 1'b1;
                if (write_strobe && armed && full) begin
                    overflow <= 1'b1;
                    armed    <= 1'b0;
                end
                if (write) begin
                    write_pointer <= write_pointer + 5'd1;
                    write_gray    <= (write_pointer + 5'd1) ^ ((write_pointer + 5'd1) >> 1);
                end
            end
        end
    end

    always_ff @(posedge rx_clk) begin
        if (write)
            entries[write_pointer[3:0]] <= write_entry;
    end

    // core side

    logic       acknowledge_synced;
    logic [4:0] write_gray_synced;
    logic [4:0] write_gray_late;
    logic       fresh_raw_synced;
    logic       overflow_raw_synced;

    sync_level #(.WIDTH(3)) u_flag_sync (
        .clk       (core_clk),
        .reset     (core_reset),
        .level_in  ({acknowledge, fresh, overflow}),
        .level_out ({acknowledge_synced, fresh_raw_synced, overflow_raw_synced})
    );

    // one flop more than the flags, as on the rx side
    sync_level #(.WIDTH(5)) u_write_sync (
        .clk       (core_clk),
        .reset     (core_reset),
        .level_in  (write_gray),
        .level_out (write_gray_synced)
    );

    always_ff @(posedge core_clk or posedge core_reset) begin
        if (core_reset)
            write_gray_late <= '0;
        else
            write_gray_late <= write_gray_synced;
    end

    assign fresh_synced = fresh_raw_synced;

    typedef enum logic [1:0] {
        FLUSH,
        FLUSH_END,
        DEAD,
        LIVE
    } state_t;

    state_t state;

    logic [17:0] head;
    logic        empty;
    logic        fault;
    logic        take;

    assign head  = entries[read_pointer[3:0]];
    assign empty = write_gray_late == read_gray;
    assign fault = fresh_raw_synced || overflow_raw_synced;

    // a live lane takes every slot in place, with the word-0 mark exactly at slot 0.
    // a dead lane rejoins only on a marked word 0 at the head of a slot-0 release.
    logic head_mark;
    assign head_mark = head[MARK];
    assign take = release_slot && !fault && !empty
               && ((state == LIVE && head_mark == release_slot0)
                || (state == DEAD && release_slot0 && head_mark && aligned_synced));

    // zero unless a good word is taken; without a reset flop the zero maps onto the
    // flops' own synchronous reset instead of 16 LUTs
    always_ff @(posedge core_clk)
        slot_word <= (release_slot && take && !head[ERROR]) ? head[15:0] : 16'h0000;

    always_ff @(posedge core_clk or posedge core_reset) begin
        if (core_reset) begin
            state        <= FLUSH;
            request      <= 1'b1;
            read_pointer <= '0;
            read_gray    <= '0;
            slot_valid   <= 1'b0;
            slot_error   <= 1'b0;
            slot_dead    <= 1'b0;
        end else begin
            slot_valid <= release_slot;
            if (release_slot) begin
                slot_error <= take && head[ERROR];
                slot_dead  <= !take;
            end

            case (state)
                FLUSH: begin
                    read_pointer <= '0;
                    read_gray    <= '0;
                    if (acknowledge_synced) begin
                        request <= 1'b0;
                        state   <= FLUSH_END;
                    end
                end

                FLUSH_END: begin
                    if (!acknowledge_synced)
                        state <= DEAD;
                end

                DEAD: begin
                    if (fault || (!empty && !head_mark)) begin
                        request <= 1'b1;
                        state   <= FLUSH;
                    end else if (take) begin
                        state <= LIVE;
                    end
                end

                // words written before a loss of alignment are still released, and
                // the first empty slot after them ends the image
                LIVE: begin
                    if (fault || (release_slot && !take)) begin
                        request <= 1'b1;
                        state   <= FLUSH;
                    end
                end

                default: begin
                    request <= 1'b1;
                    state   <= FLUSH;
                end
            endcase

            if (take) begin
                read_pointer <= read_pointer + 5'd1;
                read_gray    <= (read_pointer + 5'd1) ^ ((read_pointer + 5'd1) >> 1);
            end
        end
    end

endmodule
