// the clock network and its controller, the Ethernet block and a few registers in every
// other domain, routed by test_clock_probe.py to run the report checks on a real nextpnr report
module clock_probe (
    input  logic       ref_clk,
    input  logic       osc_clk,
    input  logic       rx_left_fwd_clk,
    input  logic       rx_right_fwd_clk,
    input  logic       rgmii_rxc,
    input  logic       board_reset_n,
    input  logic [1:0] rx_left_lane,
    input  logic [1:0] rx_right_lane,
    input  logic [3:0] rgmii_rxd,
    input  logic       rgmii_rx_ctl,
    output logic [3:0] rgmii_txd,
    output logic       rgmii_tx_ctl,
    output logic       rgmii_txc,
    output logic [1:0] tx_data,
    output logic [3:0] led
);

    logic core_clk, rx_left_clk, rx_right_clk, tx_clk, eth_clk, rgmii_rx_clk;
    logic rx_left_eclk, rx_right_eclk, tx_eclk;
    logic eth_reset, core_reset, rx_left_reset, rx_right_reset, tx_reset, rgmii_rx_reset;
    logic tx_idle, tx_on_oscillator, reference_lost;
    logic [3:0] clock_present;
    logic [3:0][10:0] clock_counts;
    logic [2:0] pll_locked;
    logic [1:0][3:0] left_bits, right_bits;
    logic [7:0] left_grid, right_grid;
    logic left_mark, right_mark;

    clock_network u_clocks (
        .ref_clk, .osc_clk, .rx_left_fwd_clk, .rx_right_fwd_clk, .rgmii_rxc, .board_reset_n,
        .reset_request(5'd0), .image_marks({15'd0, right_mark, 15'd0, left_mark}), .rx_slip_request(2'b00),
        .core_clk, .rx_left_clk, .rx_right_clk, .tx_clk, .eth_clk, .rgmii_rx_clk,
        .rx_left_eclk, .rx_right_eclk, .tx_eclk,
        .eth_reset, .core_reset, .rx_left_reset, .rx_right_reset, .tx_reset, .rgmii_rx_reset,
        .rx_left_gear_reset(), .rx_right_gear_reset(), .tx_gear_reset(), .rx_slip_done(),
        .tx_idle, .clock_present, .clock_counts, .pll_locked, .tx_on_oscillator, .reference_lost, .unchecked_run()
    );

    // lanes on both sides
    for (genvar lane = 0; lane < 2; lane++) begin : g_lane
        IDDRX2F u_left (
            .D(rx_left_lane[lane]), .SCLK(rx_left_clk), .ECLK(rx_left_eclk), .RST(1'b0), .ALIGNWD(1'b0),
            .Q0(left_bits[lane][0]), .Q1(left_bits[lane][1]), .Q2(left_bits[lane][2]), .Q3(left_bits[lane][3])
        );
        IDDRX2F u_right (
            .D(rx_right_lane[lane]), .SCLK(rx_right_clk), .ECLK(rx_right_eclk), .RST(1'b0), .ALIGNWD(1'b0),
            .Q0(right_bits[lane][0]), .Q1(right_bits[lane][1]), .Q2(right_bits[lane][2]), .Q3(right_bits[lane][3])
        );
    end

    // a lane mark on each side every 192 receive cycles
    always_ff @(posedge rx_left_clk) begin
        left_grid <= (left_grid == 8'd191) ? 8'd0 : left_grid + {7'd0, ^left_bits | 1'b1};
        left_mark <= left_grid == 8'd0;
    end

    always_ff @(posedge rx_right_clk) begin
        right_grid <= (right_grid == 8'd191) ? 8'd0 : right_grid + {7'd0, ^right_bits | 1'b1};
        right_mark <= right_grid == 8'd0;
    end

    // output pairs
    logic [3:0] pattern;

    always_ff @(posedge tx_clk)
        pattern <= tx_reset ? 4'd0 : pattern + {3'd0, !tx_idle};

    for (genvar pair = 0; pair < 2; pair++) begin : g_pair
        ODDRX2F u_out (
            .D0(pattern[0]), .D1(pattern[1]), .D2(pattern[2] ^ pair[0]), .D3(pattern[3]),
            .SCLK(tx_clk), .ECLK(tx_eclk), .RST(1'b0), .Q(tx_data[pair])
        );
    end

    // ethernet block on its pins, with the register bus answered at once
    logic [7:0] rgmii_rx_data, rgmii_tx_data;
    logic [1:0] rgmii_rx_ctl_bits, rgmii_tx_ctl_bits;
    logic bus_request, bus_write, session_bound;
    logic [15:0] bus_address;
    logic [31:0] bus_write_data, expected_number;
    logic [8:0][15:0] counters;

    for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : g_rgmii
        IDDRX1F u_rxd (.D(rgmii_rxd[bit_index]), .SCLK(rgmii_rx_clk), .RST(1'b0),
                       .Q0(rgmii_rx_data[bit_index]), .Q1(rgmii_rx_data[bit_index + 4]));
        ODDRX1F u_txd (.SCLK(eth_clk), .RST(1'b0), .D0(rgmii_tx_data[bit_index]),
                       .D1(rgmii_tx_data[bit_index + 4]), .Q(rgmii_txd[bit_index]));
    end

    IDDRX1F u_rx_ctl (.D(rgmii_rx_ctl), .SCLK(rgmii_rx_clk), .RST(1'b0), .Q0(rgmii_rx_ctl_bits[0]), .Q1(rgmii_rx_ctl_bits[1]));
    ODDRX1F u_tx_ctl (.SCLK(eth_clk), .RST(1'b0), .D0(rgmii_tx_ctl_bits[0]), .D1(rgmii_tx_ctl_bits[1]), .Q(rgmii_tx_ctl));
    ODDRX1F u_txc (.SCLK(eth_clk), .RST(1'b0), .D0(1'b1), .D1(1'b0), .Q(rgmii_txc));

    eth_interface u_eth (
        .eth_clk, .eth_reset, .rgmii_rx_clk, .rgmii_rx_reset,
        .rx_data(rgmii_rx_data), .rx_ctl(rgmii_rx_ctl_bits), .tx_data(rgmii_tx_data), .tx_ctl(rgmii_tx_ctl_bits),
        .board_number(6'd1),
        .bus_request, .bus_write, .bus_address, .bus_write_data,
        .bus_done(bus_request), .bus_read_data({bus_address, bus_write_data[15:0]}), .bus_status({1'b0, bus_write}),
        .frames_received(counters[0]), .frames_dropped(counters[1]), .fcs_errors(counters[2]), .echo_dropped(counters[3]),
        .requests_dropped(counters[4]), .register_requests(counters[5]), .session_errors(counters[6]),
        .sequence_errors(counters[7]), .malformed_requests(counters[8]), .expected_number, .session_bound,
        .readout_valid(1'b0), .readout_mac('0), .readout_ip('0), .readout_port('0), .readout_length('0),
        .readout_take(), .readout_reading(), .readout_read_address(), .readout_read_data('0)
    );

    // one register in each other domain, read in the eth domain
    logic [2:0] toggles;

    always_ff @(posedge core_clk)
        toggles[0] <= core_reset ? 1'b0 : !toggles[0];

    always_ff @(posedge rx_right_clk)
        toggles[1] <= rx_right_reset ? 1'b0 : toggles[1] ^ (^right_bits);

    always_ff @(posedge rgmii_rx_clk)
        toggles[2] <= rgmii_rx_reset ? 1'b0 : !toggles[2];

    always_ff @(posedge eth_clk)
        led <= eth_reset ? 4'd0 : {^clock_counts ^ tx_on_oscillator, reference_lost ^ (^pll_locked), ^clock_present,
                                   ^toggles ^ rx_left_reset ^ (^counters) ^ (^expected_number) ^ session_bound};

endmodule
