// one byte of the Ethernet frame check sequence, bit 0 of the byte first
module eth_crc32 (
    input  logic [31:0] crc_in,
    input  logic [7:0]  data,
    output logic [31:0] crc_out
);

    always_comb begin
        crc_out = crc_in;
        for (int bit_index = 0; bit_index < 8; bit_index++)
            crc_out = (crc_out >> 1) ^ ((crc_out[0] ^ data[bit_index]) ? 32'hEDB88320 : 32'd0);
    end

endmodule
