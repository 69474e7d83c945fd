// the bus master of the shell; the ethernet register engine drives it, and a
// testbench may force its outputs to load registers without ethernet frames
module register_master (
    input  logic        clk,
    input  logic        reset,

    input  logic        engine_request,
    input  logic        engine_write,
    input  logic [15:0] engine_address,
    input  logic [31:0] engine_write_data,

    output logic        bus_request,
    output logic        bus_write,
    output logic [15:0] bus_address,
    output logic [31:0] bus_write_data,
    input  logic        bus_done,
    input  logic [31:0] bus_read_data,
    input  logic [1:0]  bus_status
);

    assign bus_request    = engine_request;
    assign bus_write      = engine_write;
    assign bus_address    = engine_address;
    assign bus_write_data = engine_write_data;

    /* verilator lint_off UNUSEDSIGNAL */
    logic unused;
    assign unused = clk ^ reset ^ bus_done ^ ^bus_read_data ^ ^bus_status;
    /* verilator lint_on UNUSEDSIGNAL */

endmodule
