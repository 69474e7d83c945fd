module row_reader (
    input  logic        clk,
    input  logic        reset,

    input  logic        image_boundary,
    input  logic        sequence_active,
    input  logic [6:0]  sequence_cycle,
    input  logic        sequence_abort,
    input  logic [4:0]  image_slot,

    input  logic [12:0] next_seed_threshold,
    input  logic [2:0]  next_time_window,
    input  logic [2:0]  next_strip_limit,
    input  logic [15:0] next_pair_threshold,

    output logic        row_read,
    output logic [4:0]  row_read_index,
    output logic [4:0]  rows_read,
    output logic        clear_enable,
    output logic [4:0]  clear_row,
    output logic        readout_write,
    output logic [9:0]  readout_write_address,

    input  logic [9:0]  readout_request,
    output logic [9:0]  readout_address,

    output logic        image_start,
    output logic        row_valid,
    output logic [5:0]  row_index,
    output logic [12:0] seed_threshold,
    output logic [2:0]  time_window,
    output logic [2:0]  strip_limit,
    output logic [15:0] pair_threshold
);

    localparam int ROWS = 30;
    localparam int FLUSH_ROWS = 5;
    localparam int WRITE_DEPTH = 6;

    // row e is read WRITE_DEPTH cycles after the release of the last slot that
    // writes it, and the flush rows follow row 29 on consecutive cycles
    function automatic int read_cycle(input int row);
        int slot;
        if (row < ROWS) begin
            slot = (2 * row + 1 < row + 4) ? 2 * row + 1 : row + 4;
            return 3 * slot + (slot + 7) / 8 + WRITE_DEPTH;
        end
        return 3 * 33 + 5 + WRITE_DEPTH + row - (ROWS - 1);
    endfunction

    // the table holds the cycle in which each read is decided: two cycles ahead,
    // because the columns register the read once more
    function automatic logic [36*7-1:0] read_cycles();
        logic [36*7-1:0] table_out;
        for (int row = 0; row < 36; row++)
            table_out[7*row +: 7] = 7'(read_cycle(row) - 2);
        return table_out;
    endfunction

    localparam logic [36*7-1:0] DECIDE_CYCLES = read_cycles();

    logic [5:0] next_row;
    logic [5:0] following_row;
    logic [6:0] decide_cycle;
    logic       issue;

    // the decision cycle of the next read is kept in a register, one row ahead
    assign issue = sequence_active && next_row < 6'(ROWS + FLUSH_ROWS) && sequence_cycle == decide_cycle;

    always_ff @(posedge clk or posedge reset) begin
        if (reset) begin
            decide_cycle  <= DECIDE_CYCLES[6:0];
            following_row <= 6'd1;
        end else if (image_boundary) begin
            decide_cycle  <= DECIDE_CYCLES[6:0];
            following_row <= 6'd1;
        end else if (issue) begin
            decide_cycle  <= DECIDE_CYCLES[7*following_row +: 7];
            following_row <= following_row + 6'd1;
        end
    end

    // read issue
    always_ff @(posedge clk or posedge reset) begin
        if (reset) begin
            next_row       <= '0;
            row_read       <= 1'b0;
            row_read_index <= '0;
            rows_read      <= '0;
        end else begin
            if (row_read && row_read_index < 5'(ROWS))
                rows_read <= rows_read + 5'd1;
            row_read <= issue;
            if (issue) begin
                next_row <= next_row + 6'd1;
                row_read_index <= (sequence_abort || next_row >= 6'(ROWS)) ? 5'(ROWS) : next_row[4:0];
            end
            if (image_boundary) begin
                next_row  <= '0;
                rows_read <= '0;
            end
        end
    end

    // clear of the mask copy not in use, after a reset and after each boundary
    always_ff @(posedge clk or posedge reset) begin
        if (reset) begin
            clear_enable <= 1'b1;
            clear_row    <= '0;
        end else if (image_boundary) begin
            clear_enable <= 1'b1;
            clear_row    <= '0;
        end else if (clear_enable) begin
            clear_row <= clear_row + 5'd1;
            if (clear_row == 5'd31)
                clear_enable <= 1'b0;
        end
    end

    // presentation and readout copy; the columns act one cycle after these
    logic [5:0] read_row;
    logic [5:0] presented_row;
    logic       presenting;
    logic       row_written;
    logic [4:0] rows_final;

    always_ff @(posedge clk or posedge reset) begin
        if (reset) begin
            read_row              <= '0;
            presented_row         <= '0;
            presenting            <= 1'b0;
            row_valid             <= 1'b0;
            row_index             <= '0;
            readout_write         <= 1'b0;
            readout_write_address <= '0;
            row_written           <= 1'b0;
            rows_final            <= '0;
            image_start           <= 1'b0;
        end else begin
            if (issue)
                read_row <= next_row;
            presenting <= row_read;
            presented_row <= read_row;
            row_valid <= presenting;
            row_index <= presented_row;
            readout_write <= row_read && read_row < 6'(ROWS);
            readout_write_address <= {image_slot, read_row[4:0]};
            row_written <= readout_write;
            if (image_boundary)
                rows_final <= '0;
            else if (row_written)
                rows_final <= rows_final + 5'd1;
            image_start <= sequence_active && sequence_cycle == 7'd0;
        end
    end

    // rows of the image in progress that the readout copy does not hold yet read
    // dead; the address is registered before it fans out to the 36 columns
    always_ff @(posedge clk or posedge reset) begin
        if (reset)
            readout_address <= {5'd0, 5'd31};
        else
            readout_address <= (readout_request[9:5] == image_slot && readout_request[4:0] >= rows_final)
                ? {image_slot, 5'd31} : readout_request;
    end

    // register values for the image
    always_ff @(posedge clk or posedge reset) begin
        if (reset) begin
            seed_threshold <= 13'd200;
            time_window    <= 3'd1;
            strip_limit    <= 3'd4;
            pair_threshold <= 16'd1000;
        end else if (image_boundary) begin
            seed_threshold <= next_seed_threshold;
            time_window    <= next_time_window;
            strip_limit    <= next_strip_limit;
            pair_threshold <= next_pair_threshold;
        end
    end

endmodule
