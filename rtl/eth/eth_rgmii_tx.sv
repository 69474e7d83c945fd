// tx_data[3:0] goes out on the rising edge of TXC and tx_data[7:4] on the
// falling edge; tx_ctl[0] is TX_EN and tx_ctl[1] is TX_EN xor TX_ER
module eth_rgmii_tx (
    input  logic       clk,
    input  logic       reset,
    input  logic       byte_valid,
    input  logic [7:0] byte_data,
    output logic [7:0] tx_data,
    output logic [1:0] tx_ctl
);

    always_ff @(posedge clk or posedge reset) begin
        if (reset) begin
            tx_data <= '0;
            tx_ctl  <= '0;
        end else begin
            tx_data <= byte_valid ? byte_data : 8'd0;
            tx_ctl  <= {byte_valid, byte_valid};
        end
    end

endmodule
