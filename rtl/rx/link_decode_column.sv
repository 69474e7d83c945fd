// the part of the 8b/10b decoder that applies the running disparity (1 positive).
// data is meaningful only for a data symbol without error.
module link_decode_column (
    input  logic [24:0] lookup,
    input  logic        rd_in,
    output logic [7:0]  data,
    output logic        comma,
    output logic        soi,
    output logic        error,
    output logic        rd_out
);

    logic six_negative, six_positive, six_flip;
    logic four_wrong_negative, four_wrong_positive;
    logic alternate_negative, alternate_positive;
    logic a7_negative, a7_positive, p7_negative, p7_positive;
    logic comma_negative, comma_positive, soi_negative, soi_positive;
    logic code_positive, code_negative;

    assign {data,
            six_negative, six_positive, six_flip,
            four_wrong_negative, four_wrong_positive,
            alternate_negative, alternate_positive,
            a7_negative, a7_positive, p7_negative, p7_positive,
            comma_negative, comma_positive, soi_negative, soi_positive,
            code_positive, code_negative} = lookup;

    logic rd_middle;
    assign rd_middle = rd_in ^ six_flip;

    logic alternate, is_a7, is_p7, data_valid;
    assign alternate  = rd_middle ? alternate_positive : alternate_negative;
    assign is_a7      = rd_middle ? a7_positive : a7_negative;
    assign is_p7      = rd_middle ? p7_positive : p7_negative;
    assign data_valid = (rd_in ? six_positive : six_negative)
                     && !(rd_middle ? four_wrong_positive : four_wrong_negative)
                     && !(is_a7 && !alternate) && !(is_p7 && alternate);

    assign comma  = rd_in ? comma_positive : comma_negative;
    assign soi    = rd_in ? soi_positive : soi_negative;
    assign error  = !(data_valid || comma || soi);

    // an invalid group moves the disparity by its own sign, as the sender's model does
    assign rd_out = code_positive || (!code_negative && rd_in);

endmodule
