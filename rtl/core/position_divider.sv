// position offsets of one cluster a cycle, five cycles deep; the reciprocal table is outside so
// that two dividers can share one block RAM
module position_divider (
    input  logic               clk,
    input  logic               reset,

    input  logic               start,
    input  logic [18:0]        energy,
    input  logic [4:0]         row,
    input  logic [5:0]         column,
    input  logic [17:0]        payload_in,
    input  logic [3:0]         tag_in,
    // one and two cycles after start: each is held by its builder for only two cycles
    input  logic signed [17:0] eta_numerator,
    input  logic signed [19:0] phi_numerator,

    output logic [8:0]         table_address,
    input  logic [9:0]         table_data,

    output logic               done,
    output logic [3:0]         tag,
    output logic [36:0]        payload
);

    // stage 0: the leading one of the energy, whose position gives n, the bit length
    logic [18:0] leading;
    logic        higher;

    always_comb begin
        higher = 1'b0;
        for (int b = 18; b >= 0; b--) begin
            leading[b] = energy[b] && !higher;
            higher = higher | energy[b];
        end
    end

    logic        s1_valid, s2_valid, s3_valid, s4_valid;
    logic [18:0] s1_leading, s1_energy;
    logic        s1_quarter, s2_quarter;
    logic [17:0] s2_scale;
    logic [4:0]  s1_row, s2_row, s3_row, s4_row;
    logic [5:0]  s1_column, s2_column, s3_column, s4_column;
    logic [17:0] s1_payload, s2_payload, s3_payload, s4_payload;
    logic [3:0]  s1_tag, s2_tag, s3_tag, s4_tag;

    always_ff @(posedge clk or posedge reset) begin
        if (reset) begin
            s1_valid <= 1'b0;
            s2_valid <= 1'b0;
            s3_valid <= 1'b0;
            s4_valid <= 1'b0;
        end else begin
            s1_valid <= start;
            s2_valid <= s1_valid;
            s3_valid <= s2_valid;
            s4_valid <= s3_valid;
        end
    end

    always_ff @(posedge clk) begin
        s1_leading <= leading;
        s1_energy  <= energy;
        s1_quarter <= |energy[18:11];
        s1_row     <= row;
        s1_column  <= column;
        s1_payload <= payload_in;
        s1_tag     <= tag_in;
    end

    // stage 1: E' in 512 to 1023 addresses the table, which delivers R in stage 2; N' will be
    // floor(N 2^(10 - n)) = floor(N0 2^power / 256), where N0 is N, or floor(N / 4) when n >= 12
    // so that N0 fits an 18-bit multiplier port
    logic [27:0] padded;
    logic [9:0]  energy_norm;
    logic [4:0]  length;
    logic [4:0]  power;
    logic        unused_top;

    always_comb begin
        padded = {s1_energy, 9'd0};
        energy_norm = '0;
        length = '0;
        for (int b = 0; b < 19; b++)
            if (s1_leading[b]) begin
                energy_norm = energy_norm | padded[b + 9 -: 10];
                length = length | 5'(b + 1);
            end
        power = s1_quarter ? 5'd20 - length : 5'd18 - length;
    end

    // bit 9 of E' is always set, so the table is indexed by E' - 512
    assign table_address = energy_norm[8:0];
    assign unused_top = energy_norm[9];

    // stage 1: eta taken
    logic signed [17:0] eta_held;

    always_ff @(posedge clk) begin
        eta_held   <= s1_quarter ? eta_numerator >>> 2 : eta_numerator;
        s2_scale   <= 18'd1 << power;
        s2_quarter <= s1_quarter;
        s2_row     <= s1_row;
        s2_column  <= s1_column;
        s2_payload <= s1_payload;
        s2_tag     <= s1_tag;
    end

    // stage 2: both numerators scaled by a power of two in the multipliers
    logic signed [17:0] phi_start;
    logic signed [35:0] eta_wide, phi_wide;
    logic [9:0]         reciprocal3;

    // |phi| <= 45 * 8191, so a quarter of it fits 18 bits
    assign phi_start = s2_quarter ? 18'(phi_numerator >>> 2) : 18'(phi_numerator);

    always_ff @(posedge clk) begin
        eta_wide    <= eta_held * $signed({1'b0, s2_scale});
        phi_wide    <= phi_start * $signed({1'b0, s2_scale});
        reciprocal3 <= table_data;
        s3_row      <= s2_row;
        s3_column   <= s2_column;
        s3_payload  <= s2_payload;
        s3_tag      <= s2_tag;
    end

    // stage 3: times the reciprocal; N' lies in -5120 to 5120
    logic signed [13:0] eta_scaled, phi_scaled;
    logic signed [24:0] eta_product, phi_product;

    always_comb begin
        eta_scaled = 14'(eta_wide >>> 8);
        phi_scaled = 14'(phi_wide >>> 8);
    end

    always_ff @(posedge clk) begin
        eta_product <= eta_scaled * $signed({1'b0, reciprocal3});
        phi_product <= phi_scaled * $signed({1'b0, reciprocal3});
        s4_row      <= s3_row;
        s4_column   <= s3_column;
        s4_payload  <= s3_payload;
        s4_tag      <= s3_tag;
    end

    // stage 4: round and place; the eta position stays within 0 to 464 because rows outside the
    // image are zero
    logic signed [10:0] eta_offset, phi_offset;
    logic signed [11:0] phi_sum;
    logic [8:0]         eta_position;
    logic [9:0]         phi_position;

    always_comb begin
        eta_offset   = 11'(eta_product >>> 14) + 11'(eta_product[13]);
        phi_offset   = 11'(phi_product >>> 14) + 11'(phi_product[13]);
        eta_position = 9'($signed({3'b0, s4_row, 4'b0}) + 12'(eta_offset));
        phi_sum      = $signed({2'b0, s4_column, 4'b0}) + 12'(phi_offset);
        if (phi_sum < 0)
            phi_position = 10'(phi_sum + 12'sd576);
        else if (phi_sum >= 12'sd576)
            phi_position = 10'(phi_sum - 12'sd576);
        else
            phi_position = 10'(phi_sum);
    end

    assign done    = s4_valid;
    assign tag     = s4_tag;
    assign payload = {eta_position, phi_position, s4_payload};

endmodule
