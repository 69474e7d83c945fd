// one lookup and one column stage serve both symbols in turn. each symbol is
// looked up in the cycle it arrives and takes its column in the next, from the
// disparity the previous symbol left.
module rx_word_decoder (
    input  logic       clk,
    input  logic       reset,
    input  logic       symbol_strobe,
    input  logic       first_symbol,
    input  logic [9:0] symbol,
    input  logic       first_word,
    input  logic       lock_rd,
    output logic       decoded_strobe,
    output logic [7:0] byte0,
    output logic [7:0] byte1,
    output logic       comma0,
    output logic       soi0,
    output logic       error0,
    output logic       error1,
    output logic       control1,
    output logic       idle1,
    output logic       position1
);

    logic        column_strobe;
    logic        column_first;
    logic        restart;
    logic        rd;
    logic [24:0] looked_up;
    logic [24:0] lookup;

    link_decode_lookup u_lookup (
        .code   (symbol),
        .lookup (lookup)
    );

    logic [7:0] data;
    logic       comma, soi, error, rd_out;

    link_decode_column u_column (
        .lookup (looked_up),
        .rd_in  (restart ? lock_rd : rd),
        .data   (data),
        .comma  (comma),
        .soi    (soi),
        .error  (error),
        .rd_out (rd_out)
    );

    always_ff @(posedge clk or posedge reset) begin
        if (reset) begin
            column_strobe  <= 1'b0;
            column_first   <= 1'b0;
            restart        <= 1'b0;
            rd             <= 1'b0;
            looked_up      <= '0;
            decoded_strobe <= 1'b0;
            byte0          <= '0;
            byte1          <= '0;
            comma0         <= 1'b0;
            soi0           <= 1'b0;
            error0         <= 1'b0;
            error1         <= 1'b0;
            control1       <= 1'b0;
            idle1          <= 1'b0;
            position1      <= 1'b0;
        end else begin
            column_strobe  <= symbol_strobe;
            column_first   <= symbol_strobe && first_symbol;
            restart        <= symbol_strobe && first_symbol && first_word;
            decoded_strobe <= column_strobe && !column_first;
            looked_up      <= lookup;
            if (column_strobe)
                rd <= rd_out;
            if (column_strobe && column_first) begin
                byte0  <= data;
                comma0 <= comma;
                soi0   <= soi;
                error0 <= error;
            end
            if (column_strobe && !column_first) begin
                // second symbol of an idle word, and a pattern position 0 to 4 in an soi word
                byte1     <= data;
                error1    <= error;
                control1  <= comma || soi;
                idle1     <= data == 8'h50;
                position1 <= data[2:0] <= 3'd4;
            end
        end
    end

endmodule
