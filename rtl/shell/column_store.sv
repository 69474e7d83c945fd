module column_store #(
    parameter int COLUMN = 0
) (
    input  logic                   clk,
    input  logic                   reset,

    input  logic [31:0][2:0]       window_valid,
    input  logic [31:0][2:0][4:0]  window_eta,
    input  logic [31:0][2:0][17:0] window_entry,

    input  logic [4:0]             image_slot,
    input  logic                   image_boundary_early,
    input  logic                   clear_enable_early,
    input  logic [4:0]             clear_row_early,

    input  logic                   row_read_early,
    input  logic [4:0]             row_read_index_early,
    input  logic [4:0]             rows_read_early,
    output logic [17:0]            row_entry,

    input  logic                   readout_write_early,
    input  logic [9:0]             readout_write_address_early,
    input  logic [9:0]             readout_address,
    output logic [17:0]            readout_data,

    output logic                   late_write
);

    localparam logic [4:0] ZERO_ROW = 5'd30;
    localparam logic [4:0] DEAD_ROW = 5'd31;

    // the row reader's controls fan out to all 36 columns, so they are registered
    // once more here, after the fan-out; the row reader sends them one cycle early.
    // Synthesis may share these registers among the columns.
    logic       image_boundary;
    logic       clear_enable;
    logic [4:0] clear_row;
    logic       row_read;
    logic [4:0] row_read_index;
    logic [4:0] rows_read;
    logic       readout_write;
    logic [9:0] readout_write_address;

    always_ff @(posedge clk or posedge reset) begin
        if (reset) begin
            image_boundary <= 1'b0;
            clear_enable   <= 1'b0;
            row_read       <= 1'b0;
            readout_write  <= 1'b0;
        end else begin
            image_boundary <= image_boundary_early;
            clear_enable   <= clear_enable_early;
            row_read       <= row_read_early;
            readout_write  <= readout_write_early;
        end
    end

    always_ff @(posedge clk) begin
        clear_row             <= clear_row_early;
        row_read_index        <= row_read_index_early;
        rows_read             <= rows_read_early;
        readout_write_address <= readout_write_address_early;
    end

    function automatic int window_start(input int side_lane);
        return (34 * side_lane) / 30;
    endfunction

    // k-th lane whose window reaches this column, or -1
    function automatic int candidate(input int k);
        int found;
        found = 0;
        for (int side_lane = 0; side_lane < 16; side_lane++) begin
            if (window_start(side_lane) <= COLUMN % 18 && COLUMN % 18 <= window_start(side_lane) + 2) begin
                if (found == k)
                    return (COLUMN / 18) * 16 + side_lane;
                found++;
            end
        end
        return -1;
    endfunction

    // switch: the lanes that reach this column write on different cycles and
    // keep idle buses at zero, so their buses are merged with an or
    logic [2:0]       candidate_valid;
    logic [2:0][4:0]  candidate_eta;
    logic [2:0][17:0] candidate_entry;

    for (genvar k = 0; k < 3; k++) begin : g_candidate
        localparam int LANE = candidate(k);
        localparam int WINDOW = (COLUMN % 18) - window_start(LANE % 16);
        if (LANE >= 0) begin : g_lane
            assign candidate_valid[k] = window_valid[LANE][WINDOW];
            assign candidate_eta[k]   = window_eta[LANE][WINDOW];
            assign candidate_entry[k] = window_entry[LANE][WINDOW];
        end else begin : g_none
            assign candidate_valid[k] = 1'b0;
            assign candidate_eta[k]   = '0;
            assign candidate_entry[k] = '0;
        end
    end

    // the buses come from flops in the channel maps, so the store writes them
    // in the cycle they arrive
    logic        store_valid;
    logic [4:0]  store_eta;
    logic [17:0] store_entry;

    assign store_valid = |candidate_valid;
    assign store_eta   = candidate_eta[0] | candidate_eta[1] | candidate_eta[2];
    assign store_entry = candidate_entry[0] | candidate_entry[1] | candidate_entry[2];

`ifndef SYNTHESIS
    always @(posedge clk) begin
        if ($countones(candidate_valid) > 1)
            $error("column_store: two lanes write column %0d in one cycle", COLUMN);
    end
`endif

    // Only a write in the cycle that reads its row is dropped, because the block
    // RAM must not read and write one address in one cycle. A write to a row read
    // earlier lands where no read of this image looks again, so the rows-read
    // compare only counts it and stays off the write enable.
    logic store_collision;
    logic store_write;

    assign store_collision = row_read && row_read_index == store_eta;
    assign store_write     = store_valid && !store_collision;

    always_ff @(posedge clk or posedge reset) begin
        if (reset)
            late_write <= 1'b0;
        else
            late_write <= store_valid && (store_collision || store_eta < rows_read);
    end

    // written mask: two copies that take turns at the image boundaries; the row
    // reader clears the copy not in use, so neither needs a wide clear
    logic mask_select;

    always_ff @(posedge clk or posedge reset) begin
        if (reset)
            mask_select <= 1'b0;
        else if (image_boundary)
            mask_select <= ~mask_select;
    end

    (* ram_style = "distributed" *) logic mask_even [0:31];
    (* ram_style = "distributed" *) logic mask_odd [0:31];
    logic written;

    always_ff @(posedge clk) begin
        if (mask_select ? clear_enable : store_write)
            mask_even[mask_select ? clear_row : store_eta] <= !mask_select;
        if (mask_select ? store_write : clear_enable)
            mask_odd[mask_select ? store_eta : clear_row] <= mask_select;
    end

    assign written = mask_select ? mask_odd[row_read_index] : mask_even[row_read_index];

    // processor copy
    logic [4:0] read_row;

    always_comb begin
        if (row_read_index >= ZERO_ROW)
            read_row = ZERO_ROW;
        else if (written)
            read_row = row_read_index;
        else
            read_row = DEAD_ROW;
    end

    store_ram u_processor_copy (
        .clk           (clk),
        .write_enable  (store_write),
        .write_address ({image_slot, store_eta}),
        .write_data    (store_entry),
        .read_enable   (row_read),
        .read_address  ({image_slot, read_row}),
        .read_data     (row_entry)
    );

    // readout copy, written with the rows as presented
    store_ram u_readout_copy (
        .clk           (clk),
        .write_enable  (readout_write),
        .write_address (readout_write_address),
        .write_data    (row_entry),
        .read_enable   (1'b1),
        .read_address  (readout_address),
        .read_data     (readout_data)
    );

endmodule
