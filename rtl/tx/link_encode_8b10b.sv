// comma sends K28.5 and soi sends K27.7, otherwise data is a data byte
module link_encode_8b10b (
    input  logic [7:0] data,
    input  logic       comma,
    input  logic       soi,
    input  logic       rd_in,
    output logic [9:0] code,
    output logic       rd_out
);

    localparam logic [9:0] K28_5_NEG = 10'h17C;
    localparam logic [9:0] K28_5_POS = 10'h283;
    localparam logic [9:0] K27_7_NEG = 10'h05B;
    localparam logic [9:0] K27_7_POS = 10'h3A4;

    logic [4:0] x;
    logic [2:0] y;
    assign x = data[4:0];
    assign y = data[7:5];

    // RD- column, a leftmost
    logic [5:0] six_negative;
    always_comb begin
        case (x)
            5'd0:  six_negative = 6'b100111;
            5'd1:  six_negative = 6'b011101;
            5'd2:  six_negative = 6'b101101;
            5'd3:  six_negative = 6'b110001;
            5'd4:  six_negative = 6'b110101;
            5'd5:  six_negative = 6'b101001;
            5'd6:  six_negative = 6'b011001;
            5'd7:  six_negative = 6'b111000;
            5'd8:  six_negative = 6'b111001;
            5'd9:  six_negative = 6'b100101;
            5'd10: six_negative = 6'b010101;
            5'd11: six_negative = 6'b110100;
            5'd12: six_negative = 6'b001101;
            5'd13: six_negative = 6'b101100;
            5'd14: six_negative = 6'b011100;
            5'd15: six_negative = 6'b010111;
            5'd16: six_negative = 6'b011011;
            5'd17: six_negative = 6'b100011;
            5'd18: six_negative = 6'b010011;
            5'd19: six_negative = 6'b110010;
            5'd20: six_negative = 6'b001011;
            5'd21: six_negative = 6'b101010;
            5'd22: six_negative = 6'b011010;
            5'd23: six_negative = 6'b111010;
            5'd24: six_negative = 6'b110011;
            5'd25: six_negative = 6'b100110;
            5'd26: six_negative = 6'b010110;
            5'd27: six_negative = 6'b110110;
            5'd28: six_negative = 6'b001110;
            5'd29: six_negative = 6'b101110;
            5'd30: six_negative = 6'b011110;
            default: six_negative = 6'b101011;
        endcase
    end

    function automatic logic balanced(input logic [5:0] value);
        logic [2:0] ones;
        ones = '0;
        for (int i = 0; i < 6; i++)
            ones = ones + 3'(value[i]);
        return ones == 3'd3;
    endfunction

    // D.7 is balanced but still takes the complement in the RD+ column
    logic six_balanced;
    logic [5:0] six;
    logic rd_middle;
    assign six_balanced = balanced(six_negative);
    assign six          = (rd_in && (!six_balanced || x == 5'd7)) ? ~six_negative : six_negative;
    assign rd_middle    = six_balanced ? rd_in : ~rd_in;

    logic alternate;
    logic [3:0] four_negative;
    logic [3:0] four;
    always_comb begin
        alternate = y == 3'd7 && (rd_middle ? (x == 5'd11 || x == 5'd13 || x == 5'd14)
                                            : (x == 5'd17 || x == 5'd18 || x == 5'd20));
        case (y)
            3'd0: four_negative = 4'b1011;
            3'd1: four_negative = 4'b1001;
            3'd2: four_negative = 4'b0101;
            3'd3: four_negative = 4'b1100;
            3'd4: four_negative = 4'b1101;
            3'd5: four_negative = 4'b1010;
            3'd6: four_negative = 4'b0110;
            default: four_negative = alternate ? 4'b0111 : 4'b1110;
        endcase
        four = (rd_middle && (y == 3'd0 || y == 3'd3 || y == 3'd4 || y == 3'd7))
             ? ~four_negative : four_negative;
    end

    logic [9:0] data_code;
    assign data_code = {four[0], four[1], four[2], four[3],
                        six[0], six[1], six[2], six[3], six[4], six[5]};

    always_comb begin
        if (comma)
            code = rd_in ? K28_5_POS : K28_5_NEG;
        else if (soi)
            code = rd_in ? K27_7_POS : K27_7_NEG;
        else
            code = data_code;
    end

    // a valid code is unbalanced when exactly one sub-block is; K28.5 is, K27.7 is not
    logic four_balanced;
    assign four_balanced = !(y == 3'd0 || y == 3'd4 || y == 3'd7);
    assign rd_out = rd_in ^ (comma || (!soi && (six_balanced != four_balanced)));

endmodule
