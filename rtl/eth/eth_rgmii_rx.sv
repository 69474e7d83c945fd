// rx_data[3:0] is RXD on the rising edge of RXC and rx_data[7:4] on the falling
// edge that follows it; rx_ctl[0] is RX_CTL on the rising edge (RX_DV) and
// rx_ctl[1] on the falling edge (RX_DV xor RX_ER)
module eth_rgmii_rx (
    input  logic       rgmii_rx_clk,
    input  logic [7:0] rx_data,
    input  logic [1:0] rx_ctl,
    output logic       byte_valid,
    output logic       byte_error,
    output logic [7:0] byte_data
);

    // no reset, so the framer sees the wire as it is in its first cycle out of reset
    always_ff @(posedge rgmii_rx_clk) begin
        byte_valid <= rx_ctl[0];
        byte_error <= rx_ctl[0] && !rx_ctl[1];
        byte_data  <= rx_data;
    end

endmodule
