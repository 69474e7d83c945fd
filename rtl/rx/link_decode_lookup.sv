// the part of the 8b/10b decoder that does not depend on the running disparity.
// code[0] is bit a, the first on the wire.
module link_decode_lookup (
    input  logic [9:0]  code,
    output logic [25:0] lookup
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

    logic [4:0] x;
    logic       six_known;
    always_comb begin
        six_known = 1'b1;
        case (six)
            6'b100111, 6'b011000: x = 5'd0;
            6'b011101, 6'b100010: x = 5'd1;
            6'b101101, 6'b010010: x = 5'd2;
            6'b110001:            x = 5'd3;
            6'b110101, 6'b001010: x = 5'd4;
            6'b101001:            x = 5'd5;
            6'b011001:            x = 5'd6;
            6'b111000, 6'b000111: x = 5'd7;
            6'b111001, 6'b000110: x = 5'd8;
            6'b100101:            x = 5'd9;
            6'b010101:            x = 5'd10;
            6'b110100:            x = 5'd11;
            6'b001101:            x = 5'd12;
            6'b101100:            x = 5'd13;
            6'b011100:            x = 5'd14;
            6'b010111, 6'b101000: x = 5'd15;
            6'b011011, 6'b100100: x = 5'd16;
            6'b100011:            x = 5'd17;
            6'b010011:            x = 5'd18;
            6'b110010:            x = 5'd19;
            6'b001011:            x = 5'd20;
            6'b101010:            x = 5'd21;
            6'b011010:            x = 5'd22;
            6'b111010, 6'b000101: x = 5'd23;
            6'b110011, 6'b001100: x = 5'd24;
            6'b100110:            x = 5'd25;
            6'b010110:            x = 5'd26;
            6'b110110, 6'b001001: x = 5'd27;
            6'b001110:            x = 5'd28;
            6'b101110, 6'b010001: x = 5'd29;
            6'b011110, 6'b100001: x = 5'd30;
            6'b101011, 6'b010100: x = 5'd31;
            default: begin
                x = 5'd0;
                six_known = 1'b0;
            end
        endcase
    end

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
    logic six_wrong_negative, six_wrong_positive, six_force_positive, six_force_negative;
    assign six_wrong_negative = !six_known || six_ones < 3'd3 || six == 6'b000111;
    assign six_wrong_positive = !six_known || six_ones > 3'd3 || six == 6'b111000;
    assign six_force_positive = six_ones > 3'd3 || six == 6'b000111;
    assign six_force_negative = six_ones < 3'd3 || six == 6'b111000;

    logic four_wrong_negative, four_wrong_positive;
    assign four_wrong_negative = !four_known || four_ones < 3'd2 || four == 4'b0011;
    assign four_wrong_positive = !four_known || four_ones > 3'd2 || four == 4'b1100;

    // x.7 takes the alternate A7 after x = 17, 18, 20 (RD-) and x = 11, 13, 14 (RD+)
    logic alternate_negative, alternate_positive;
    assign alternate_negative = x == 5'd17 || x == 5'd18 || x == 5'd20;
    assign alternate_positive = x == 5'd11 || x == 5'd13 || x == 5'd14;

    assign lookup = {
        y, x,
        six_wrong_negative, six_wrong_positive, six_force_positive, six_force_negative,
        four_wrong_negative, four_wrong_positive,
        alternate_negative, alternate_positive,
        four == 4'b0111, four == 4'b1000, four == 4'b1110, four == 4'b0001,
        code == K28_5_NEG, code == K28_5_POS, code == K27_7_NEG, code == K27_7_POS,
        code_ones > 4'd5, code_ones < 4'd5};

endmodule
