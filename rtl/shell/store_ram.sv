module store_ram (
    input  logic        clk,
    input  logic        write_enable,
    input  logic [9:0]  write_address,
    input  logic [17:0] write_data,
    input  logic        read_enable,
    input  logic [9:0]  read_address,
    output logic [17:0] read_data
);

    localparam logic [17:0] DEAD_ENTRY = 18'h10000;

    // no port reads an address in the cycle it is written, so no bypass is built
    (* ram_style = "block", no_rw_check *) logic [17:0] memory [0:1023];

    // row 30 of every image slot reads as zero and row 31 as dead. Neither is
    // ever written, so the readers select them by address instead of muxing data.
    initial begin
        for (int address = 0; address < 1024; address++)
            memory[address] = (address % 32 == 31) ? DEAD_ENTRY : 18'd0;
    end

    always_ff @(posedge clk) begin
        if (write_enable)
            memory[write_address] <= write_data;
    end

    always_ff @(posedge clk) begin
        if (read_enable)
            read_data <= memory[read_address];
    end

endmodule
