// the divider with its reciprocal table, for the divider testbench
module tb_position_divider (
    input  logic               clk,
    input  logic               reset,
    input  logic               start,
    input  logic [18:0]        energy,
    input  logic [4:0]         row,
    input  logic [5:0]         column,
    input  logic [3:0]         tag_in,
    input  logic signed [17:0] eta_numerator,
    input  logic signed [19:0] phi_numerator,
    output logic               done,
    output logic [3:0]         tag,
    output logic [36:0]        payload
);

    logic [8:0] table_address;
    logic [9:0] table_data, unused_data;

    reciprocal_rom u_table (
        .clk       (clk),
        .address_a (table_address),
        .address_b (table_address),
        .data_a    (table_data),
        .data_b    (unused_data)
    );

    position_divider u_divider (
        .clk           (clk),
        .reset         (reset),
        .start         (start),
        .energy        (energy),
        .row           (row),
        .column        (column),
        .payload_in    (18'd0),
        .tag_in        (tag_in),
        .eta_numerator (eta_numerator),
        .phi_numerator (phi_numerator),
        .table_address (table_address),
        .table_data    (table_data),
        .done          (done),
        .tag           (tag),
        .payload       (payload)
    );

endmodule
