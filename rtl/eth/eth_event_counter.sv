module eth_event_counter #(
    parameter int WIDTH = 16
) (
    input  logic             clk,
    input  logic             reset,
    input  logic             event_pulse,
    output logic [WIDTH-1:0] count
);

    // saturates at the top value
    always_ff @(posedge clk or posedge reset) begin
        if (reset)
            count <= '0;
        else if (event_pulse && count != '1)
            count <= count + 1'b1;
    end

endmodule
