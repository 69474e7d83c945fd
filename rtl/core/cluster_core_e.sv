// variant E cluster core: every row is a token that moves one stage a cycle; the clusters of
// seed row r - 5 are complete when row r has been presented
module cluster_core_e (
    input  logic             clk,
    input  logic             reset,

    input  logic             image_start,
    input  logic             row_valid,
    input  logic [5:0]       row_index,
    input  logic [36*18-1:0] row_entries,
    input  logic [12:0]      seed_threshold,
    input  logic [2:0]       time_window,
    input  logic [2:0]       strip_limit,
    input  logic [15:0]      pair_threshold,

    output logic             result_start,
    output logic             record_valid,
    output logic [2:0]       record_index,
    output logic [63:0]      record,
    output logic             results_done,
    output logic [3:0]       record_count,
    output logic [7:0]       found_count,
    output logic [7:0]       pair_count
);

    localparam int COLUMNS  = 36;
    localparam int BUILDERS = COLUMNS / 2;
    localparam int SPAN     = 12;
    // row 34 to the cycle of the image's last insertion
    localparam int FINISH_DELAY = 10;

    function automatic int ring(input int column);
        return (column % COLUMNS + COLUMNS) % COLUMNS;
    endfunction

    function automatic int pair_ring(input int pair);
        return (pair % BUILDERS + BUILDERS) % BUILDERS;
    endfunction

    // the core needs no image boundary of its own: rows carry their index and the registers
    // are taken when row 0 passes the stage that uses them
    logic unused_start;

    assign unused_start = image_start;

    // stage 1: input register
    logic                        s1_valid;
    logic [5:0]                  s1_index;
    logic [COLUMNS-1:0][17:0]    s1_row;
    logic [COLUMNS-1:0][12:0]    s1_energy;
    logic [COLUMNS-1:0]          s1_seed_ok;
    logic [12:0]                 lowest_seed;

    assign lowest_seed = (seed_threshold == 13'd0) ? 13'd1 : seed_threshold;

    always_ff @(posedge clk or posedge reset) begin
        if (reset) begin
            s1_valid <= 1'b0;
            s1_index <= '0;
        end else begin
            s1_valid <= row_valid;
            if (row_valid)
                s1_index <= row_index;
        end
    end

    always_ff @(posedge clk) begin
        if (row_valid)
            for (int q = 0; q < COLUMNS; q++) begin
                s1_row[q]     <= row_entries[18 * q +: 18];
                s1_seed_ok[q] <= row_entries[18 * q +: 13] >= lowest_seed;
            end
    end

    always_comb
        for (int q = 0; q < COLUMNS; q++)
            s1_energy[q] = s1_row[q][12:0];

    // seeds of row r - 3 at stage 3
    logic               s3_valid;
    logic [5:0]         s3_index;
    logic [COLUMNS-1:0] s3_seeds;

    seed_finder #(.COLUMNS(COLUMNS)) u_finder (
        .clk         (clk),
        .reset       (reset),
        .row_valid   (s1_valid),
        .row_index   (s1_index),
        .row_energy  (s1_energy),
        .row_seed_ok (s1_seed_ok),
        .seed_valid  (s3_valid),
        .seed_index  (s3_index),
        .seed_row    (s3_seeds)
    );

    // row histories; each stage shifts its own copy from the one before, so that a row arriving
    // on the next cycle never disturbs a stage still working on the previous row
    logic                                s2_valid, s4_valid, s5_valid;
    logic [COLUMNS-1:0][17:0]            h1_row, h1_last, h2_row, h2_last, h3_row, h3_last;
    logic [COLUMNS-1:0][13:0]            h4_row, h5_row, h5_last;

    always_ff @(posedge clk or posedge reset) begin
        if (reset) begin
            s2_valid <= 1'b0;
            s4_valid <= 1'b0;
            s5_valid <= 1'b0;
        end else begin
            s2_valid <= s1_valid;
            s4_valid <= s3_valid;
            s5_valid <= s4_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (s1_valid) begin
            h1_row  <= s1_row;
            h1_last <= h1_row;
        end
        if (s2_valid) begin
            h2_row  <= h1_last;
            h2_last <= h2_row;
        end
        if (s3_valid) begin
            h3_row  <= h2_last;
            h3_last <= h3_row;
        end
        if (s4_valid)
            for (int q = 0; q < COLUMNS; q++)
                h4_row[q] <= {h3_last[q][17], h3_last[q][12:0]};
        if (s5_valid) begin
            h5_row  <= h4_row;
            h5_last <= h5_row;
        end
    end

    // registers taken as row 0 passes
    logic [2:0]  window_image;
    logic [2:0]  strips_image;
    logic [15:0] pairs_image;
    logic        s10_row0;
    logic [9:0]  row0_delay;

    always_ff @(posedge clk or posedge reset) begin
        if (reset) begin
            window_image <= 3'd1;
            strips_image <= 3'd4;
            pairs_image  <= 16'd1000;
            row0_delay   <= '0;
        end else begin
            row0_delay <= {row0_delay[8:0], row_valid && row_index == 6'd0};
            if (s3_valid && s3_index == 6'd0)
                window_image <= time_window;
            if (row0_delay[4])
                strips_image <= strip_limit;
            if (s10_row0)
                pairs_image <= pair_threshold;
        end
    end

    assign s10_row0 = row0_delay[9];

    // builders
    logic [BUILDERS-1:0][12:0]       key_new_energy, key_old_energy;
    logic [BUILDERS-1:0]             b_valid, new_valid, new_parity, new_dead;
    logic [BUILDERS-1:0][2:0]        new_time, new_low, new_high;
    logic [BUILDERS-1:0][4:0]        new_row;
    logic [BUILDERS-1:0][2:0][11:0]  new_claims;
    logic [BUILDERS-1:0][4:0]        beats_new;
    logic [BUILDERS-1:0][10:0]       beats_old;

    // arbiters and accumulators
    logic [BUILDERS-1:0][11:0]       present, present_new;
    logic [BUILDERS-1:0]             token, job_new, job_old, job_last, new_sat, old_sat;
    logic [BUILDERS-1:0]             job_dropped, job_parity, job_dead;
    logic [BUILDERS-1:0][4:0]        job_row;
    logic [BUILDERS-1:0][2:0]        job_time, job_low, job_high;
    logic [BUILDERS-1:0][11:0][12:0] job_new_energy, job_old_energy;

    logic [BUILDERS-1:0]             cluster_valid, cluster_sat, cluster_dead;
    logic [BUILDERS-1:0][18:0]       cluster_energy;
    logic [BUILDERS-1:0][4:0]        cluster_row;
    logic [BUILDERS-1:0][5:0]        cluster_column;
    logic [BUILDERS-1:0][2:0]        cluster_time, cluster_low, cluster_high;
    logic [BUILDERS-1:0][17:0]       cluster_eta, cluster_tail;
    logic [BUILDERS-1:0][19:0]       cluster_phi;

    for (genvar b = 0; b < BUILDERS; b++) begin : g_builder
        logic [2:0][SPAN-1:0][16:0]  span;
        logic [SPAN-1:0][13:0]       grant_span;
        logic [10:0][12:0]           near_new_energy, near_old_energy;
        logic [10:0][11:0]           near_present, near_present_new;
        logic [10:0]                 near_new_valid, near_beats_new, near_beats_old;

        // span position pos is column 2b - 5 + pos; rows r - 4, r - 3, r - 2 at stage 3 and
        // row r - 4 at stage 6
        always_comb
            for (int pos = 0; pos < SPAN; pos++) begin
                span[0][pos] = h3_last[ring(2 * b - 5 + pos)][16:0];
                span[1][pos] = h3_row[ring(2 * b - 5 + pos)][16:0];
                span[2][pos] = h2_last[ring(2 * b - 5 + pos)][16:0];
                grant_span[pos] = h5_last[ring(2 * b - 5 + pos)];
            end

        always_comb
            for (int d = -5; d <= 5; d++) begin
                near_new_energy[d + 5]  = key_new_energy[pair_ring(b + d)];
                near_old_energy[d + 5]  = key_old_energy[pair_ring(b + d)];
                near_present[d + 5]     = present[pair_ring(b + d)];
                near_present_new[d + 5] = present_new[pair_ring(b + d)];
                near_new_valid[d + 5]   = new_valid[pair_ring(b + d)];
                near_beats_new[d + 5]   = (d < 0) ? beats_new[pair_ring(b + d)][-d - 1] : 1'b0;
                near_beats_old[d + 5]   = beats_old[pair_ring(b + d)][5 - d];
            end

        cluster_builder #(.PAIR(b), .COLUMNS(COLUMNS)) u_builder (
            .clk             (clk),
            .reset           (reset),
            .valid           (s3_valid),
            .row_index       (s3_index),
            .seed_here       (s3_seeds[2 * b +: 2]),
            .span            (span),
            .time_window     (window_image),
            .strip_limit     (strips_image),
            .key_new_energy  (key_new_energy[b]),
            .key_old_energy  (key_old_energy[b]),
            .near_new_energy (near_new_energy),
            .near_old_energy (near_old_energy),
            .out_valid       (b_valid[b]),
            .new_valid       (new_valid[b]),
            .new_parity      (new_parity[b]),
            .new_time        (new_time[b]),
            .new_row         (new_row[b]),
            .new_low         (new_low[b]),
            .new_high        (new_high[b]),
            .new_dead        (new_dead[b]),
            .new_claims      (new_claims[b]),
            .beats_new       (beats_new[b]),
            .beats_old       (beats_old[b])
        );

        claim_arbiter u_arbiter (
            .clk              (clk),
            .reset            (reset),
            .valid            (b_valid[b]),
            .new_valid        (new_valid[b]),
            .new_parity       (new_parity[b]),
            .new_time         (new_time[b]),
            .new_row          (new_row[b]),
            .new_low          (new_low[b]),
            .new_high         (new_high[b]),
            .new_dead         (new_dead[b]),
            .new_claims       (new_claims[b]),
            .beats_new        (beats_new[b]),
            .beats_old        (beats_old[b]),
            .present          (present[b]),
            .present_new      (present_new[b]),
            .near_present     (near_present),
            .near_present_new (near_present_new),
            .near_new_valid   (near_new_valid),
            .near_beats_new   (near_beats_new),
            .near_beats_old   (near_beats_old),
            .span             (grant_span),
            .token            (token[b]),
            .job_new          (job_new[b]),
            .new_energy       (job_new_energy[b]),
            .new_sat          (new_sat[b]),
            .job_old          (job_old[b]),
            .job_last         (job_last[b]),
            .old_energy       (job_old_energy[b]),
            .old_sat          (old_sat[b]),
            .job_dropped      (job_dropped[b]),
            .job_parity       (job_parity[b]),
            .job_row          (job_row[b]),
            .job_time         (job_time[b]),
            .job_low          (job_low[b]),
            .job_high         (job_high[b]),
            .job_dead         (job_dead[b])
        );

        cluster_accumulator #(.PAIR(b)) u_accumulator (
            .clk            (clk),
            .reset          (reset),
            .token          (token[b]),
            .job_new        (job_new[b]),
            .new_energy     (job_new_energy[b]),
            .new_sat        (new_sat[b]),
            .job_old        (job_old[b]),
            .job_last       (job_last[b]),
            .old_energy     (job_old_energy[b]),
            .old_sat        (old_sat[b]),
            .job_dropped    (job_dropped[b]),
            .job_parity     (job_parity[b]),
            .job_row        (job_row[b]),
            .job_time       (job_time[b]),
            .job_low        (job_low[b]),
            .job_high       (job_high[b]),
            .job_dead       (job_dead[b]),
            .cluster_valid  (cluster_valid[b]),
            .cluster_energy (cluster_energy[b]),
            .cluster_row    (cluster_row[b]),
            .cluster_column (cluster_column[b]),
            .cluster_time   (cluster_time[b]),
            .cluster_sat    (cluster_sat[b]),
            .cluster_dead   (cluster_dead[b]),
            .cluster_low    (cluster_low[b]),
            .cluster_high   (cluster_high[b]),
            .cluster_eta    (cluster_eta[b]),
            .cluster_phi    (cluster_phi[b])
        );

        // record bits 17:0
        assign cluster_tail[b] = {cluster_time[b], cluster_sat[b], cluster_dead[b], cluster_low[b],
                                  cluster_high[b], 7'd0};
    end

    // the clusters of seed row 29 are complete with row 34, so the last insertion, from a skid,
    // is a fixed 10 cycles after it
    logic [FINISH_DELAY-1:0] finish_delay;

    always_ff @(posedge clk or posedge reset) begin
        if (reset)
            finish_delay <= '0;
        else
            finish_delay <= {finish_delay[FINISH_DELAY-2:0], row_valid && row_index == 6'd34};
    end

    cluster_sort #(.BUILDERS(BUILDERS), .COUNT_PAIRS(1'b0)) u_sort (
        .clk            (clk),
        .reset          (reset),
        .cluster_valid  (cluster_valid),
        .cluster_energy (cluster_energy),
        .cluster_row    (cluster_row),
        .cluster_column (cluster_column),
        .cluster_tail   (cluster_tail),
        .cluster_eta    (cluster_eta),
        .cluster_phi    (cluster_phi),
        .pair_threshold (pairs_image),
        .finish         (finish_delay[FINISH_DELAY-1]),
        .result_start   (result_start),
        .record_valid   (record_valid),
        .record_index   (record_index),
        .record         (record),
        .results_done   (results_done),
        .record_count   (record_count),
        .found_count    (found_count),
        .pair_count     (pair_count)
    );

endmodule
