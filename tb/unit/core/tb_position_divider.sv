// position_prepare, the divider and its reciprocal table, for the divider testbench; the energy is
// applied with start and both numerators a cycle later, as the sort applies them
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

    logic [8:0]         address;
    logic [4:0]         power;
    logic signed [17:0] eta_start, phi_start;
    logic [9:0]         table_data, unused_data;

    position_prepare u_prepare (
        .clk           (clk),
        .energy        (energy),
        .eta_numerator (eta_numerator),
        .phi_numerator (phi_numerator),
        .table_address (address),
        .power         (power),
        .eta_start     (eta_start),
        .phi_start     (phi_start)
    );

    // the sort holds the prepared values in its tables and registers the selected ones
    logic               taken, divide;
    logic [4:0]         taken_row, divide_row;
    logic [5:0]         taken_column, divide_column;
    logic [3:0]         taken_tag, divide_tag;
    logic [4:0]         divide_power;
    logic signed [17:0] divide_eta, divide_phi;

    always_ff @(posedge clk or posedge reset) begin
        if (reset) begin
            taken  <= 1'b0;
            divide <= 1'b0;
        end else begin
            taken  <= start;
            divide <= taken;
        end
    end

    always_ff @(posedge clk) begin
        taken_row      <= row;
        taken_column   <= column;
        taken_tag      <= tag_in;
        divide_row     <= taken_row;
        divide_column  <= taken_column;
        divide_tag     <= taken_tag;
        divide_power   <= power;
        divide_eta     <= eta_start;
        divide_phi     <= phi_start;
    end

    // the table is read a cycle before the divider starts, as the sort reads it at the pop
    reciprocal_rom u_table (
        .clk       (clk),
        .address_a (address),
        .address_b (address),
        .data_a    (table_data),
        .data_b    (unused_data)
    );

    position_divider u_divider (
        .clk           (clk),
        .reset         (reset),
        .start         (divide),
        .power         (divide_power),
        .eta_start     (divide_eta),
        .phi_start     (divide_phi),
        .row           (divide_row),
        .column        (divide_column),
        .payload_in    (18'd0),
        .tag_in        (divide_tag),
        .table_data    (table_data),
        .done          (done),
        .tag           (tag),
        .payload       (payload)
    );

endmodule
