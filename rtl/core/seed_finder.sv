// candidates are found one row behind the newest row, survivors three rows behind
module seed_finder #(
    parameter int COLUMNS = 36
) (
    input  logic                       clk,
    input  logic                       reset,

    input  logic                       row_valid,
    input  logic [5:0]                 row_index,
    input  logic [COLUMNS-1:0][12:0]   row_energy,
    input  logic [COLUMNS-1:0]         row_seed_ok,

    output logic                       seed_valid,
    output logic [5:0]                 seed_index,
    output logic [COLUMNS-1:0]         seed_row,
    // the survivors in the cycle they are decided, the next seed_row
    output logic [COLUMNS-1:0]         survivor
);

    localparam int DEPTH = 5;

    function automatic int ring(input int column);
        return (column % COLUMNS + COLUMNS) % COLUMNS;
    endfunction

    // newest comparisons, row r against row r - 1 and within row r
    logic [COLUMNS-1:0][12:0] last_energy;
    logic [COLUMNS-1:0]       last_seed_ok;
    logic [COLUMNS-1:0][2:0]  down_greater, down_less;
    logic [COLUMNS-1:0]       side_greater, side_less;
    logic [2:0][COLUMNS-1:0]  last_up_greater;
    logic [COLUMNS-1:0]       last_side_greater, last_side_less;
    logic [COLUMNS-1:0]       candidate;

    // both orders from one subtraction: yosys maps it to a bare carry chain, where a comparison
    // operator costs a LUT on every bit besides
    function automatic logic [1:0] order(input logic [12:0] a, input logic [12:0] b);
        logic [13:0] difference;
        difference = {1'b0, a} - {1'b0, b};
        return {!difference[13] && difference[12:0] != 13'd0, difference[13]};
    endfunction

    for (genvar q = 0; q < COLUMNS; q++) begin : g_column
        for (genvar d = 0; d < 3; d++) begin : g_down
            assign {down_greater[q][d], down_less[q][d]} = order(last_energy[q], row_energy[ring(q + d - 1)]);

            // row -1 is never higher than row 0
            always_ff @(posedge clk)
                if (row_valid)
                    last_up_greater[d][q] <= down_greater[q][d] && row_index != 6'd0;
        end

        assign {side_greater[q], side_less[q]} = order(row_energy[q], row_energy[ring(q + 1)]);

        // candidate of row r - 1: no neighbor higher
        assign candidate[q] = last_seed_ok[q]
            && !last_up_greater[2][ring(q - 1)] && !last_up_greater[1][q] && !last_up_greater[0][ring(q + 1)]
            && !last_side_greater[ring(q - 1)] && !last_side_less[q]
            && !down_less[q][0] && !down_less[q][1] && !down_less[q][2];
    end

    // the last row is reset like the core's own history of it, so that synthesis keeps one copy
    always_ff @(posedge clk or posedge reset) begin
        if (reset)
            last_energy <= '0;
        else if (row_valid)
            last_energy <= row_energy;
    end

    always_ff @(posedge clk) begin
        if (row_valid) begin
            last_seed_ok      <= row_seed_ok;
            last_side_greater <= side_greater;
            last_side_less    <= side_less;
        end
    end

    // comparison and candidate history, slot s holds row r - 1 - s
    logic                            merge_valid;
    logic [5:0]                      merge_index;
    logic [DEPTH-1:0][COLUMNS-1:0]   cand;
    logic [DEPTH-1:0][COLUMNS-1:0]   row_greater, row_less;
    logic [DEPTH-1:0][2:0][COLUMNS-1:0] col_greater, col_less;
    logic [COLUMNS-1:0]              new_side_greater, new_side_less;
    logic [2:0][COLUMNS-1:0]         new_down_greater, new_down_less;

    always_ff @(posedge clk or posedge reset) begin
        if (reset) begin
            merge_valid <= 1'b0;
            merge_index <= '0;
        end else begin
            merge_valid <= row_valid;
            if (row_valid)
                merge_index <= row_index;
        end
    end

    always_ff @(posedge clk) begin
        if (row_valid) begin
            cand[0] <= (row_index == 6'd0) ? '0 : candidate;
            for (int s = 1; s < DEPTH; s++)
                cand[s] <= cand[s - 1];
            new_side_greater <= side_greater;
            new_side_less    <= side_less;
        end
    end

    for (genvar d = 0; d < 3; d++) begin : g_turn
        for (genvar q = 0; q < COLUMNS; q++) begin : g_column
            always_ff @(posedge clk)
                if (row_valid) begin
                    new_down_greater[d][q] <= down_greater[q][d];
                    new_down_less[d][q]    <= down_less[q][d];
                end
        end
    end

    // the merge stage shifts its own copy so that a row arriving on the next cycle cannot disturb it
    always_ff @(posedge clk) begin
        if (merge_valid) begin
            row_greater[0] <= new_side_greater;
            row_less[0]    <= new_side_less;
            col_greater[0] <= new_down_greater;
            col_less[0]    <= new_down_less;
            for (int s = 1; s < DEPTH; s++) begin
                row_greater[s] <= row_greater[s - 1];
                row_less[s]    <= row_less[s - 1];
                col_greater[s] <= col_greater[s - 1];
                col_less[s]    <= col_less[s - 1];
            end
        end
    end

    // slot s is row r - 1 - s; row_greater[s][q]: column q above column q + 1 in that row;
    // col_greater[s][d][q]: row r - 2 - s at column q above row r - 1 - s at column q + d - 1.
    // The functions read flat copies, indexed (s * 3 + d) * COLUMNS + q, because Icarus takes only
    // one variable index into a packed array
    logic [DEPTH*COLUMNS-1:0]   cand_bits, row_greater_bits, row_less_bits;
    logic [DEPTH*3*COLUMNS-1:0] col_greater_bits, col_less_bits;

    assign cand_bits        = cand;
    assign row_greater_bits = row_greater;
    assign row_less_bits    = row_less;
    assign col_greater_bits = col_greater;
    assign col_less_bits    = col_less;

    function automatic logic higher(input int slot_a, input int col_a, input int slot_b, input int col_b);
        int a, b, d;
        a = ring(col_a);
        b = ring(col_b);
        if (slot_a == slot_b) begin
            if (b == ring(a + 1))
                return row_greater_bits[slot_a * COLUMNS + a];
            return row_less_bits[slot_a * COLUMNS + b];
        end
        if (slot_b == slot_a - 1) begin
            d = ring(b - a + 1);
            return col_greater_bits[((slot_a - 1) * 3 + d) * COLUMNS + a];
        end
        d = ring(a - b + 1);
        return col_less_bits[((slot_b - 1) * 3 + d) * COLUMNS + b];
    endfunction

    function automatic logic column_above(input int q, input int k);
        return ring(q + k) > q;
    endfunction

    // link and key test of the candidate at (r - 3, q), slot 2, against each candidate within two crystals
    function automatic logic beaten(input int q);
        logic result, tie_c, tie_b, later;
        int h, k, i, j, first_i, last_i, first_j, last_j;
        result = 1'b0;
        for (h = -2; h <= 2; h++) begin
            for (k = -2; k <= 2; k++) begin
                if (h != 0 || k != 0) begin
                    later = (h > 0) || (h == 0 && column_above(q, k));
                    if (h >= -1 && h <= 1 && k >= -1 && k <= 1) begin
                        result = result | (cand_bits[(2 - h) * COLUMNS + ring(q + k)] & later);
                    end else begin
                        // crystals between: M(2) = {1}, M(1) = {0, 1}, M(0) = {0}
                        first_i = (h == 2) ? 1 : (h == -2) ? -1 : (h == 1) ? 0 : (h == -1) ? -1 : 0;
                        last_i  = (h == 2) ? 1 : (h == -2) ? -1 : (h == 1) ? 1 : (h == -1) ? 0 : 0;
                        first_j = (k == 2) ? 1 : (k == -2) ? -1 : (k == 1) ? 0 : (k == -1) ? -1 : 0;
                        last_j  = (k == 2) ? 1 : (k == -2) ? -1 : (k == 1) ? 1 : (k == -1) ? 0 : 0;
                        tie_c = 1'b1;
                        tie_b = 1'b1;
                        for (i = first_i; i <= last_i; i++) begin
                            for (j = first_j; j <= last_j; j++) begin
                                tie_c = tie_c & ~higher(2, q, 2 - i, q + j);
                                tie_b = tie_b & ~higher(2 - h, q + k, 2 - i, q + j);
                            end
                        end
                        result = result | (cand_bits[(2 - h) * COLUMNS + ring(q + k)] & tie_c & (~tie_b | later));
                    end
                end
            end
        end
        return result;
    endfunction

    // survivors of row r - 3
    always_ff @(posedge clk or posedge reset) begin
        if (reset) begin
            seed_valid <= 1'b0;
            seed_index <= '0;
        end else begin
            seed_valid <= merge_valid;
            if (merge_valid)
                seed_index <= merge_index;
        end
    end

    // a process and not a continuous assignment, whose sensitivity would miss the histories
    // that the function reads
    always_comb
        for (int q = 0; q < COLUMNS; q++)
            survivor[q] = cand[2][q] & ~beaten(q);

    always_ff @(posedge clk)
        if (merge_valid)
            seed_row <= survivor;

endmodule
