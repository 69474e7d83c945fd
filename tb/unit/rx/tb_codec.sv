module tb_codec;

    logic [11:0] decode_table [0:2047];
    logic [10:0] encode_table [0:515];
    logic [15:0] constants [0:1];

    logic [9:0] code;
    logic       rd_in;
    logic [7:0] data;
    logic       comma, soi, error, rd_out;

    // both stages of the lane's decoder, without the register between them
    logic [24:0] lookup;

    link_decode_lookup u_lookup (
        .code   (code),
        .lookup (lookup)
    );

    link_decode_column u_column (
        .lookup (lookup),
        .rd_in  (rd_in),
        .data   (data),
        .comma  (comma),
        .soi    (soi),
        .error  (error),
        .rd_out (rd_out)
    );

    logic [7:0] symbol;
    logic       send_comma, send_soi, encode_rd;
    logic [9:0] encoded;
    logic       encoded_rd;

    link_encode_8b10b u_encode (
        .data   (symbol),
        .comma  (send_comma),
        .soi    (send_soi),
        .rd_in  (encode_rd),
        .code   (encoded),
        .rd_out (encoded_rd)
    );

    logic [15:0] crc;
    logic [15:0] crc_next;
    logic [7:0]  crc_byte;

    link_crc16 u_crc (
        .crc_in  (crc),
        .data    (crc_byte),
        .crc_out (crc_next)
    );

    int failures = 0;
    string directory;

    initial begin
        if (!$value$plusargs("tables=%s", directory)) begin
            $display("FAIL: +tables=<directory> not given");
            $fatal(1);
        end
        $readmemh({directory, "/decode.hex"}, decode_table);
        $readmemh({directory, "/encode.hex"}, encode_table);
        $readmemh({directory, "/constants.hex"}, constants);
        if ($isunknown(decode_table[2047]) || $isunknown(encode_table[515]) || $isunknown(constants[1])) begin
            $display("FAIL: tables incomplete");
            $fatal(1);
        end

        // decoder, every code group in both disparities
        for (int r = 0; r < 2; r++) begin
            for (int c = 0; c < 1024; c++) begin
                logic [11:0] expected;
                code  = 10'(c);
                rd_in = r[0];
                #1;
                expected = decode_table[r * 1024 + c];
                // data is compared for data symbols only
                if ({error, comma, soi, rd_out} !== expected[11:8]
                    || (!expected[11] && !expected[10] && !expected[9] && data !== expected[7:0])) begin
                    if (failures < 20)
                        $display("decode mismatch rd=%0d code=%03x got %03x expected %03x",
                                 r, c, {error, comma, soi, rd_out, data}, expected);
                    failures++;
                end
            end
        end

        // encoder, every data byte and both control symbols
        for (int r = 0; r < 2; r++) begin
            for (int s = 0; s < 258; s++) begin
                symbol     = s < 256 ? 8'(s) : 8'h00;
                send_comma = s == 256;
                send_soi   = s == 257;
                encode_rd  = r[0];
                #1;
                if ({encoded_rd, encoded} !== encode_table[r * 258 + s]) begin
                    if (failures < 40)
                        $display("encode mismatch rd=%0d symbol=%0d got %03x expected %03x",
                                 r, s, {encoded_rd, encoded}, encode_table[r * 258 + s]);
                    failures++;
                end
            end
        end

        // crc check value of the specification
        crc = 16'hFFFF;
        for (int i = 0; i < 9; i++) begin
            crc_byte = 8'h31 + 8'(i);
            #1;
            crc = crc_next;
        end
        if (crc !== constants[0] || crc !== 16'h29B1) begin
            $display("crc mismatch got %04x expected %04x", crc, constants[0]);
            failures++;
        end

        if (failures == 0)
            $display("PASS: codec, 2048 decodes, 516 encodes, crc check value");
        else
            $display("FAIL: codec, %0d mismatches", failures);
        $finish;
    end

endmodule
