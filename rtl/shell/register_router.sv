module register_router (
    input  logic        clk,
    input  logic        reset,

    input  logic        bus_request,
    input  logic [2:0]  bus_page,
    output logic        bus_done,
    output logic [31:0] bus_read_data,
    output logic [1:0]  bus_status,

    output logic        core_request,
    input  logic        core_done,
    input  logic [31:0] core_read_data,
    input  logic [1:0]  core_status,

    output logic        tx_request,
    input  logic        tx_done,
    input  logic [31:0] tx_read_data,
    input  logic [1:0]  tx_status
);

    localparam logic [1:0] STATUS_NO_ADDRESS = 2'd3;

    logic nowhere_done;

    assign core_request = bus_request && bus_page == 3'd0;
    assign tx_request   = bus_request && bus_page == 3'd1;

    always_ff @(posedge clk or posedge reset) begin
        if (reset)
            nowhere_done <= 1'b0;
        else
            nowhere_done <= bus_request && bus_page[2:1] != 2'd0;
    end

    always_comb begin
        bus_done = core_done || tx_done || nowhere_done;
        bus_read_data = '0;
        bus_status = STATUS_NO_ADDRESS;
        if (core_done) begin
            bus_read_data = core_read_data;
            bus_status = core_status;
        end else if (tx_done) begin
            bus_read_data = tx_read_data;
            bus_status = tx_status;
        end
    end

endmodule
