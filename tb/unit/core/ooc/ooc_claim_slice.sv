// timing wrapper: the claim arbiter and accumulator of one column pair, every port registered; the
// neighbours' presented claims arrive from registers as they do in the core
module ooc_claim_slice (
    input  logic                  clk,
    input  logic                  reset,
    input  logic                  valid,
    input  logic [20:0]           new_fields,
    input  logic [2:0][11:0]      new_claims,
    input  logic [4:0]            beats_new,
    input  logic [10:0]           beats_old,
    input  logic [10:0][11:0]     near_present,
    input  logic [4:0][11:0]      near_present_new,
    input  logic [4:0][11:0]      near_rank,
    input  logic [4:0]            near_new_valid,
    input  logic [4:0]            near_beats_old,
    input  logic [11:0][13:0]     span,
    output logic [11:0]           present,
    output logic [11:0]           present_new,
    output logic [4:0][11:0]      rank,
    output logic                  cluster_valid,
    output logic [18:0]           cluster_energy,
    output logic [21:0]           cluster_fields,
    output logic [18:0]           cluster_earlier,
    output logic [20:0]           cluster_weight
);

    logic                  valid_q;
    logic [20:0]           fields_q;
    logic [2:0][11:0]      claims_q;
    logic [4:0]            beats_new_q;
    logic [10:0]           beats_old_q;
    logic [10:0][11:0]     near_present_q;
    logic [4:0][11:0]      near_present_new_q, near_rank_q;
    logic [4:0]            near_new_valid_q, near_beats_old_q;
    logic [11:0][13:0]     span_q;

    always_ff @(posedge clk) begin
        valid_q            <= valid;
        fields_q           <= new_fields;
        claims_q           <= new_claims;
        beats_new_q        <= beats_new;
        beats_old_q        <= beats_old;
        near_present_q     <= near_present;
        near_present_new_q <= near_present_new;
        near_rank_q        <= near_rank;
        near_new_valid_q   <= near_new_valid;
        near_beats_old_q   <= near_beats_old;
        span_q             <= span;
    end

    logic token, job_old, job_new, job_sat, job_last, job_dropped, job_parity, job_dead;
    logic [11:0][12:0] job_energy;
    logic [4:0] job_row;
    logic [2:0] job_time, job_low, job_high;
    logic [11:0] present_c, present_new_c;
    logic [4:0][11:0] rank_c;

    claim_arbiter u_arbiter (
        .clk(clk), .reset(reset), .valid(valid_q),
        .new_valid(fields_q[0]), .new_parity(fields_q[1]), .new_time(fields_q[4:2]), .new_row(fields_q[9:5]),
        .new_low(fields_q[12:10]), .new_high(fields_q[15:13]), .new_dead(fields_q[16]),
        .new_claims(claims_q), .beats_new(beats_new_q), .beats_old(beats_old_q),
        .present(present_c), .present_new(present_new_c), .rank(rank_c),
        .near_present(near_present_q), .near_present_new(near_present_new_q), .near_rank(near_rank_q),
        .near_new_valid(near_new_valid_q), .near_beats_old(near_beats_old_q),
        .span(span_q), .token(token), .job_old(job_old), .job_new(job_new), .job_energy(job_energy),
        .job_sat(job_sat),
        .job_last(job_last),
        .job_dropped(job_dropped), .job_parity(job_parity), .job_row(job_row), .job_time(job_time),
        .job_low(job_low), .job_high(job_high), .job_dead(job_dead));

    logic        c_valid, c_sat, c_dead;
    logic [18:0] c_energy;
    logic [4:0]  c_row;
    logic [5:0]  c_column;
    logic [2:0]  c_time, c_low, c_high;
    logic [18:0] c_earlier;
    logic [20:0] c_weight;

    cluster_accumulator #(.PAIR(0)) u_accumulator (
        .clk(clk), .reset(reset), .token(token), .job_old(job_old), .job_new(job_new), .job_energy(job_energy),
        .job_sat(job_sat),
        .job_last(job_last),
        .job_dropped(job_dropped), .job_parity(job_parity), .job_row(job_row), .job_time(job_time),
        .job_low(job_low), .job_high(job_high), .job_dead(job_dead),
        .cluster_valid(c_valid), .cluster_energy(c_energy), .cluster_row(c_row), .cluster_column(c_column),
        .cluster_time(c_time), .cluster_sat(c_sat), .cluster_dead(c_dead), .cluster_low(c_low),
        .cluster_high(c_high), .cluster_earlier(c_earlier), .cluster_weight(c_weight));

    always_ff @(posedge clk) begin
        present        <= present_c;
        present_new    <= present_new_c;
        rank           <= rank_c;
        cluster_valid  <= c_valid;
        cluster_energy <= c_energy;
        cluster_fields <= {c_row, c_column, c_time, c_sat, c_dead, c_low, c_high};
        cluster_earlier <= c_earlier;
        cluster_weight  <= c_weight;
    end

endmodule
