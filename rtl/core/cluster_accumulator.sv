// sums the two row jobs of each token: the new seed's top row, and the middle or bottom row of
// the old seed, to which the sums of its earlier rows are added; a cluster's energy is ready two
// cycles after its bottom row is granted
module cluster_accumulator #(
    parameter int PAIR = 0
) (
    input  logic                   clk,
    input  logic                   reset,

    input  logic                   token,
    input  logic                   job_new,
    input  logic [11:0][12:0]      new_energy,
    input  logic                   new_sat,
    input  logic                   job_old,
    input  logic                   job_last,
    input  logic [11:0][12:0]      old_energy,
    input  logic                   old_sat,
    input  logic                   job_dropped,
    input  logic                   job_parity,
    input  logic [4:0]             job_row,
    input  logic [2:0]             job_time,
    input  logic [2:0]             job_low,
    input  logic [2:0]             job_high,
    input  logic                   job_dead,

    // stage 9: key and fields; eta is held from stage 10 and phi from stage 11 on
    output logic                   cluster_valid,
    output logic [18:0]            cluster_energy,
    output logic [4:0]             cluster_row,
    output logic [5:0]             cluster_column,
    output logic [2:0]             cluster_time,
    output logic                   cluster_sat,
    output logic                   cluster_dead,
    output logic [2:0]             cluster_low,
    output logic [2:0]             cluster_high,
    output logic signed [17:0]     cluster_eta,
    output logic signed [19:0]     cluster_phi
);

    // groups of four positions: plain sum, and weights 0 to 3 within the group
    function automatic logic [14:0] group_sum(input logic [11:0][12:0] row, input int g);
        return (15'(row[4 * g]) + 15'(row[4 * g + 1])) + (15'(row[4 * g + 2]) + 15'(row[4 * g + 3]));
    endfunction

    function automatic logic [15:0] group_weight(input logic [11:0][12:0] row, input int g);
        return (16'(row[4 * g + 1]) + 16'(row[4 * g + 3]))
            + ((16'(row[4 * g + 2]) + 16'(row[4 * g + 3])) << 1);
    endfunction

    logic             t8, t9;
    logic             new8, old8, last8, last9, last10, valid9;
    logic [2:0][14:0] new_sum8, old_sum8;
    logic [2:0][15:0] new_weight8, old_weight8;
    logic             new_sat8, old_sat8, dropped8, parity8, dead8;
    logic [4:0]       row8;
    logic [2:0]       time8, low8, high8;

    // seed state in step with the arbiter's slots: a is the seed of row r - 4, b of row r - 5
    logic [18:0]      a_top, b_top, b_energy;
    logic             a_sat, b_sat;
    logic [20:0]      a_weight, b_weight;

    logic [18:0]      extra, new_total8, old_total8;
    logic [18:0]      old_total9, earlier9;
    logic [20:0]      new_part9, old_part9;
    logic [17:0]      new_high9, old_high9;
    logic             sat9, parity9, dead9;
    logic [4:0]       row9;
    logic [2:0]       time9, low9, high9;
    logic [20:0]      new_weight9, old_weight9;
    logic [20:0]      weight10, seed_term10;

    always_ff @(posedge clk or posedge reset) begin
        if (reset) begin
            t8     <= 1'b0;
            t9     <= 1'b0;
            valid9 <= 1'b0;
            last9  <= 1'b0;
            last10 <= 1'b0;
        end else begin
            t8     <= token;
            t9     <= t8;
            valid9 <= t8 && old8 && last8 && !dropped8;
            last9  <= t8 && old8 && last8;
            last10 <= last9;
        end
    end

    // stage 7: groups
    always_ff @(posedge clk) begin
        for (int g = 0; g < 3; g++) begin
            new_sum8[g]    <= group_sum(new_energy, g);
            old_sum8[g]    <= group_sum(old_energy, g);
            new_weight8[g] <= group_weight(new_energy, g);
            old_weight8[g] <= group_weight(old_energy, g);
        end
        new8     <= job_new;
        old8     <= job_old;
        last8    <= job_last;
        new_sat8 <= new_sat;
        old_sat8 <= old_sat;
        dropped8 <= job_dropped;
        parity8  <= job_parity;
        row8     <= job_row;
        time8    <= job_time;
        low8     <= job_low;
        high8    <= job_high;
        dead8    <= job_dead;
    end

    // stage 8: row energies, the old seed's earlier rows entering as a fourth term
    always_comb begin
        extra      = last8 ? b_energy : a_top;
        new_total8 = (19'(new_sum8[0]) + 19'(new_sum8[1])) + 19'(new_sum8[2]);
        old_total8 = (19'(old_sum8[0]) + 19'(old_sum8[1])) + (19'(old_sum8[2]) + (old8 ? extra : 19'd0));
    end

    always_ff @(posedge clk) begin
        old_total9 <= old_total8;
        new_part9  <= (21'(new_weight8[0]) + 21'(new_weight8[1])) + (21'(new_weight8[2]) + (21'(new_sum8[1]) << 2));
        old_part9  <= (21'(old_weight8[0]) + 21'(old_weight8[1])) + (21'(old_weight8[2]) + (21'(old_sum8[1]) << 2));
        new_high9  <= 18'(new_sum8[2]) << 3;
        old_high9  <= 18'(old_sum8[2]) << 3;
        earlier9   <= b_energy + b_top;
        sat9       <= old_sat8 | b_sat;
        parity9    <= parity8;
        row9       <= row8;
        time9      <= time8;
        low9       <= low8;
        high9      <= high8;
        dead9      <= dead8;
    end

    always_ff @(posedge clk) begin
        if (t8) begin
            a_top    <= new_total8;
            a_sat    <= new8 && new_sat8;
            b_top    <= a_top;
            b_energy <= old_total8;
            b_sat    <= a_sat | old_sat8;
        end
    end

    // stage 9: position weights of the rows so far
    always_comb begin
        new_weight9 = new_part9 + 21'(new_high9);
        old_weight9 = old_part9 + 21'(old_high9) + (last9 ? b_weight : a_weight);
    end

    always_ff @(posedge clk) begin
        if (t9) begin
            a_weight <= new_weight9;
            b_weight <= old_weight9;
        end
    end

    always_comb begin
        cluster_valid  = valid9;
        cluster_energy = old_total9;
        cluster_row    = row9;
        cluster_column = 6'(2 * PAIR + int'(parity9));
        cluster_time   = time9;
        cluster_sat    = sat9;
        cluster_dead   = dead9;
        cluster_low    = low9;
        cluster_high   = high9;
    end

    // eta = bottom - top = energy - (top + middle) - top; phi = weight - (5 + parity) energy
    always_ff @(posedge clk) begin
        if (last9) begin
            cluster_eta <= 18'($signed({1'b0, old_total9}) - $signed({1'b0, earlier9}));
            weight10    <= old_weight9;
            seed_term10 <= (21'(old_total9) << 2) + (parity9 ? 21'(old_total9) << 1 : 21'(old_total9));
        end
        if (last10)
            cluster_phi <= 20'($signed({1'b0, weight10}) - $signed({1'b0, seed_term10}));
    end

endmodule
