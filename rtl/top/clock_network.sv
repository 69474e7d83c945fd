module clock_network #(
    parameter int WINDOW_BITS = 10,
    parameter int STEP_CYCLES = 8,
    parameter int LOCK_FILTER_CYCLES = 64,
    parameter int PLL_RESET_CYCLES = 125,
    parameter int LOCK_HOLDOFF_CYCLES = 125000,
    parameter int RELOCK_TIMEOUT_CYCLES = 2500000,
    parameter int NEW_ORIGIN_CYCLES = 1152000
) (
    input  logic                     ref_clk,
    input  logic                     osc_clk,
    input  logic                     rx_left_fwd_clk,
    input  logic                     rx_right_fwd_clk,
    input  logic                     rgmii_rxc,
    input  logic                     board_reset_n,
    input  logic [4:0]               reset_request,
    input  logic [31:0]              image_marks,
    input  logic [1:0]               rx_slip_request,

    output logic                     core_clk,
    output logic                     rx_left_clk,
    output logic                     rx_right_clk,
    output logic                     tx_clk,
    output logic                     eth_clk,
    output logic                     rgmii_rx_clk,
    output logic                     rx_left_eclk,
    output logic                     rx_right_eclk,
    output logic                     tx_eclk,

    output logic                     eth_reset,
    output logic                     core_reset,
    output logic                     rx_left_reset,
    output logic                     rx_right_reset,
    output logic                     tx_reset,
    output logic                     rgmii_rx_reset,
    output logic                     rx_left_gear_reset,
    output logic                     rx_right_gear_reset,
    output logic                     tx_gear_reset,
    output logic [1:0]               rx_slip_done,

    output logic                     tx_idle,
    output logic [3:0]               clock_present,
    output logic [3:0][WINDOW_BITS:0] clock_counts,
    output logic [2:0]               pll_locked,
    output logic                     tx_on_oscillator,
    output logic                     reference_lost,
    output logic                     unchecked_run
);

    logic ref_global;
    logic core_pll_clk, core_pll_lock, core_pll_reset, core_feedback, core_marker;
    logic tx_ref_pll_clk, tx_ref_pll_lock, tx_ref_pll_reset, tx_ref_feedback, tx_marker;
    logic tx_osc_pll_clk, tx_osc_pll_lock, tx_osc_feedback;

    logic rx_left_eclk_stop, rx_left_divider_reset, rx_left_divider_align, rx_left_divided;
    logic rx_right_eclk_stop, rx_right_divider_reset, rx_right_divider_align, rx_right_divided;
    logic tx_eclk_stop, tx_divider_reset, tx_divider_align, tx_clock_select, tx_bridge_clk, tx_divided;

    // the reference reaches the core PLL through the clock tree, since its pin feeds only the lower-left PLL directly
    DCCA u_ref_dcc (.CLKI(ref_clk), .CE(1'b1), .CLKO(ref_global));

    // unused PLL outputs stay open
    /* verilator lint_off PINCONNECTEMPTY */

    // The marker outputs run at the comparison rate, 1.5 VCO cycles (core) or 1.25 (transmit)
    // late, so each rising edge lies about halfway between two reference edges and marks the
    // edge that the input divider started on.

    // core PLL: 250 MHz x 3 / 8, VCO 750 MHz; marker 31.25 MHz, 2.0 ns late
    (* BEL = "X124/Y94/EHXPLL_LR" *)
    EHXPLLL #(
        .CLKI_DIV(8), .CLKFB_DIV(3), .CLKOP_DIV(8), .CLKOP_CPHASE(7), .CLKOP_ENABLE("ENABLED"),
        .CLKOS2_DIV(24), .CLKOS2_CPHASE(24), .CLKOS2_FPHASE(4), .CLKOS2_ENABLE("ENABLED"),
        .FEEDBK_PATH("INT_OP"), .PLLRST_ENA("ENABLED")
    ) u_core_pll (
        .CLKI(ref_global), .CLKFB(core_feedback), .RST(core_pll_reset), .STDBY(1'b0),
        .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0), .PHASELOADREG(1'b0),
        .PLLWAKESYNC(1'b0), .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
        .CLKOP(core_pll_clk), .CLKOS(), .CLKOS2(core_marker), .CLKOS3(), .LOCK(core_pll_lock), .INTLOCK(), .REFCLK(),
        .CLKINTFB(core_feedback)
    );

    // transmit PLL on the reference: 250 MHz x 6 / 5, VCO 600 MHz; marker 50 MHz, 2.08 ns late
    (* BEL = "X2/Y94/EHXPLL_LL" *)
    EHXPLLL #(
        .CLKI_DIV(5), .CLKFB_DIV(6), .CLKOP_DIV(2), .CLKOP_CPHASE(1), .CLKOP_ENABLE("ENABLED"),
        .CLKOS2_DIV(12), .CLKOS2_CPHASE(12), .CLKOS2_FPHASE(2), .CLKOS2_ENABLE("ENABLED"),
        .FEEDBK_PATH("INT_OP"), .PLLRST_ENA("ENABLED")
    ) u_tx_ref_pll (
        .CLKI(ref_clk), .CLKFB(tx_ref_feedback), .RST(tx_ref_pll_reset), .STDBY(1'b0),
        .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0), .PHASELOADREG(1'b0),
        .PLLWAKESYNC(1'b0), .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
        .CLKOP(tx_ref_pll_clk), .CLKOS(), .CLKOS2(tx_marker), .CLKOS3(), .LOCK(tx_ref_pll_lock), .INTLOCK(), .REFCLK(),
        .CLKINTFB(tx_ref_feedback)
    );

    // transmit PLL on the oscillator: 125 MHz x 12 / 5, VCO 600 MHz
    (* BEL = "X1/Y4/EHXPLL_UL" *)
    EHXPLLL #(
        .CLKI_DIV(5), .CLKFB_DIV(12), .CLKOP_DIV(2), .CLKOP_CPHASE(1), .CLKOP_ENABLE("ENABLED"),
        .FEEDBK_PATH("INT_OP")
    ) u_tx_osc_pll (
        .CLKI(osc_clk), .CLKFB(tx_osc_feedback), .RST(1'b0), .STDBY(1'b0),
        .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0), .PHASELOADREG(1'b0),
        .PLLWAKESYNC(1'b0), .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
        .CLKOP(tx_osc_pll_clk), .CLKOS(), .CLKOS2(), .CLKOS3(), .LOCK(tx_osc_pll_lock), .INTLOCK(), .REFCLK(),
        .CLKINTFB(tx_osc_feedback)
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // receive edge clocks, one per side
    ECLKSYNCB u_rx_left_sync (.ECLKI(rx_left_fwd_clk), .STOP(rx_left_eclk_stop), .ECLKO(rx_left_eclk));
    CLKDIVF #(.DIV("2.0")) u_rx_left_div (
        .CLKI(rx_left_eclk), .RST(rx_left_divider_reset), .ALIGNWD(rx_left_divider_align), .CDIVX(rx_left_divided)
    );
    ECLKSYNCB u_rx_right_sync (.ECLKI(rx_right_fwd_clk), .STOP(rx_right_eclk_stop), .ECLKO(rx_right_eclk));
    CLKDIVF #(.DIV("2.0")) u_rx_right_div (
        .CLKI(rx_right_eclk), .RST(rx_right_divider_reset), .ALIGNWD(rx_right_divider_align), .CDIVX(rx_right_divided)
    );

    // transmit edge clock: SEL 0 is the reference PLL, 1 the oscillator PLL
    ECLKBRIDGECS u_tx_bridge (.CLK0(tx_ref_pll_clk), .CLK1(tx_osc_pll_clk), .SEL(tx_clock_select), .ECSOUT(tx_bridge_clk));
    ECLKSYNCB u_tx_sync (.ECLKI(tx_bridge_clk), .STOP(tx_eclk_stop), .ECLKO(tx_eclk));
    CLKDIVF #(.DIV("2.0")) u_tx_div (
        .CLKI(tx_eclk), .RST(tx_divider_reset), .ALIGNWD(tx_divider_align), .CDIVX(tx_divided)
    );

    // global clocks
    DCCA u_core_dcc (.CLKI(core_pll_clk), .CE(1'b1), .CLKO(core_clk));
    DCCA u_rx_left_dcc (.CLKI(rx_left_divided), .CE(1'b1), .CLKO(rx_left_clk));
    DCCA u_rx_right_dcc (.CLKI(rx_right_divided), .CE(1'b1), .CLKO(rx_right_clk));
    DCCA u_tx_dcc (.CLKI(tx_divided), .CE(1'b1), .CLKO(tx_clk));
    DCCA u_eth_dcc (.CLKI(osc_clk), .CE(1'b1), .CLKO(eth_clk));
    DCCA u_rgmii_dcc (.CLKI(rgmii_rxc), .CE(1'b1), .CLKO(rgmii_rx_clk));

    // monitors, lock handling and resets
    clock_reset #(
        .WINDOW_BITS(WINDOW_BITS), .STEP_CYCLES(STEP_CYCLES), .LOCK_FILTER_CYCLES(LOCK_FILTER_CYCLES),
        .PLL_RESET_CYCLES(PLL_RESET_CYCLES), .LOCK_HOLDOFF_CYCLES(LOCK_HOLDOFF_CYCLES),
        .RELOCK_TIMEOUT_CYCLES(RELOCK_TIMEOUT_CYCLES), .NEW_ORIGIN_CYCLES(NEW_ORIGIN_CYCLES)
    ) u_clock_reset (
        .board_reset_n, .eth_clk,
        .ref_clk(ref_global), .core_clk, .rx_left_clk, .rx_right_clk, .tx_clk, .rgmii_rx_clk,
        .core_pll_lock, .tx_ref_pll_lock, .tx_osc_pll_lock, .core_pll_reset, .tx_ref_pll_reset,
        .image_marks, .core_marker, .tx_marker,
        .rx_left_eclk_stop, .rx_left_divider_reset, .rx_left_divider_align,
        .rx_right_eclk_stop, .rx_right_divider_reset, .rx_right_divider_align, .rx_slip_request, .rx_slip_done,
        .tx_eclk_stop, .tx_divider_reset, .tx_divider_align, .tx_clock_select,
        .reset_request,
        .eth_reset, .core_reset, .rx_left_reset, .rx_right_reset, .tx_reset, .rgmii_rx_reset,
        .tx_idle, .clock_present, .clock_counts, .pll_locked, .tx_on_oscillator, .reference_lost, .unchecked_run
    );

    // the I/O registers restart with their divider
    assign rx_left_gear_reset = rx_left_divider_reset;
    assign rx_right_gear_reset = rx_right_divider_reset;
    assign tx_gear_reset = tx_divider_reset;

endmodule
