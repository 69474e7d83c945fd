// the division of a cluster up to the table read: the energy is taken in one cycle and the
// numerators in the next, when the table address, the power of two and both numerators come out
module position_prepare (
    input  logic               clk,

    input  logic [18:0]        energy,
    input  logic signed [17:0] eta_numerator,
    input  logic signed [19:0] phi_numerator,

    output logic [8:0]         table_address,
    output logic [4:0]         power,
    output logic signed [17:0] eta_start,
    output logic signed [17:0] phi_start
);

    // leading one of the energy, whose position gives n, the bit length
    logic [18:0] leading, held_leading;
    logic [18:0] held_energy;
    logic        higher;

    always_comb begin
        higher = 1'b0;
        for (int b = 18; b >= 0; b--) begin
            leading[b] = energy[b] && !higher;
            higher = higher | energy[b];
        end
    end

    always_ff @(posedge clk) begin
        held_leading <= leading;
        held_energy  <= energy;
    end

    // E' in 512 to 1023 is the energy times 2^(18 - n), whose leading one is then bit 17; the
    // factor is the leading one reversed, so a multiplier does the shift. An energy of 19 bits
    // is taken directly. Bit 9 of E' is always set, so the table is indexed by E' - 512
    logic [17:0] factor;
    // only bits 16:8 of the product are the address
    /* verilator lint_off UNUSEDSIGNAL */
    logic [35:0] shifted;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [4:0]  length;
    logic        quarter;

    always_comb begin
        for (int b = 0; b < 18; b++)
            factor[b] = held_leading[17 - b];
        length = '0;
        for (int b = 0; b < 19; b++)
            if (held_leading[b])
                length = length | 5'(b + 1);
    end

    assign shifted       = held_energy[17:0] * factor;
    assign table_address = held_leading[18] ? held_energy[17:9] : shifted[16:8];

    // N' will be floor(N0 2^power / 256), where N0 is N, or floor(N / 4) when n >= 12 so that it
    // fits an 18-bit multiplier port; |phi| <= 45 * 8191, so a quarter of it fits 18 bits
    assign quarter   = |held_energy[18:11];
    assign power     = quarter ? 5'd20 - length : 5'd18 - length;
    assign eta_start = quarter ? eta_numerator >>> 2 : eta_numerator;
    assign phi_start = quarter ? 18'(phi_numerator >>> 2) : 18'(phi_numerator);

endmodule
