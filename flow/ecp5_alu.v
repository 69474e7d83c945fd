// $alu on a carry chain whose first half makes the carry in itself. With its LUT at zero and
// its generate taken from A, that half passes CI on and ignores the hardware carry in, so the
// chain needs no feed-in cell from nextpnr. Chains of four bits or fewer are left to the LUT
// mapping
(* techmap_celltype = "$alu" *)
module alu_headed_chain (A, B, CI, BI, X, Y, CO);
    parameter A_SIGNED = 0;
    parameter B_SIGNED = 0;
    parameter A_WIDTH = 1;
    parameter B_WIDTH = 1;
    parameter Y_WIDTH = 1;

    (* force_downto *)
    input [A_WIDTH-1:0] A;
    (* force_downto *)
    input [B_WIDTH-1:0] B;
    input CI;
    input BI;
    (* force_downto *)
    output [Y_WIDTH-1:0] X;
    (* force_downto *)
    output [Y_WIDTH-1:0] Y;
    (* force_downto *)
    output [Y_WIDTH-1:0] CO;

    wire _TECHMAP_FAIL_ = Y_WIDTH <= 4;

    localparam HALVES = Y_WIDTH + 1;
    localparam CELLS = (HALVES + 1) / 2;

    // head: LUT 0 at C = D = 1, generate A; bit: propagate A ^ B ^ C at D = 1, generate A; spare: 0
    localparam [15:0] HEAD = 16'h000A;
    localparam [15:0] BIT = 16'h96AA;
    localparam [15:0] SPARE = 16'h0000;

    (* force_downto *)
    wire [Y_WIDTH-1:0] a_wide, b_wide, b_used;
    \$pos #(.A_SIGNED(A_SIGNED), .A_WIDTH(A_WIDTH), .Y_WIDTH(Y_WIDTH)) a_extend (.A(A), .Y(a_wide));
    \$pos #(.A_SIGNED(B_SIGNED), .A_WIDTH(B_WIDTH), .Y_WIDTH(Y_WIDTH)) b_extend (.A(B), .Y(b_wide));
    assign b_used = BI ? ~b_wide : b_wide;

    (* force_downto *)
    wire [2*CELLS-1:0] half_a, half_b, half_c, half_sum;
    (* force_downto *)
    wire [CELLS:0] cell_carry;

    assign half_a = {{(2 * CELLS - HALVES){1'b1}}, a_wide, CI};
    assign half_b = {{(2 * CELLS - HALVES){1'b1}}, b_wide, 1'b1};
    assign half_c = {{(2 * CELLS - HALVES){1'b1}}, {Y_WIDTH{BI}}, 1'b1};

    genvar cell;
    generate
        for (cell = 0; cell < CELLS; cell = cell + 1) begin : slice
            CCU2C #(
                .INIT0(cell == 0 ? HEAD : BIT),
                .INIT1(2 * cell + 1 < HALVES ? BIT : SPARE),
                .INJECT1_0("NO"),
                .INJECT1_1("NO")
            ) carry_cell (
                .CIN(cell == 0 ? 1'bx : cell_carry[cell]),
                .A0(half_a[2 * cell]), .B0(half_b[2 * cell]), .C0(half_c[2 * cell]), .D0(1'b1),
                .A1(half_a[2 * cell + 1]), .B1(half_b[2 * cell + 1]), .C1(half_c[2 * cell + 1]), .D1(1'b1),
                .S0(half_sum[2 * cell]), .S1(half_sum[2 * cell + 1]),
                .COUT(cell_carry[cell + 1])
            );
        end
    endgenerate

    assign Y = half_sum[Y_WIDTH:1];
    assign X = a_wide ^ b_used;

    // a carry out is formed from the bit's own sum, since its propagate is set exactly when the
    // carry in flips the sum, so no cell's carry out is read by logic and nextpnr adds no
    // feed-out; the top carry out of an even width is the spare half's sum instead
    genvar bit;
    generate
        for (bit = 0; bit < Y_WIDTH; bit = bit + 1) begin : carry_out
            if (bit == Y_WIDTH - 1 && HALVES < 2 * CELLS) begin : spare
                assign CO[bit] = half_sum[bit + 2];
            end else begin : formed
                assign CO[bit] = (a_wide[bit] & b_used[bit]) | ((a_wide[bit] ^ b_used[bit]) & ~half_sum[bit + 1]);
            end
        end
    endgenerate
endmodule
