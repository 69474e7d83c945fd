// grants crystal row r - 4 at stage 6; slot a holds the seed of row r - 4, slot b that of row r - 5,
// and a builder never has both because survivors are never adjacent
module claim_arbiter (
    input  logic                          clk,
    input  logic                          reset,

    input  logic                          valid,
    input  logic                          new_valid,
    input  logic                          new_parity,
    input  logic [2:0]                    new_time,
    input  logic [4:0]                    new_row,
    input  logic [2:0]                    new_low,
    input  logic [2:0]                    new_high,
    input  logic                          new_dead,
    input  logic [2:0][11:0]              new_claims,
    input  logic [4:0]                    beats_new,
    input  logic [10:0]                   beats_old,

    // each builder presents its higher claim per crystal; offset d at index d + 5
    output logic [11:0]                   present,
    output logic [11:0]                   present_new,
    input  logic [10:0][11:0]             near_present,
    input  logic [10:0][11:0]             near_present_new,
    input  logic [10:0]                   near_new_valid,
    input  logic [10:0]                   near_beats_new,
    input  logic [10:0]                   near_beats_old,

    // row r - 4 of the span, {sat, energy}
    input  logic [11:0][13:0]             span,

    // stage 7: the row just granted, once masked for the new seed (its top row) and once for
    // the old seed (its middle or bottom row); a last job completes slot b
    output logic                          token,
    output logic                          job_new,
    output logic [11:0][12:0]             new_energy,
    output logic                          new_sat,
    output logic                          job_old,
    output logic                          job_last,
    output logic [11:0][12:0]             old_energy,
    output logic                          old_sat,
    output logic                          job_dropped,
    output logic                          job_parity,
    output logic [4:0]                    job_row,
    output logic [2:0]                    job_time,
    output logic [2:0]                    job_low,
    output logic [2:0]                    job_high,
    output logic                          job_dead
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
    logic [10:0]     old_beats;

    // the new seed's top row and the old seed's row of this crystal row
    always_comb begin
        for (int pos = 0; pos < SPAN; pos++) begin
            present[pos]     = new_claims[0][pos] | old_claim[pos];
            present_new[pos] = new_claims[0][pos] & (~old_claim[pos] | beats_old[5]);
        end
    end

    function automatic logic outranks(input logic own_new, input logic their_new, input int d);
        if (own_new && their_new)
            return (d > 0) ? beats_new[d - 1] : ~near_beats_new[d + 5];
        if (own_new)
            return beats_old[d + 5];
        if (their_new)
            return ~near_beats_old[d + 5];
        return old_beats[d + 5];
    endfunction

    logic [SPAN-1:0] win, grant_new, grant_old;

    always_comb begin
        for (int pos = 0; pos < SPAN; pos++) begin
            win[pos] = present[pos];
            for (int d = -5; d <= 5; d++) begin
                if (d != 0 && pos - 2 * d >= 0 && pos - 2 * d < SPAN) begin
                    if (near_present[d + 5][pos - 2 * d]
                        && !outranks(present_new[pos], near_present_new[d + 5][pos - 2 * d], d))
                        win[pos] = 1'b0;
                end
            end
            grant_new[pos] = win[pos] & present_new[pos];
            grant_old[pos] = win[pos] & ~present_new[pos];
        end
    end

    // slot and key order updates
    logic [10:0] next_old_beats;

    always_comb begin
        next_old_beats = old_beats;
        for (int d = -5; d <= 5; d++) begin
            if (d != 0) begin
                if (new_valid && near_new_valid[d + 5])
                    next_old_beats[d + 5] = (d > 0) ? beats_new[d - 1] : ~near_beats_new[d + 5];
                else if (new_valid)
                    next_old_beats[d + 5] = beats_old[d + 5];
                else if (near_new_valid[d + 5])
                    next_old_beats[d + 5] = ~near_beats_old[d + 5];
            end
        end
    end

    always_ff @(posedge clk or posedge reset) begin
        if (reset) begin
            a_valid <= 1'b0;
            b_valid <= 1'b0;
            old_claim <= '0;
        end else if (valid) begin
            a_valid <= new_valid;
            b_valid <= a_valid;
            old_claim <= new_valid ? new_claims[1] : a_valid ? a_claim_bottom : '0;
        end
    end

    always_ff @(posedge clk) begin
        if (valid) begin
            a_parity       <= new_parity;
            a_dead         <= new_dead;
            a_time         <= new_time;
            a_low          <= new_low;
            a_high         <= new_high;
            a_row          <= new_row;
            a_claim_bottom <= new_claims[2];
            b_parity       <= a_parity;
            b_dead         <= a_dead;
            b_time         <= a_time;
            b_low          <= a_low;
            b_high         <= a_high;
            b_row          <= a_row;
            b_dropped      <= ~grant_old[5 + int'(a_parity)];
            old_beats      <= next_old_beats;
        end
    end

    // sum jobs; the energies are cleared through the register's synchronous reset
    always_ff @(posedge clk or posedge reset) begin
        if (reset) begin
            token   <= 1'b0;
            job_new <= 1'b0;
            job_old <= 1'b0;
        end else begin
            token   <= valid;
            job_new <= valid && new_valid;
            job_old <= valid && (a_valid || b_valid);
        end
    end

    logic [SPAN-1:0] sat_bits;

    always_comb
        for (int pos = 0; pos < SPAN; pos++)
            sat_bits[pos] = span[pos][13];

    always_ff @(posedge clk) begin
        for (int pos = 0; pos < SPAN; pos++) begin
            new_energy[pos] <= grant_new[pos] ? span[pos][12:0] : 13'd0;
            old_energy[pos] <= grant_old[pos] ? span[pos][12:0] : 13'd0;
        end
        new_sat     <= |(grant_new & sat_bits);
        old_sat     <= |(grant_old & sat_bits);
        job_last    <= ~a_valid;
        job_dropped <= b_dropped;
        job_parity  <= b_parity;
        job_row     <= b_row;
        job_time    <= b_time;
        job_low     <= b_low;
        job_high    <= b_high;
        job_dead    <= b_dead;
    end

endmodule
