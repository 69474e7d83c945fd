// the shell, cluster core, output link and Ethernet MAC attach to this top;
// until they do, the variant, the RGMII inputs, the lane outputs and the status
// are unused, and every output rests at its idle level
/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off UNUSEDSIGNAL */
module l1calo_top #(
    parameter int VARIANT = 0
) (
    input  logic [15:0] rx_left_lane,
    input  logic        rx_left_fwd_clk,
    input  logic [15:0] rx_right_lane,
    input  logic        rx_right_fwd_clk,
    input  logic        ref_clk,
    output logic [1:0]  tx_data,
    output logic        tx_fwd_clk,
    input  logic        osc_clk,
    input  logic        rgmii_rxc,
    input  logic [3:0]  rgmii_rxd,
    input  logic        rgmii_rx_ctl,
    output logic        rgmii_txc,
    output logic [3:0]  rgmii_txd,
    output logic        rgmii_tx_ctl,
    output logic        mdc,
    inout  wire         mdio,
    output logic        phy_reset_n,
    input  logic        board_reset_n,
    output logic [3:0]  led
);

    logic core_clk, rx_left_clk, rx_right_clk, tx_clk, eth_clk, rgmii_rx_clk;
    logic rx_left_eclk, rx_right_eclk, tx_eclk;
    logic eth_reset, core_reset, rx_left_reset, rx_right_reset, tx_reset, rgmii_rx_reset;
    logic rx_left_gear_reset, rx_right_gear_reset, tx_gear_reset;

    // clocks and resets
    logic             tx_idle;
    logic [3:0]       clock_present;
    logic [3:0][10:0] clock_counts;
    logic [2:0]       pll_locked;
    logic             tx_on_oscillator;
    logic             reference_lost;

    clock_network u_clocks (
        .ref_clk, .osc_clk, .rx_left_fwd_clk, .rx_right_fwd_clk, .rgmii_rxc, .board_reset_n,
        .reset_request(5'd0),
        .core_clk, .rx_left_clk, .rx_right_clk, .tx_clk, .eth_clk, .rgmii_rx_clk,
        .rx_left_eclk, .rx_right_eclk, .tx_eclk,
        .eth_reset, .core_reset, .rx_left_reset, .rx_right_reset, .tx_reset, .rgmii_rx_reset,
        .rx_left_gear_reset, .rx_right_gear_reset, .tx_gear_reset,
        .tx_idle, .clock_present, .clock_counts, .pll_locked, .tx_on_oscillator, .reference_lost
    );

    // receive lanes: 0 to 15 on the left, 16 to 31 on the right
    logic [31:0]       lane_pad;
    logic [31:0]       slot_valid, slot_error, slot_dead;
    logic [31:0][15:0] slot_word;
    logic [31:0]       soi_seen;
    logic [31:0][2:0]  soi_position;
    logic [31:0][4:0]  soi_image;
    logic [31:0]       crc_done, crc_error, aligned, code_error_event, realign_event;
    logic              slot_release, slot_release0;

    assign lane_pad = {rx_right_lane, rx_left_lane};

    for (genvar lane = 0; lane < 32; lane++) begin : g_lane
        localparam bit RIGHT = lane >= 16;

        logic       lane_clk, lane_eclk, lane_reset, gear_reset;
        logic       delay_load, delay_move, delay_direction, delay_limit;
        logic [3:0] rx_bits;

        assign lane_clk = RIGHT ? rx_right_clk : rx_left_clk;
        assign lane_eclk = RIGHT ? rx_right_eclk : rx_left_eclk;
        assign lane_reset = RIGHT ? rx_right_reset : rx_left_reset;
        assign gear_reset = RIGHT ? rx_right_gear_reset : rx_left_gear_reset;

        rx_lane_io u_io (
            .pad(lane_pad[lane]), .rx_eclk(lane_eclk), .rx_clk(lane_clk), .gear_reset,
            .delay_load, .delay_move, .delay_direction, .delay_limit, .rx_bits
        );

        rx_lane u_lane (
            .rx_clk(lane_clk), .rx_reset(lane_reset), .rx_bits,
            .delay_load, .delay_move, .delay_direction, .delay_limit,
            .core_clk, .core_reset,
            .release_strobe(slot_release), .release_slot0(slot_release0),
            .slot_valid(slot_valid[lane]), .slot_word(slot_word[lane]), .slot_error(slot_error[lane]),
            .slot_dead(slot_dead[lane]), .soi_seen(soi_seen[lane]), .soi_position(soi_position[lane]),
            .soi_image(soi_image[lane]), .crc_done(crc_done[lane]), .crc_error(crc_error[lane]),
            .aligned(aligned[lane]), .code_error_event(code_error_event[lane]), .realign_event(realign_event[lane])
        );
    end

    // status LEDs: reference present, transmit on the reference, both sides' forwarded clocks present
    always_ff @(posedge eth_clk or posedge eth_reset) begin
        if (eth_reset)
            led <= '0;
        else
            led <= {clock_present[2] && clock_present[1], !reference_lost, !tx_on_oscillator && pll_locked[1], clock_present[0]};
    end

    assign phy_reset_n = !eth_reset;

    // idle levels
    assign slot_release = 1'b0;
    assign slot_release0 = 1'b0;
    assign tx_data = 2'b00;
    assign tx_fwd_clk = 1'b0;
    assign rgmii_txc = 1'b0;
    assign rgmii_txd = 4'd0;
    assign rgmii_tx_ctl = 1'b0;
    assign mdc = 1'b0;

endmodule
/* verilator lint_on UNUSEDSIGNAL */
/* verilator lint_on UNUSEDPARAM */
