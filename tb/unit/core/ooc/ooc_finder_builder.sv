// timing wrapper: the seed finder ring and the builder of columns 0 to 3, every port registered
module ooc_finder_builder (
    input  logic                   clk,
    input  logic                   reset,
    input  logic                   row_valid,
    input  logic [5:0]             row_index,
    input  logic [35:0][12:0]      row_energy,
    input  logic [35:0]            row_seed_ok,
    input  logic [2:0][13:0][16:0] span,
    input  logic [2:0]             time_window,
    input  logic                   window_load,
    input  logic [2:0]             strip_limit,
    input  logic                   strip_load,
    input  logic                   bounds_load,
    input  logic [2:1][12:0]       near_now,
    input  logic [3:1][12:0]       near_first,
    input  logic [12:0]            next_old_first,
    input  logic [4:0][12:0]       near_old_even,
    input  logic [5:0][12:0]       near_old_odd,
    output logic [35:0]            seeds,
    output logic [4:0][12:0]       keys,
    output logic [1:0][30:0]       summary,
    output logic [1:0][2:0][11:0]  claims
);

    logic                   row_valid_q;
    logic [5:0]             row_index_q;
    logic [35:0][12:0]      row_energy_q;
    logic [35:0]            row_seed_ok_q;
    logic [2:0][13:0][16:0] span_q;
    logic [2:0]             time_window_q, strip_limit_q;
    logic                   window_load_q, strip_load_q, bounds_load_q;
    logic [2:1][12:0]       near_now_q;
    logic [3:1][12:0]       near_first_q;
    logic [12:0]            next_old_first_q;
    logic [4:0][12:0]       near_old_even_q;
    logic [5:0][12:0]       near_old_odd_q;

    always_ff @(posedge clk) begin
        row_valid_q   <= row_valid;
        row_index_q   <= row_index;
        row_energy_q  <= row_energy;
        row_seed_ok_q <= row_seed_ok;
        span_q        <= span;
        time_window_q <= time_window;
        strip_limit_q <= strip_limit;
        window_load_q <= window_load;
        strip_load_q  <= strip_load;
        bounds_load_q <= bounds_load;
        near_now_q       <= near_now;
        near_first_q     <= near_first;
        next_old_first_q <= next_old_first;
        near_old_even_q  <= near_old_even;
        near_old_odd_q   <= near_old_odd;
    end

    logic        seed_valid;
    logic [5:0]  seed_index;
    logic [35:0] seed_row, survivor;

    seed_finder #(.COLUMNS(36)) u_finder (
        .clk(clk), .reset(reset), .row_valid(row_valid_q), .row_index(row_index_q),
        .row_energy(row_energy_q), .row_seed_ok(row_seed_ok_q),
        .seed_valid(seed_valid), .seed_index(seed_index), .seed_row(seed_row),
        .survivor(survivor));

    logic             out_valid;
    logic [1:0]       new_valid, new_parity, new_dead;
    logic [1:0][2:0]  new_time, new_low, new_high;
    logic [4:0]       new_row;
    logic [1:0][2:0][11:0] new_claims;
    logic [1:0][4:0]  beats_new;
    logic [1:0][10:0] beats_old;
    logic [12:0]      key_now, key_first, old_first, old_even, old_odd;

    cluster_builder #(.GROUP(0), .COLUMNS(36)) u_builder (
        .clk(clk), .reset(reset), .valid(seed_valid), .row_index(seed_index), .seed_here(seed_row[3:0]),
        .side_next(survivor[1]),
        .span(span_q), .time_window(time_window_q), .window_load(window_load_q),
        .strip_limit(strip_limit_q), .strip_load(strip_load_q), .bounds_load(bounds_load_q),
        .key_now(key_now), .key_first(key_first), .old_first(old_first), .old_even(old_even),
        .old_odd(old_odd), .near_now(near_now_q), .near_first(near_first_q), .next_old_first(next_old_first_q),
        .near_old_even(near_old_even_q), .near_old_odd(near_old_odd_q),
        .out_valid(out_valid), .new_valid(new_valid), .new_parity(new_parity), .new_time(new_time),
        .new_row(new_row), .new_low(new_low), .new_high(new_high), .new_dead(new_dead),
        .new_claims(new_claims), .beats_new(beats_new), .beats_old(beats_old));

    always_ff @(posedge clk) begin
        seeds          <= seed_row;
        keys           <= {key_now, key_first, old_first, old_even, old_odd};
        for (int k = 0; k < 2; k++)
            summary[k] <= {out_valid, new_valid[k], new_parity[k], new_dead[k], new_time[k], new_low[k],
                           new_high[k], new_row, beats_new[k], beats_old[k][7:0]};
        claims         <= new_claims;
    end

endmodule
