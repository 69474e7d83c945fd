module sync_level #(
    parameter int WIDTH = 1,
    parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
    input  logic             clk,
    input  logic             reset,
    input  logic [WIDTH-1:0] level_in,
    output logic [WIDTH-1:0] level_out
);

    (* async_reg = "true" *) logic [WIDTH-1:0] stage1;
    (* async_reg = "true" *) logic [WIDTH-1:0] stage2;

    always_ff @(posedge clk or posedge reset) begin
        if (reset) begin
            stage1 <= RESET_VALUE;
            stage2 <= RESET_VALUE;
        end else begin
            stage1 <= level_in;
            stage2 <= stage1;
        end
    end

    assign level_out = stage2;

endmodule
