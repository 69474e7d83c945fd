module l1calo_top #(
    parameter int VARIANT = 0,
    parameter int LOCK_HOLDOFF_CYCLES = 125000,
    parameter int TRAINING_DWELL = 512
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
    input  logic [5:0]  board_id,
    input  logic        board_reset_n,
    output logic [3:0]  led
);

    logic core_clk, rx_left_clk, rx_right_clk, tx_clk, eth_clk, rgmii_rx_clk;
    logic rx_left_eclk, rx_right_eclk, tx_eclk;
    logic eth_reset, core_reset, rx_left_reset, rx_right_reset, tx_reset, rgmii_rx_reset;
    logic rx_left_gear_reset, rx_right_gear_reset, tx_gear_reset;
    logic [31:0] image_marks;
    logic [1:0]  rx_slip_request, rx_slip_done;

    // clocks and resets
    logic             tx_idle;
    logic [3:0]       clock_present;
    logic [3:0][10:0] clock_counts;
    logic [2:0]       pll_locked;
    logic             tx_on_oscillator;
    logic             reference_lost;
    logic             unchecked_run;

    clock_network #(.LOCK_HOLDOFF_CYCLES(LOCK_HOLDOFF_CYCLES)) u_clocks (
        .ref_clk, .osc_clk, .rx_left_fwd_clk, .rx_right_fwd_clk, .rgmii_rxc, .board_reset_n,
        .reset_request(5'd0), .image_marks, .rx_slip_request,
        .core_clk, .rx_left_clk, .rx_right_clk, .tx_clk, .eth_clk, .rgmii_rx_clk,
        .rx_left_eclk, .rx_right_eclk, .tx_eclk,
        .eth_reset, .core_reset, .rx_left_reset, .rx_right_reset, .tx_reset, .rgmii_rx_reset,
        .rx_left_gear_reset, .rx_right_gear_reset, .tx_gear_reset, .rx_slip_done,
        .tx_idle, .clock_present, .clock_counts, .pll_locked, .tx_on_oscillator, .reference_lost, .unchecked_run
    );

    // receive io cells: lanes 0 to 15 on the left, 16 to 31 on the right
    logic [31:0]      lane_pad;
    logic [31:0][3:0] rx_bits;
    logic [31:0]      delay_load, delay_move, delay_direction, delay_limit;

    assign lane_pad = {rx_right_lane, rx_left_lane};

    for (genvar lane = 0; lane < 32; lane++) begin : g_lane
        localparam bit RIGHT = lane >= 16;

        rx_lane_io u_io (
            .pad             (lane_pad[lane]),
            .rx_eclk         (RIGHT ? rx_right_eclk : rx_left_eclk),
            .rx_clk          (RIGHT ? rx_right_clk : rx_left_clk),
            .gear_reset      (RIGHT ? rx_right_gear_reset : rx_left_gear_reset),
            .delay_load      (delay_load[lane]),
            .delay_move      (delay_move[lane]),
            .delay_direction (delay_direction[lane]),
            .delay_limit     (delay_limit[lane]),
            .rx_bits         (rx_bits[lane])
        );
    end

    // rgmii io cells; the phy inserts the clock delays
    logic [7:0] rgmii_rx_data, rgmii_tx_data;
    logic [1:0] rgmii_rx_ctl_bits, rgmii_tx_ctl_bits;

    for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : g_rgmii
        IDDRX1F u_rxd (.D(rgmii_rxd[bit_index]), .SCLK(rgmii_rx_clk), .RST(1'b0),
                       .Q0(rgmii_rx_data[bit_index]), .Q1(rgmii_rx_data[bit_index + 4]));
        ODDRX1F u_txd (.SCLK(eth_clk), .RST(1'b0), .D0(rgmii_tx_data[bit_index]),
                       .D1(rgmii_tx_data[bit_index + 4]), .Q(rgmii_txd[bit_index]));
    end

    IDDRX1F u_rx_ctl (.D(rgmii_rx_ctl), .SCLK(rgmii_rx_clk), .RST(1'b0), .Q0(rgmii_rx_ctl_bits[0]), .Q1(rgmii_rx_ctl_bits[1]));
    ODDRX1F u_tx_ctl (.SCLK(eth_clk), .RST(1'b0), .D0(rgmii_tx_ctl_bits[0]), .D1(rgmii_tx_ctl_bits[1]), .Q(rgmii_tx_ctl));
    ODDRX1F u_txc (.SCLK(eth_clk), .RST(1'b0), .D0(1'b1), .D1(1'b0), .Q(rgmii_txc));

    // reference_lost is an eth-domain level. Its synchronizer resets low because the core
    // reset lasts through every loss, so no stop follows the release of the core reset.
    logic reference_lost_core;

    sync_level u_reference_lost_sync (
        .clk       (core_clk),
        .reset     (core_reset),
        .level_in  (reference_lost),
        .level_out (reference_lost_core)
    );

    // unchecked_run is an eth-domain level as well. It resets high, so no arrival is
    // stored in the first cycles after a core reset before the level has crossed.
    logic unchecked_run_core;

    sync_level #(.RESET_VALUE(1'b1)) u_unchecked_run_sync (
        .clk       (core_clk),
        .reset     (core_reset),
        .level_in  (unchecked_run),
        .level_out (unchecked_run_core)
    );

    // shell
    logic              image_start, row_valid;
    logic [5:0]        row_index;
    logic [36*18-1:0]  row_entries;
    logic [12:0]       seed_threshold;
    logic [2:0]        time_window, strip_limit;
    logic [15:0]       pair_threshold;
    logic              result_start, record_valid, results_done;
    logic [2:0]        record_index;
    logic [63:0]       record;
    logic [3:0]        record_count;
    logic [7:0]        found_count, pair_count;
    logic [3:0]        pair_a_bits, pair_b_bits, clock_bits;
    logic              tx_underrun, format_error;

    l1calo_shell #(.TRAINING_DWELL(TRAINING_DWELL)) u_shell (
        .core_clk, .core_reset, .rx_left_clk, .rx_left_reset, .rx_right_clk, .rx_right_reset,
        .tx_clk, .tx_reset, .eth_clk, .eth_reset, .rgmii_rx_clk, .rgmii_rx_reset,
        .variant(1'(VARIANT)), .reference_lost(reference_lost_core), .unchecked_run(unchecked_run_core), .tx_idle, .board_number(board_id),
        .rx_bits, .delay_load, .delay_move, .delay_direction, .delay_limit, .image_marks,
        .slip_request(rx_slip_request), .slip_done(rx_slip_done),
        .image_start, .row_valid, .row_index, .row_entries,
        .seed_threshold, .time_window, .strip_limit, .pair_threshold,
        .result_start, .record_valid, .record_index, .record, .results_done,
        .record_count, .found_count, .pair_count,
        .pair_a_bits, .pair_b_bits, .clock_bits, .tx_underrun, .format_error,
        .rgmii_rx_data, .rgmii_rx_ctl(rgmii_rx_ctl_bits), .rgmii_tx_data, .rgmii_tx_ctl(rgmii_tx_ctl_bits)
    );

    // cluster core of the variant
    if (VARIANT == 0) begin : g_core_e
        cluster_core #(.VARIANT(0)) u_core (
            .clk(core_clk), .reset(core_reset),
            .image_start, .row_valid, .row_index, .row_entries,
            .seed_threshold, .time_window, .strip_limit, .pair_threshold,
            .result_start, .record_valid, .record_index, .record, .results_done,
            .record_count, .found_count, .pair_count
        );
    end else begin : g_core_n
        cluster_core #(.VARIANT(1)) u_core (
            .clk(core_clk), .reset(core_reset),
            .image_start, .row_valid, .row_index, .row_entries,
            .seed_threshold, .time_window, .strip_limit, .pair_threshold,
            .result_start, .record_valid, .record_index, .record, .results_done,
            .record_count, .found_count, .pair_count
        );
    end

    // output link io cells
    tx_link_io u_tx_io (
        .tx_clk, .tx_eclk, .gear_reset(tx_gear_reset),
        .pair_a_bits, .pair_b_bits, .clock_bits,
        .pair_a_pad(tx_data[0]), .pair_b_pad(tx_data[1]), .clock_pad(tx_fwd_clk)
    );

    // status leds: reference present, transmit on the reference, both sides' forwarded clocks present
    always_ff @(posedge eth_clk or posedge eth_reset) begin
        if (eth_reset)
            led <= '0;
        else
            led <= {clock_present[2] && clock_present[1], !reference_lost, !tx_on_oscillator && pll_locked[1], clock_present[0]};
    end

    assign phy_reset_n = !eth_reset;
    assign mdc = 1'b0;

    /* verilator lint_off UNUSEDSIGNAL */
    logic unused_top;
    assign unused_top = ^clock_counts ^ clock_present[3] ^ pll_locked[0] ^ pll_locked[2] ^ tx_underrun ^ format_error
                        ^ mdio;
    /* verilator lint_on UNUSEDSIGNAL */

endmodule
