// strips the preamble and writes each frame byte into the receive fifo as
// {first, last, bad, data}; bad is only meaningful with last
module eth_rx_framer (
    input  logic        clk,
    input  logic        reset,
    input  logic        eth_reset,

    input  logic        byte_valid,
    input  logic        byte_error,
    input  logic [7:0]  byte_data,

    output logic        fifo_write,
    output logic [10:0] fifo_data,
    input  logic        fifo_full
);

    localparam logic [7:0] PREAMBLE = 8'h55;
    localparam logic [7:0] SFD = 8'hD5;

    typedef enum logic [2:0] {WAIT_IDLE, IDLE, PREAMBLE_BYTES, DATA, DISCARD} state_t;
    state_t state;

    logic       eth_in_reset;
    logic [7:0] held_data;
    logic       held_valid;
    logic       held_first;
    logic       frame_bad;

    // the eth reset seen here lags the wire by about as much as the byte does,
    // so a frame starting in the first eth cycle after the reset is taken
    sync_level #(.WIDTH(1), .RESET_VALUE(1'b0)) u_eth_reset_sync (
        .clk       (clk),
        .reset     (reset),
        .level_in  (eth_reset),
        .level_out (eth_in_reset)
    );

    // a byte lost to a full fifo spoils the frame; a lost last byte merges it
    // into the next frame, which the parser takes as an abort at the next first byte
    assign fifo_write = state == DATA && held_valid;
    assign fifo_data  = {held_first, !byte_valid, frame_bad, held_data};

    always_ff @(posedge clk or posedge reset) begin
        if (reset) begin
            state      <= WAIT_IDLE;
            held_data  <= '0;
            held_valid <= 1'b0;
            held_first <= 1'b0;
            frame_bad  <= 1'b0;
        end else begin
            case (state)
                // a frame already on the wire when the reset ends is not taken
                WAIT_IDLE: if (!byte_valid)
                    state <= IDLE;

                IDLE: if (byte_valid) begin
                    if (eth_in_reset || byte_error)
                        state <= DISCARD;
                    else if (byte_data == PREAMBLE)
                        state <= PREAMBLE_BYTES;
                    else if (byte_data == SFD)
                        state <= DATA;
                    else
                        state <= DISCARD;
                    held_valid <= 1'b0;
                    held_first <= 1'b1;
                    frame_bad  <= 1'b0;
                end

                PREAMBLE_BYTES: begin
                    if (!byte_valid)
                        state <= IDLE;
                    else if (byte_error)
                        state <= DISCARD;
                    else if (byte_data == SFD)
                        state <= DATA;
                    else if (byte_data != PREAMBLE)
                        state <= DISCARD;
                end

                // each byte is written when the next one arrives, so the last can be marked
                DATA: begin
                    if (held_valid) begin
                        if (fifo_full)
                            frame_bad <= 1'b1;
                        else
                            held_first <= 1'b0;
                    end
                    if (byte_valid) begin
                        held_data  <= byte_data;
                        held_valid <= 1'b1;
                        if (byte_error)
                            frame_bad <= 1'b1;
                    end else begin
                        held_valid <= 1'b0;
                        state      <= IDLE;
                    end
                end

                DISCARD: if (!byte_valid)
                    state <= IDLE;

                default: state <= WAIT_IDLE;
            endcase
        end
    end

endmodule
