// one builder per column pair; its span is the 12 columns 2b - 5 to 2b + 6, position 5 + parity
// is the seed column
module cluster_builder #(
    parameter int PAIR    = 0,
    parameter int COLUMNS = 36
) (
    input  logic                          clk,
    input  logic                          reset,

    // stage 3: survivors of row r - 3 and the window rows r - 4, r - 3, r - 2
    input  logic                          valid,
    input  logic [5:0]                    row_index,
    input  logic [1:0]                    seed_here,
    input  logic [2:0][11:0][16:0]        span,
    input  logic [2:0]                    time_window,
    input  logic [2:0]                    strip_limit,

    // stage 5: seed keys of this builder and of the ten around it, offset d at index d + 5
    output logic [12:0]                   key_new_energy,
    output logic [12:0]                   key_old_energy,
    input  logic [10:0][12:0]             near_new_energy,
    input  logic [10:0][12:0]             near_old_energy,

    // stage 6 view of the new seed
    output logic                          out_valid,
    output logic                          new_valid,
    output logic                          new_parity,
    output logic [2:0]                    new_time,
    output logic [4:0]                    new_row,
    output logic [2:0]                    new_low,
    output logic [2:0]                    new_high,
    output logic                          new_dead,
    output logic [2:0][11:0]              new_claims,
    output logic [4:0]                    beats_new,
    output logic [10:0]                   beats_old
);

    localparam int SPAN = 12;

    // stage 3: seed, time window and row limits; the masked energies are cleared through the
    // register's synchronous reset, which costs no LUT
    logic              seed_valid;
    logic              seed_parity;
    logic [12:0]       seed_energy;
    logic [2:0]        seed_time;
    logic [3:0]        earliest, latest;
    logic [2:0]        row_ok;
    logic [2:0][SPAN-1:0] in_time;

    always_comb begin
        // seed row r - 3 must lie in 0 to 29
        seed_valid  = (seed_here[0] | seed_here[1]) && row_index >= 6'd3 && row_index <= 6'd32;
        seed_parity = seed_here[1];
        seed_energy = seed_parity ? span[1][6][12:0] : span[1][5][12:0];
        seed_time   = seed_parity ? span[1][6][15:13] : span[1][5][15:13];
        // in time: seed time - window <= T <= seed time + window, bounds shared by the span
        earliest    = ({1'b0, seed_time} > {1'b0, time_window}) ? {1'b0, seed_time} - {1'b0, time_window} : 4'd0;
        latest      = {1'b0, seed_time} + {1'b0, time_window};
        row_ok[0]   = row_index >= 6'd4;
        row_ok[1]   = 1'b1;
        row_ok[2]   = row_index <= 6'd31;
        for (int i = 0; i < 3; i++)
            for (int pos = 0; pos < SPAN; pos++)
                in_time[i][pos] = seed_valid && row_ok[i] && {1'b0, span[i][pos][15:13]} >= earliest
                    && {1'b0, span[i][pos][15:13]} <= latest;
    end

    logic                    s4_valid, s5_valid;
    logic [2:0][SPAN-1:0][12:0] masked;
    logic [2:0][SPAN-1:0]    s4_claimable, s5_claimable;
    logic [SPAN-1:0]         s4_dead_column, s5_dead_column;
    logic                    s4_seed, s5_seed;
    logic                    s4_parity, s5_parity;
    logic [12:0]             s4_energy, s5_energy;
    logic [2:0]              s4_time, s5_time;
    logic [4:0]              s4_row, s5_row;

    always_ff @(posedge clk or posedge reset) begin
        if (reset) begin
            s4_valid <= 1'b0;
            s5_valid <= 1'b0;
            out_valid <= 1'b0;
        end else begin
            s4_valid <= valid;
            s5_valid <= s4_valid;
            out_valid <= s5_valid;
        end
    end

    always_ff @(posedge clk) begin
        for (int i = 0; i < 3; i++)
            for (int pos = 0; pos < SPAN; pos++)
                masked[i][pos] <= in_time[i][pos] ? span[i][pos][12:0] : 13'd0;
        for (int pos = 0; pos < SPAN; pos++)
            s4_dead_column[pos] <= (span[0][pos][16] && row_ok[0]) || span[1][pos][16]
                || (span[2][pos][16] && row_ok[2]);
        s4_claimable <= in_time;
        s4_seed      <= seed_valid;
        s4_parity    <= seed_parity;
        s4_energy    <= seed_energy;
        s4_time      <= seed_time;
        s4_row       <= 5'(row_index - 6'd3);
    end

    // stage 4: in-time column sums
    logic [SPAN-1:0][14:0] column_sum;

    always_ff @(posedge clk) begin
        for (int pos = 0; pos < SPAN; pos++)
            column_sum[pos] <= 15'(masked[0][pos]) + 15'(masked[1][pos]) + 15'(masked[2][pos]);
        s5_claimable   <= s4_claimable;
        s5_dead_column <= s4_dead_column;
        s5_seed        <= s4_seed;
        s5_parity      <= s4_parity;
        s5_energy      <= s4_energy;
        s5_time        <= s4_time;
        s5_row         <= s4_row;
    end

    // stage 5: strips while the strip energy keeps falling; reach[k] is set when strip k + 2 is
    // added, a thermometer, so that the window needs no adder
    logic [SPAN-2:0] falls_low, falls_high;
    logic [3:0]      allowed, low_reach, high_reach;
    logic            low_run, high_run;
    logic [2:0]      low_count, high_count;
    logic [SPAN-1:0] window;
    logic            window_dead;

    always_comb begin
        for (int pos = 0; pos < SPAN - 1; pos++) begin
            falls_low[pos]  = column_sum[pos] < column_sum[pos + 1];
            falls_high[pos] = column_sum[pos + 1] < column_sum[pos];
        end
        for (int k = 0; k < 4; k++)
            allowed[k] = strip_limit > 3'(k);
        low_run  = 1'b1;
        high_run = 1'b1;
        for (int k = 0; k < 4; k++) begin
            low_run       = low_run && allowed[k] && (s5_parity ? falls_low[4 - k] : falls_low[3 - k]);
            high_run      = high_run && allowed[k] && (s5_parity ? falls_high[7 + k] : falls_high[6 + k]);
            low_reach[k]  = low_run;
            high_reach[k] = high_run;
        end
        low_count  = 3'(low_reach[0]) + 3'(low_reach[1]) + 3'(low_reach[2]) + 3'(low_reach[3]);
        high_count = 3'(high_reach[0]) + 3'(high_reach[1]) + 3'(high_reach[2]) + 3'(high_reach[3]);
        // seed at position 5 + parity; strip k + 2 of the low side sits at 3 + parity - k, of
        // the high side at 7 + parity + k
        window[5] = 1'b1;
        window[6] = 1'b1;
        window[4] = !s5_parity || low_reach[0];
        window[7] = s5_parity || high_reach[0];
        for (int k = 0; k < 4; k++) begin
            window[3 - k] = s5_parity ? (k < 3 && low_reach[k + 1]) : low_reach[k];
            window[8 + k] = s5_parity ? high_reach[k] : (k < 3 && high_reach[k + 1]);
        end
        window_dead = s5_seed && |(window & s5_dead_column);
    end

    // seed keys: a later row wins ties, so a new seed beats an older one of equal energy
    logic       old_valid_a;
    logic [12:0] old_energy_a, old_energy_b;

    always_ff @(posedge clk or posedge reset) begin
        if (reset)
            old_valid_a <= 1'b0;
        else if (s5_valid)
            old_valid_a <= s5_seed;
    end

    always_ff @(posedge clk) begin
        if (s5_valid) begin
            old_energy_a <= s5_energy;
            old_energy_b <= old_energy_a;
        end
    end

    // an invalid key is never looked at: the arbiter only compares seeds that claim
    assign key_new_energy = s5_energy;
    assign key_old_energy = old_valid_a ? old_energy_a : old_energy_b;

    logic [4:0]  next_beats_new;
    logic [10:0] next_beats_old;

    // two new seeds share a row, so equal energies go to the higher column; a neighbour past
    // column 35 has wrapped to a lower column whatever the parities
    always_comb begin
        for (int d = 1; d <= 5; d++)
            next_beats_new[d - 1] = s5_energy > near_new_energy[d + 5]
                || (s5_energy == near_new_energy[d + 5] && PAIR + d >= COLUMNS / 2);
        for (int d = -5; d <= 5; d++)
            next_beats_old[d + 5] = s5_energy >= near_old_energy[d + 5];
    end

    always_ff @(posedge clk) begin
        new_valid  <= s5_seed;
        new_parity <= s5_parity;
        new_time   <= s5_time;
        new_row    <= s5_row;
        new_low    <= low_count;
        new_high   <= high_count;
        new_dead   <= window_dead;
        for (int i = 0; i < 3; i++)
            new_claims[i] <= s5_claimable[i] & window;
        beats_new  <= next_beats_new;
        beats_old  <= next_beats_old;
    end

endmodule
