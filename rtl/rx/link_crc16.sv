// one byte of the link CRC (0x1021, most significant bit first)
module link_crc16 (
    input  logic [15:0] crc_in,
    input  logic [7:0]  data,
    output logic [15:0] crc_out
);

    function automatic logic [15:0] crc_byte(input logic [15:0] crc, input logic [7:0] value);
        logic [15:0] next;
        next = crc;
        for (int i = 7; i >= 0; i--)
            next = (next[15] ^ value[i]) ? ({next[14:0], 1'b0} ^ 16'h1021) : {next[14:0], 1'b0};
        return next;
    endfunction

    assign crc_out = crc_byte(crc_in, data);

endmodule
