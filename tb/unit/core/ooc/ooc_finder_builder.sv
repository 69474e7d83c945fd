// timing wrapper: the seed finder ring and the builder of columns 0 and 1, every port registered
module ooc_finder_builder (
    input  logic                   clk,
    input  logic                   reset,
    input  logic                   row_valid,
    input  logic [5:0]             row_index,
    input  logic [35:0][12:0]      row_energy,
    input  logic [35:0]            row_seed_ok,
    input  logic [2:0][11:0][16:0] span,
    input  logic [2:0]             time_window,
    input  logic [2:0]             strip_limit,
    input  logic [10:0][12:0]      near_new_energy,
    input  logic [10:0][12:0]      near_old_energy,
    output logic [35:0]            seeds,
    output logic [12:0]            key_new_energy,
    output logic [12:0]            key_old_energy,
    output logic [30:0]            summary,
    output logic [2:0][11:0]       claims
);

    logic                   row_valid_q;
    logic [5:0]             row_index_q;
    logic [35:0][12:0]      row_energy_q;
    logic [35:0]            row_seed_ok_q;
    logic [2:0][11:0][16:0] span_q;
    logic [2:0]             time_window_q, strip_limit_q;
    logic [10:0][12:0]      near_new_q, near_old_q;

    always_ff @(posedge clk) begin
        row_valid_q   <= row_valid;
        row_index_q   <= row_index;
        row_energy_q  <= row_energy;
        row_seed_ok_q <= row_seed_ok;
        span_q        <= span;
        time_window_q <= time_window;
        strip_limit_q <= strip_limit;
        near_new_q    <= near_new_energy;
        near_old_q    <= near_old_energy;
    end

    logic        seed_valid;
    logic [5:0]  seed_index;
    logic [35:0] seed_row;

    seed_finder #(.COLUMNS(36)) u_finder (
        .clk(clk), .reset(reset), .row_valid(row_valid_q), .row_index(row_index_q),
        .row_energy(row_energy_q), .row_seed_ok(row_seed_ok_q),
        .seed_valid(seed_valid), .seed_index(seed_index), .seed_row(seed_row));

    logic        out_valid, new_valid, new_parity, new_dead;
    logic [2:0]  new_time, new_low, new_high;
    logic [4:0]  new_row;
    logic [2:0][11:0] new_claims;
    logic [4:0]  beats_new;
    logic [10:0] beats_old;
    logic [12:0] key_new, key_old;

    cluster_builder #(.PAIR(0), .COLUMNS(36)) u_builder (
        .clk(clk), .reset(reset), .valid(seed_valid), .row_index(seed_index), .seed_here(seed_row[1:0]),
        .span(span_q), .time_window(time_window_q), .strip_limit(strip_limit_q),
        .key_new_energy(key_new), .key_old_energy(key_old),
        .near_new_energy(near_new_q), .near_old_energy(near_old_q),
        .out_valid(out_valid), .new_valid(new_valid), .new_parity(new_parity), .new_time(new_time),
        .new_row(new_row), .new_low(new_low), .new_high(new_high), .new_dead(new_dead),
        .new_claims(new_claims), .beats_new(beats_new), .beats_old(beats_old));

    always_ff @(posedge clk) begin
        seeds          <= seed_row;
        key_new_energy <= key_new;
        key_old_energy <= key_old;
        summary        <= {out_valid, new_valid, new_parity, new_dead, new_time, new_low, new_high, new_row,
                           beats_new, beats_old[7:0]};
        claims         <= new_claims;
    end

endmodule
