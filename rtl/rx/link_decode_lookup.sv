// the part of the 8b/10b decoder that does not depend on the running disparity.
// code[0] is bit a, the first on the wire.
module link_decode_lookup (
    input  logic [9:0]  code,
    output logic [24:0] lookup
);

    localparam logic [9:0] K28_5_NEG = 10'h17C;
    localparam logic [9:0] K28_5_POS = 10'h283;
    localparam logic [9:0] K27_7_NEG = 10'h05B;
    localparam logic [9:0] K27_7_POS = 10'h3A4;

    // sub-blocks in the order of the coding tables, a and f leftmost
    logic [5:0] six;
    logic [3:0] four;
    assign six  = {code[0], code[1], code[2], code[3], code[4], code[5]};
    assign four = {code[6], code[7], code[8], code[9]};

    // each six-block with its value and the disparity columns that hold it
    localparam logic [1:0] NO_COLUMN       = 2'b00;
    localparam logic [1:0] NEGATIVE_COLUMN = 2'b01;
    localparam logic [1:0] POSITIVE_COLUMN = 2'b10;
    localparam logic [1:0] BOTH_COLUMNS    = 2'b11;

    logic [6:0] six_entry;
    always_comb begin
        case (six)
            6'b100111: six_entry = {5'd0, NEGATIVE_COLUMN};
            6'b011000: six_entry = {5'd0, POSITIVE_COLUMN};
            6'b011101: six_entry = {5'd1, NEGATIVE_COLUMN};
            6'b100010: six_entry = {5'd1, POSITIVE_COLUMN};
            6'b101101: six_entry = {5'd2, NEGATIVE_COLUMN};
            6'b010010: six_entry = {5'd2, POSITIVE_COLUMN};
            6'b110001: six_entry = {5'd3, BOTH_COLUMNS};
            6'b110101: six_entry = {5'd4, NEGATIVE_COLUMN};
            6'b001010: six_entry = {5'd4, POSITIVE_COLUMN};
            6'b101001: six_entry = {5'd5, BOTH_COLUMNS};
            6'b011001: six_entry = {5'd6, BOTH_COLUMNS};
            6'b111000: six_entry = {5'd7, NEGATIVE_COLUMN};
            6'b000111: six_entry = {5'd7, POSITIVE_COLUMN};
            6'b111001: six_entry = {5'd8, NEGATIVE_COLUMN};
            6'b000110: six_entry = {5'd8, POSITIVE_COLUMN};
            6'b100101: six_entry = {5'd9, BOTH_COLUMNS};
            6'b010101: six_entry = {5'd10, BOTH_COLUMNS};
            6'b110100: six_entry = {5'd11, BOTH_COLUMNS};
            6'b001101: six_entry = {5'd12, BOTH_COLUMNS};
            6'b101100: six_entry = {5'd13, BOTH_COLUMNS};
            6'b011100: six_entry = {5'd14, BOTH_COLUMNS};
            6'b010111: six_entry = {5'd15, NEGATIVE_COLUMN};
            6'b101000: six_entry = {5'd15, POSITIVE_COLUMN};
            6'b011011: six_entry = {5'd16, NEGATIVE_COLUMN};
            6'b100100: six_entry = {5'd16, POSITIVE_COLUMN};
            6'b100011: six_entry = {5'd17, BOTH_COLUMNS};
            6'b010011: six_entry = {5'd18, BOTH_COLUMNS};
            6'b110010: six_entry = {5'd19, BOTH_COLUMNS};
            6'b001011: six_entry = {5'd20, BOTH_COLUMNS};
            6'b101010: six_entry = {5'd21, BOTH_COLUMNS};
            6'b011010: six_entry = {5'd22, BOTH_COLUMNS};
            6'b111010: six_entry = {5'd23, NEGATIVE_COLUMN};
            6'b000101: six_entry = {5'd23, POSITIVE_COLUMN};
            6'b110011: six_entry = {5'd24, NEGATIVE_COLUMN};
            6'b001100: six_entry = {5'd24, POSITIVE_COLUMN};
            6'b100110: six_entry = {5'd25, BOTH_COLUMNS};
            6'b010110: six_entry = {5'd26, BOTH_COLUMNS};
            6'b110110: six_entry = {5'd27, NEGATIVE_COLUMN};
            6'b001001: six_entry = {5'd27, POSITIVE_COLUMN};
            6'b001110: six_entry = {5'd28, BOTH_COLUMNS};
            6'b101110: six_entry = {5'd29, NEGATIVE_COLUMN};
            6'b010001: six_entry = {5'd29, POSITIVE_COLUMN};
            6'b011110: six_entry = {5'd30, NEGATIVE_COLUMN};
            6'b100001: six_entry = {5'd30, POSITIVE_COLUMN};
            6'b101011: six_entry = {5'd31, NEGATIVE_COLUMN};
            6'b010100: six_entry = {5'd31, POSITIVE_COLUMN};
            default: six_entry = {5'd0, NO_COLUMN};
        endcase
    end

    logic [4:0] x;
    logic       six_negative, six_positive;
    assign {x, six_positive, six_negative} = six_entry;

    // a one-column block flips the disparity, except D.7, which keeps it
    logic six_flip;
    assign six_flip = six_negative != six_positive && x != 5'd7;

    // x.7 takes the alternate A7 after x = 17, 18, 20 (RD-) and x = 11, 13, 14 (RD+)
    logic alternate_negative, alternate_positive;
    assign alternate_negative = six == 6'b100011 || six == 6'b010011 || six == 6'b001011;
    assign alternate_positive = six == 6'b110100 || six == 6'b101100 || six == 6'b011100;

    logic [2:0] y;
    logic       four_known;
    always_comb begin
        four_known = 1'b1;
        case (four)
            4'b1011, 4'b0100:                   y = 3'd0;
            4'b1001:                            y = 3'd1;
            4'b0101:                            y = 3'd2;
            4'b1100, 4'b0011:                   y = 3'd3;
            4'b1101, 4'b0010:                   y = 3'd4;
            4'b1010:                            y = 3'd5;
            4'b0110:                            y = 3'd6;
            4'b1110, 4'b0001, 4'b0111, 4'b1000: y = 3'd7;
            default: begin
                y = 3'd0;
                four_known = 1'b0;
            end
        endcase
    end

    logic [2:0] six_ones;
    logic [2:0] four_ones;
    logic [3:0] code_ones;
    always_comb begin
        six_ones = '0;
        for (int i = 0; i < 6; i++)
            six_ones = six_ones + 3'(six[i]);
        four_ones = '0;
        for (int i = 0; i < 4; i++)
            four_ones = four_ones + 3'(four[i]);
        code_ones = 4'(six_ones) + 4'(four_ones);
    end

    // a sub-block from the other disparity column is a disparity error
    logic four_wrong_negative, four_wrong_positive;
    assign four_wrong_negative = !four_known || four_ones < 3'd2 || four == 4'b0011;
    assign four_wrong_positive = !four_known || four_ones > 3'd2 || four == 4'b1100;

    assign lookup = {
        y, x,
        six_negative, six_positive, six_flip,
        four_wrong_negative, four_wrong_positive,
        alternate_negative, alternate_positive,
        four == 4'b0111, four == 4'b1000, four == 4'b1110, four == 4'b0001,
        code == K28_5_NEG, code == K28_5_POS, code == K27_7_NEG, code == K27_7_POS,
        code_ones > 4'd5, code_ones < 4'd5};

endmodule
