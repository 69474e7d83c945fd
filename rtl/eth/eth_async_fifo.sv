// dual-clock fifo with gray pointers. Both resets must be asserted together:
// the pointers are only consistent when both sides start from zero.
module eth_async_fifo #(
    parameter int WIDTH = 11,
    parameter int DEPTH_BITS = 4
) (
    input  logic             write_clk,
    input  logic             write_reset,
    input  logic             write_enable,
    input  logic [WIDTH-1:0] write_data,
    output logic             full,

    input  logic             read_clk,
    input  logic             read_reset,
    input  logic             read_enable,
    output logic [WIDTH-1:0] read_data,
    output logic             empty
);

    localparam int POINTER_BITS = DEPTH_BITS + 1;

    logic [WIDTH-1:0] memory [0:2**DEPTH_BITS-1];

    function automatic logic [POINTER_BITS-1:0] to_gray(input logic [POINTER_BITS-1:0] value);
        return value ^ (value >> 1);
    endfunction

    logic [POINTER_BITS-1:0] write_pointer, write_gray, write_pointer_next, read_gray_synced;
    logic [POINTER_BITS-1:0] read_pointer, read_gray, read_pointer_next, write_gray_synced;

    // write side

    assign write_pointer_next = write_pointer + 1'b1;
    assign full = write_gray == {~read_gray_synced[POINTER_BITS-1:POINTER_BITS-2],
                                 read_gray_synced[POINTER_BITS-3:0]};

    always_ff @(posedge write_clk) begin
        if (write_enable && !full)
            memory[write_pointer[DEPTH_BITS-1:0]] <= write_data;
    end

    always_ff @(posedge write_clk or posedge write_reset) begin
        if (write_reset) begin
            write_pointer <= '0;
            write_gray    <= '0;
        end else if (write_enable && !full) begin
            write_pointer <= write_pointer_next;
            write_gray    <= to_gray(write_pointer_next);
        end
    end

    sync_level #(.WIDTH(POINTER_BITS)) u_read_gray_sync (
        .clk       (write_clk),
        .reset     (write_reset),
        .level_in  (read_gray),
        .level_out (read_gray_synced)
    );

    // read side

    assign read_pointer_next = read_pointer + 1'b1;
    assign empty = read_gray == write_gray_synced;
    assign read_data = memory[read_pointer[DEPTH_BITS-1:0]];

    always_ff @(posedge read_clk or posedge read_reset) begin
        if (read_reset) begin
            read_pointer <= '0;
            read_gray    <= '0;
        end else if (read_enable && !empty) begin
            read_pointer <= read_pointer_next;
            read_gray    <= to_gray(read_pointer_next);
        end
    end

    sync_level #(.WIDTH(POINTER_BITS)) u_write_gray_sync (
        .clk       (read_clk),
        .reset     (read_reset),
        .level_in  (write_gray),
        .level_out (write_gray_synced)
    );

endmodule
