// ranks the claims on crystal row r - 4 at stage 7 and grants them at stage 8; slot a holds the
// seed of row r - 4, slot b that of row r - 5, and a column pair never has both because survivors
// are never adjacent. In variant N every claim lies in positions 4 to 7 and reaches the pairs at
// offsets -1 and 1 only
module claim_arbiter #(
    parameter int VARIANT = 0
) (
    input  logic                          clk,
    input  logic                          reset,

    input  logic                          valid,
    // a token of the arbiter alone, in the free second grant cycle of token 33, which has no new seed:
    // it takes the empty bottom row (row 30) of the seeds of row 29 as their last job, with no
    // grant because its job presents the empty top grant of token 33
    input  logic                          closing,
    input  logic                          new_valid,
    input  logic                          new_parity,
    input  logic [2:0]                    new_time,
    input  logic [4:0]                    new_row,
    input  logic [2:0]                    new_low,
    input  logic [2:0]                    new_high,
    input  logic                          new_dead,
    input  logic [2:0][11:0]              new_claims,
    // variant N reads the order bits of offsets -1 to 1 only, variant E no isolation
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [12:0]                   new_isolation,
    input  logic [4:0]                    beats_new,
    input  logic [10:0]                   beats_old,
    /* verilator lint_on UNUSEDSIGNAL */

    // each column pair presents its higher claim per crystal, and decides against the pairs above
    // it which claim wins; rank[d - 1][pos] is set when its claim at position pos outranks that
    // of pair b + d. present and rank are registered at stage 7 for the grants, present_new is
    // that of stage 7 for the ranks. Offset d at index d + 5 for the claims, at index d - 1 above
    // and at index -d - 1 below for the rest
    output logic [11:0]                   present,
    output logic [11:0]                   present_new,
    output logic [4:0][11:0]              rank,
    // offset 0 is the pair itself and is not read, and the edges of a span cover no crystal
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [10:0][11:0]             near_present,
    input  logic [4:0][11:0]              near_present_new,
    input  logic [4:0][11:0]              near_rank,
    input  logic [4:0]                    near_new_valid,
    input  logic [4:0]                    near_beats_old,

    // row r - 4 of the span, {sat, energy}
    input  logic [11:0][13:0]             span,
    /* verilator lint_on UNUSEDSIGNAL */

    // stage 9: the row just granted and its grants, for the old seed (its middle or bottom row)
    // in the token's first cycle and for the new seed (its top row) in the next; a last job
    // completes slot b
    output logic                          token,
    output logic                          job_old,
    output logic                          job_new,
    output logic [11:0][12:0]             job_energy,
    output logic [3:0][11:0]              job_keep,
    output logic                          job_sat,
    output logic                          job_last,
    output logic                          job_dropped,
    output logic                          job_parity,
    output logic [4:0]                    job_row,
    output logic [2:0]                    job_time,
    output logic [2:0]                    job_low,
    output logic [2:0]                    job_high,
    output logic                          job_dead,
    output logic [12:0]                   job_isolation
);

    localparam int SPAN = 12;

    // slot a
    logic            a_valid, a_parity, a_dead;
    logic [2:0]      a_time, a_low, a_high;
    logic [4:0]      a_row;
    logic [SPAN-1:0] a_claim_bottom;

    // slot b
    logic            b_valid, b_parity, b_dead, b_dropped;
    logic [2:0]      b_time, b_low, b_high;
    logic [4:0]      b_row;

    logic [SPAN-1:0] old_claim;
    logic [4:0]      old_beats;

    // the new seed's top row and the old seed's row of this crystal row
    always_comb begin
        for (int pos = 0; pos < SPAN; pos++)
            present_new[pos] = new_claims[0][pos] & (~old_claim[pos] | beats_old[5]);
    end

    // key order of the presented claims of this pair and the pair above it at offset d
    function automatic logic outranks(input logic own_new, input logic their_new, input int d);
        if (own_new && their_new)
            return beats_new[d - 1];
        if (own_new)
            return beats_old[d + 5];
        if (their_new)
            return ~near_beats_old[d - 1];
        return old_beats[d - 1];
    endfunction

    logic [SPAN-1:0]       win, grant_new, grant_old;
    logic [SPAN-1:0][10:0] beaten;
    logic [4:0][SPAN-1:0]  rank_next;
    logic [SPAN-1:0]       s8_present_new;

    // a crystal at position pos is position pos - 2d of the pair at offset d; each pair of
    // claims is ranked once, by the lower pair. In variant N two pairs share only positions 6
    // and 7 of the lower pair, 4 and 5 of the upper
    localparam int REACH = VARIANT == 1 ? 1 : 5;

    for (genvar pos = 0; pos < SPAN; pos++) begin : g_position
        for (genvar d = 1; d <= 5; d++) begin : g_rank
            if (VARIANT == 1 && (d > REACH || pos < 6 || pos > 7)) begin : g_none
                assign rank_next[d - 1][pos] = 1'b0;
            end else if (pos - 2 * d >= 0) begin : g_cover
                assign rank_next[d - 1][pos] = outranks(present_new[pos], near_present_new[d - 1][pos - 2 * d], d);
            end else begin : g_apart
                assign rank_next[d - 1][pos] = 1'b0;
            end
        end

        for (genvar d = -5; d <= 5; d++) begin : g_near
            if (VARIANT == 1 && (d > REACH || d < -REACH || pos < 4 || pos > 7)) begin : g_none
                assign beaten[pos][d + 5] = 1'b0;
            end else if (d > 0 && pos - 2 * d >= 0) begin : g_above
                assign beaten[pos][d + 5] = near_present[d + 5][pos - 2 * d] && !rank[d - 1][pos];
            end else if (d < 0 && pos - 2 * d < SPAN) begin : g_below
                assign beaten[pos][d + 5] = near_present[d + 5][pos - 2 * d] && near_rank[-d - 1][pos - 2 * d];
            end else begin : g_apart
                assign beaten[pos][d + 5] = 1'b0;
            end
        end

        assign win[pos]       = present[pos] && !(|beaten[pos]);
        assign grant_new[pos] = win[pos] & s8_present_new[pos];
        assign grant_old[pos] = win[pos] & ~s8_present_new[pos];
    end

    // slot and key order updates; the order of two old seeds is kept from the token where the
    // later of them was new
    logic [4:0] next_old_beats;

    always_comb begin
        next_old_beats = old_beats;
        for (int d = 1; d <= REACH; d++) begin
            if (new_valid && near_new_valid[d - 1])
                next_old_beats[d - 1] = beats_new[d - 1];
            else if (new_valid)
                next_old_beats[d - 1] = beats_old[d + 5];
            else if (near_new_valid[d - 1])
                next_old_beats[d - 1] = ~near_beats_old[d - 1];
        end
    end

    // stage 7 to 8. The rank is registered so that it crosses between two arbiters from a
    // register, and the claims and seed fields are registered with it because the builders load
    // pair 0's results of the next token at the end of stage 7
    logic            granting, advance;
    logic            s8_new_valid, s8_new_parity, s8_new_dead;
    logic [2:0]      s8_new_time, s8_new_low, s8_new_high;
    logic [4:0]      s8_new_row;
    logic [2:1][SPAN-1:0] s8_new_claims;
    logic [4:0]      s8_old_beats;

    // kept in every arbiter, because the merged register reached the enables of every builder
    (* keep *) always_ff @(posedge clk or posedge reset) begin
        if (reset)
            granting <= 1'b0;
        else
            granting <= valid;
    end

    always_ff @(posedge clk) begin
        if (valid) begin
            rank           <= rank_next;
            present        <= new_claims[0] | old_claim;
            s8_present_new <= present_new;
            s8_new_valid   <= new_valid;
            s8_new_parity  <= new_parity;
            s8_new_dead    <= new_dead;
            s8_new_time    <= new_time;
            s8_new_low     <= new_low;
            s8_new_high    <= new_high;
            s8_new_row     <= new_row;
            s8_new_claims  <= new_claims[2:1];
            s8_old_beats   <= next_old_beats;
        end
    end

    assign advance = granting || closing;

    always_ff @(posedge clk or posedge reset) begin
        if (reset) begin
            a_valid <= 1'b0;
            b_valid <= 1'b0;
            old_claim <= '0;
        end else if (advance) begin
            a_valid <= s8_new_valid;
            b_valid <= a_valid;
            old_claim <= s8_new_valid ? s8_new_claims[1] : a_valid ? a_claim_bottom : '0;
        end
    end

    always_ff @(posedge clk) begin
        if (advance) begin
            a_parity       <= s8_new_parity;
            a_dead         <= s8_new_dead;
            a_time         <= s8_new_time;
            a_low          <= s8_new_low;
            a_high         <= s8_new_high;
            a_row          <= s8_new_row;
            a_claim_bottom <= s8_new_claims[2];
            b_parity       <= a_parity;
            b_dead         <= a_dead;
            b_time         <= a_time;
            b_low          <= a_low;
            b_high         <= a_high;
            b_row          <= a_row;
            b_dropped      <= ~grant_old[5 + int'(a_parity)];
            old_beats      <= s8_old_beats;
        end
    end

    // sum jobs, two cycles a token from the grants on; the row and its saturation flags are held
    // because the next token's row arrives in the second. The accumulator masks the energies with
    // the grants inside its adders
    logic [SPAN-1:0] top_grant, job_grant;
    logic [SPAN-1:0] sat_bits, sat_granted;

    always_ff @(posedge clk or posedge reset) begin
        if (reset) begin
            token   <= 1'b0;
            job_old <= 1'b0;
            job_new <= 1'b0;
        end else begin
            token <= advance;
            if (advance) begin
                job_old <= a_valid || b_valid;
                job_new <= s8_new_valid;
            end
        end
    end

    assign job_grant = granting ? grant_old : top_grant;

    // the saturation flag is reduced after the register, in the accumulator's stage 8 path, to
    // keep the wide OR out of the grant path
    assign job_sat = |sat_granted;

    // the grants in four kept copies, two for the halves of each adder that reads them
    for (genvar c = 0; c < 4; c++) begin : g_keep
        if (VARIANT == 1) begin : g_n
            logic [7:4] keep_bits;

            (* keep *) always_ff @(posedge clk)
                keep_bits <= job_grant[7:4];

            assign job_keep[c] = {4'd0, keep_bits, 4'd0};
        end else begin : g_e
            (* keep *) always_ff @(posedge clk)
                job_keep[c] <= job_grant;
        end
    end

    for (genvar pos = 0; pos < SPAN; pos++) begin : g_job
        if (VARIANT == 1 && (pos < 4 || pos > 7)) begin : g_none
            assign sat_bits[pos]   = 1'b0;
            assign job_energy[pos] = '0;
        end else begin : g_crystal
            always_ff @(posedge clk)
                if (valid)
                    sat_bits[pos] <= span[pos][13];

            // kept, so that neighbouring arbiters do not share one copy
            (* keep *) always_ff @(posedge clk)
                if (granting)
                    job_energy[pos] <= span[pos][12:0];
        end
    end

    // the isolation of variant N follows its seed through the slots as the strip counts do
    if (VARIANT == 1) begin : g_isolation
        logic [12:0] s8_isolation, a_isolation, b_isolation;

        always_ff @(posedge clk) begin
            if (valid)
                s8_isolation <= new_isolation;
            if (advance) begin
                a_isolation   <= s8_isolation;
                b_isolation   <= a_isolation;
                job_isolation <= b_isolation;
            end
        end
    end else begin : g_no_isolation
        assign job_isolation = '0;
    end

    always_ff @(posedge clk) begin
        sat_granted <= job_grant & sat_bits;
        if (advance) begin
            top_grant   <= grant_new;
            job_last    <= ~a_valid;
            job_dropped <= b_dropped;
            job_parity  <= b_parity;
            job_row     <= b_row;
            job_time    <= b_time;
            job_low     <= b_low;
            job_high    <= b_high;
            job_dead    <= b_dead;
        end
    end

endmodule
