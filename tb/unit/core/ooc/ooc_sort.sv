// timing wrapper: the cluster sort with its dividers, every input registered
module ooc_sort (
    input  logic              clk,
    input  logic              reset,
    input  logic [17:0]       cluster_valid,
    input  logic [17:0][18:0] cluster_energy,
    input  logic [17:0][4:0]  cluster_row,
    input  logic [17:0][5:0]  cluster_column,
    input  logic [17:0][17:0] cluster_tail,
    input  logic [17:0][18:0] cluster_earlier,
    input  logic [17:0][20:0] cluster_weight,
    input  logic [15:0]       pair_threshold,
    input  logic              finish,
    output logic              result_start,
    output logic              record_valid,
    output logic [2:0]        record_index,
    output logic [63:0]       record,
    output logic              results_done,
    output logic [3:0]        record_count,
    output logic [7:0]        found_count,
    output logic [7:0]        pair_count
);

    logic [17:0]       valid_q;
    logic [17:0][18:0] energy_q;
    logic [17:0][4:0]  row_q;
    logic [17:0][5:0]  column_q;
    logic [17:0][17:0] tail_q;
    logic [17:0][18:0] earlier_q;
    logic [17:0][20:0] weight_q;
    logic [15:0]       pair_q;
    logic              finish_q;

    always_ff @(posedge clk) begin
        valid_q  <= cluster_valid;
        energy_q <= cluster_energy;
        row_q    <= cluster_row;
        column_q <= cluster_column;
        tail_q   <= cluster_tail;
        earlier_q <= cluster_earlier;
        weight_q  <= cluster_weight;
        pair_q   <= pair_threshold;
        finish_q <= finish;
    end

    cluster_sort #(.BUILDERS(18), .COUNT_PAIRS(1'b0)) u_sort (
        .clk(clk), .reset(reset), .cluster_valid(valid_q), .cluster_energy(energy_q), .cluster_row(row_q),
        .cluster_column(column_q), .cluster_tail(tail_q), .cluster_earlier(earlier_q), .cluster_weight(weight_q),
        .pair_threshold(pair_q), .finish(finish_q), .result_start(result_start), .record_valid(record_valid),
        .record_index(record_index), .record(record), .results_done(results_done),
        .record_count(record_count), .found_count(found_count), .pair_count(pair_count));

endmodule
