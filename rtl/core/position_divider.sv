// position offsets of one cluster a cycle, three cycles deep, from the power of two and the
// numerators that position_prepare formed; the reciprocal table is a module of its own, read by
// the caller a cycle before start
module position_divider #(
    parameter int PAYLOAD = 18
) (
    input  logic               clk,
    input  logic               reset,

    input  logic               start,
    input  logic [4:0]         power,
    input  logic signed [17:0] eta_start,
    input  logic signed [17:0] phi_start,
    input  logic [4:0]         row,
    input  logic [5:0]         column,
    input  logic [PAYLOAD-1:0] payload_in,
    input  logic [3:0]         tag_in,

    // R(E') of the cluster, in the start cycle
    input  logic [9:0]         table_data,

    output logic               done,
    output logic [3:0]         tag,
    output logic [PAYLOAD+18:0] payload
);

    logic               s1_valid, s2_valid;
    logic [4:0]         s1_row, s2_row;
    logic [5:0]         s1_column, s2_column;
    logic [PAYLOAD-1:0] s1_payload, s2_payload;
    logic [3:0]         s1_tag, s2_tag;

    always_ff @(posedge clk or posedge reset) begin
        if (reset) begin
            s1_valid <= 1'b0;
            s2_valid <= 1'b0;
        end else begin
            s1_valid <= start;
            s2_valid <= s1_valid;
        end
    end

    // stage 0: both numerators scaled by a power of two in the multipliers. The table output is
    // registered here because the block RAM has no output register and its clock-to-output delay
    // would otherwise open the path into the product
    logic [17:0]        scale;
    logic signed [35:0] eta_wide, phi_wide;
    logic [9:0]         reciprocal;

    assign scale = 18'd1 << power;

    always_ff @(posedge clk) begin
        eta_wide   <= eta_start * $signed({1'b0, scale});
        phi_wide   <= phi_start * $signed({1'b0, scale});
        reciprocal <= table_data;
        s1_row     <= row;
        s1_column  <= column;
        s1_payload <= payload_in;
        s1_tag     <= tag_in;
    end

    // stage 1: times the reciprocal; N' lies in -5120 to 5120
    logic signed [13:0] eta_scaled, phi_scaled;
    logic signed [24:0] eta_product, phi_product;

    always_comb begin
        eta_scaled = 14'(eta_wide >>> 8);
        phi_scaled = 14'(phi_wide >>> 8);
    end

    always_ff @(posedge clk) begin
        eta_product <= eta_scaled * $signed({1'b0, reciprocal});
        phi_product <= phi_scaled * $signed({1'b0, reciprocal});
        s2_row      <= s1_row;
        s2_column   <= s1_column;
        s2_payload  <= s1_payload;
        s2_tag      <= s1_tag;
    end

    // stage 2: round and place; the eta position stays within 0 to 464 because rows outside the
    // image are zero
    logic signed [10:0] eta_offset, phi_offset;
    logic signed [11:0] phi_sum;
    logic [8:0]         eta_position;
    logic [9:0]         phi_position;

    always_comb begin
        eta_offset   = 11'(eta_product >>> 14) + 11'(eta_product[13]);
        phi_offset   = 11'(phi_product >>> 14) + 11'(phi_product[13]);
        eta_position = 9'($signed({3'b0, s2_row, 4'b0}) + 12'(eta_offset));
        phi_sum      = $signed({2'b0, s2_column, 4'b0}) + 12'(phi_offset);
        if (phi_sum < 0)
            phi_position = 10'(phi_sum + 12'sd576);
        else if (phi_sum >= 12'sd576)
            phi_position = 10'(phi_sum - 12'sd576);
        else
            phi_position = 10'(phi_sum);
    end

    assign done    = s2_valid;
    assign tag     = s2_tag;
    assign payload = {eta_position, phi_position, s2_payload};

endmodule
