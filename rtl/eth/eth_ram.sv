module eth_ram #(
    parameter int ADDRESS_BITS = 9,
    parameter int DATA_BITS = 32
) (
    input  logic                    clk,
    input  logic                    write_enable,
    input  logic [ADDRESS_BITS-1:0] write_address,
    input  logic [DATA_BITS-1:0]    write_data,
    input  logic [ADDRESS_BITS-1:0] read_address,
    output logic [DATA_BITS-1:0]    read_data
);

    // the owners never read a word in the cycle it is written, so no bypass is built
    (* ram_style = "block", no_rw_check *) logic [DATA_BITS-1:0] memory [0:2**ADDRESS_BITS-1];
    logic [DATA_BITS-1:0] memory_data;

    always_ff @(posedge clk) begin
        if (write_enable)
            memory[write_address] <= write_data;
    end

    // two cycles of read latency: the block RAM output is slow and is registered once more
    always_ff @(posedge clk) begin
        memory_data <= memory[read_address];
        read_data   <= memory_data;
    end

endmodule
