module clock_reset #(
    parameter int WINDOW_BITS = 10,
    parameter int STEP_CYCLES = 8,
    parameter int LOCK_FILTER_CYCLES = 64,
    parameter int PLL_RESET_CYCLES = 125,
    parameter int LOCK_HOLDOFF_CYCLES = 125000,
    parameter int RELOCK_TIMEOUT_CYCLES = 2500000,
    parameter int NEW_ORIGIN_CYCLES = 1152000
) (
    input  logic       board_reset_n,
    input  logic       eth_clk,

    input  logic       ref_clk,
    input  logic       core_clk,
    input  logic       rx_left_clk,
    input  logic       rx_right_clk,
    input  logic       tx_clk,
    input  logic       rgmii_rx_clk,

    input  logic       core_pll_lock,
    input  logic       tx_ref_pll_lock,
    input  logic       tx_osc_pll_lock,
    output logic       core_pll_reset,
    output logic       tx_ref_pll_reset,

    input  logic [31:0] image_marks,
    input  logic       core_marker,
    input  logic       tx_marker,

    output logic       rx_left_eclk_stop,
    output logic       rx_left_divider_reset,
    output logic       rx_left_divider_align,
    output logic       rx_right_eclk_stop,
    output logic       rx_right_divider_reset,
    output logic       rx_right_divider_align,
    input  logic [1:0] rx_slip_request,
    output logic [1:0] rx_slip_done,
    output logic       tx_eclk_stop,
    output logic       tx_divider_reset,
    output logic       tx_divider_align,
    output logic       tx_clock_select,

    input  logic [4:0] reset_request,

    output logic       eth_reset,
    output logic       core_reset,
    output logic       rx_left_reset,
    output logic       rx_right_reset,
    output logic       tx_reset,
    output logic       rgmii_rx_reset,

    output logic       tx_idle,

    output logic [3:0] clock_present,
    output logic [3:0][WINDOW_BITS:0] clock_counts,
    output logic [2:0] pll_locked,
    output logic       tx_on_oscillator,
    output logic       reference_lost,
    output logic       unchecked_run
);

    localparam int REQUEST_CORE = 0;
    localparam int REQUEST_RX_LEFT = 1;
    localparam int REQUEST_RX_RIGHT = 2;
    localparam int REQUEST_TX = 3;
    localparam int REQUEST_RGMII_RX = 4;

    // monitor windows: edges of the monitored clock divided by 16, with one eighth either side
    localparam int DIVIDER_BITS = 4;
    localparam int COUNT_BITS = WINDOW_BITS + 1;
    localparam int ETH_KHZ = 125000;
    localparam int REF_EXPECTED = 250000 * (2 ** WINDOW_BITS) / (ETH_KHZ * (2 ** DIVIDER_BITS));
    localparam int RX_EXPECTED = 150000 * (2 ** WINDOW_BITS) / (ETH_KHZ * (2 ** DIVIDER_BITS));
    localparam int RGMII_EXPECTED = 125000 * (2 ** WINDOW_BITS) / (ETH_KHZ * (2 ** DIVIDER_BITS));

    // pauses: three intervals of the divided bit without a change
    localparam int REF_PAUSE = 3 * (2 ** (DIVIDER_BITS - 1)) * ETH_KHZ / 250000;
    localparam int RX_PAUSE = 3 * (2 ** (DIVIDER_BITS - 1)) * ETH_KHZ / 150000;

    // board reset
    reset_sync u_eth_reset (
        .clk       (eth_clk),
        .reset_in  (!board_reset_n),
        .reset_out (eth_reset)
    );

    // monitor window
    logic [WINDOW_BITS-1:0] window;
    logic window_end;

    always_ff @(posedge eth_clk or posedge eth_reset) begin
        if (eth_reset)
            window <= '0;
        else
            window <= window + 1'b1;
    end

    assign window_end = window == '1;

    // clock monitors
    logic ref_present, rx_left_present, rx_right_present, rgmii_present;
    logic ref_paused, rx_left_paused, rx_right_paused;
    logic ref_monitor_reset, rx_left_monitor_reset, rx_right_monitor_reset, rgmii_monitor_reset;
    logic [COUNT_BITS-1:0] ref_count, rx_left_count, rx_right_count, rgmii_count;

    reset_sync u_ref_monitor_reset (.clk(ref_clk), .reset_in(eth_reset), .reset_out(ref_monitor_reset));
    reset_sync u_rx_left_monitor_reset (.clk(rx_left_clk), .reset_in(eth_reset), .reset_out(rx_left_monitor_reset));
    reset_sync u_rx_right_monitor_reset (.clk(rx_right_clk), .reset_in(eth_reset), .reset_out(rx_right_monitor_reset));
    reset_sync u_rgmii_monitor_reset (.clk(rgmii_rx_clk), .reset_in(eth_reset), .reset_out(rgmii_monitor_reset));

    clock_monitor #(
        .DIVIDER_BITS(DIVIDER_BITS), .COUNT_BITS(COUNT_BITS),
        .LOW_COUNT(REF_EXPECTED * 7 / 8), .HIGH_COUNT(REF_EXPECTED * 9 / 8 + 1), .PAUSE_CYCLES(REF_PAUSE)
    ) u_ref_monitor (
        .monitored_clk(ref_clk), .monitored_reset(ref_monitor_reset), .eth_clk, .eth_reset, .window_end,
        .present(ref_present), .paused(ref_paused), .last_count(ref_count)
    );

    clock_monitor #(
        .DIVIDER_BITS(DIVIDER_BITS), .COUNT_BITS(COUNT_BITS),
        .LOW_COUNT(RX_EXPECTED * 7 / 8), .HIGH_COUNT(RX_EXPECTED * 9 / 8 + 1), .PAUSE_CYCLES(RX_PAUSE)
    ) u_rx_left_monitor (
        .monitored_clk(rx_left_clk), .monitored_reset(rx_left_monitor_reset), .eth_clk, .eth_reset, .window_end,
        .present(rx_left_present), .paused(rx_left_paused), .last_count(rx_left_count)
    );

    clock_monitor #(
        .DIVIDER_BITS(DIVIDER_BITS), .COUNT_BITS(COUNT_BITS),
        .LOW_COUNT(RX_EXPECTED * 7 / 8), .HIGH_COUNT(RX_EXPECTED * 9 / 8 + 1), .PAUSE_CYCLES(RX_PAUSE)
    ) u_rx_right_monitor (
        .monitored_clk(rx_right_clk), .monitored_reset(rx_right_monitor_reset), .eth_clk, .eth_reset, .window_end,
        .present(rx_right_present), .paused(rx_right_paused), .last_count(rx_right_count)
    );

    /* verilator lint_off PINCONNECTEMPTY */
    clock_monitor #(
        .DIVIDER_BITS(DIVIDER_BITS), .COUNT_BITS(COUNT_BITS),
        .LOW_COUNT(RGMII_EXPECTED * 7 / 8), .HIGH_COUNT(RGMII_EXPECTED * 9 / 8 + 1)
    ) u_rgmii_monitor (
        .monitored_clk(rgmii_rx_clk), .monitored_reset(rgmii_monitor_reset), .eth_clk, .eth_reset, .window_end,
        .present(rgmii_present), .paused(), .last_count(rgmii_count)
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // pll locks: a lock counts after LOCK_FILTER_CYCLES high cycles and is lost at once
    localparam int FILTER_BITS = $clog2(LOCK_FILTER_CYCLES + 1);

    logic [2:0] lock_synced;
    logic [2:0] lock_filtered;

    sync_level #(.WIDTH(3)) u_lock_sync (
        .clk       (eth_clk),
        .reset     (eth_reset),
        .level_in  ({tx_osc_pll_lock, tx_ref_pll_lock, core_pll_lock}),
        .level_out (lock_synced)
    );

    for (genvar pll = 0; pll < 3; pll++) begin : g_lock
        logic [FILTER_BITS-1:0] age;
        logic filtered;

        always_ff @(posedge eth_clk or posedge eth_reset) begin
            if (eth_reset) begin
                age <= '0;
                filtered <= 1'b0;
            end else if (!lock_synced[pll]) begin
                age <= '0;
                filtered <= 1'b0;
            end else if (age != FILTER_BITS'(LOCK_FILTER_CYCLES)) begin
                age <= age + 1'b1;
            end else begin
                filtered <= 1'b1;
            end
        end

        assign lock_filtered[pll] = filtered;
    end

    logic core_locked, tx_ref_locked, tx_osc_locked;

    assign core_locked = lock_filtered[0];
    assign tx_ref_locked = lock_filtered[1];
    assign tx_osc_locked = lock_filtered[2];

    // lock phases against the image grid
    logic core_phase_right, core_phase_wrong, tx_phase_right, tx_phase_wrong, tx_divider_wrong;
    logic phases_measured_right, wanted_phases_known;
    logic reference_lost_hold;
    logic ref_present_last;
    logic reference_grid_hold;
    logic [1:0] side_grid_hold;
    logic learn;

    // only a reference that was present and went missing, or paused, clears the grid, never a board reset
    always_ff @(posedge eth_clk or posedge eth_reset) begin
        if (eth_reset) begin
            ref_present_last <= 1'b0;
            reference_lost_hold <= 1'b0;
            reference_grid_hold <= 1'b0;
        end else begin
            ref_present_last <= ref_present;
            if (ref_present_last && !ref_present)
                reference_lost_hold <= 1'b1;
            else if (ref_present)
                reference_lost_hold <= 1'b0;
            reference_grid_hold <= reference_lost_hold || ref_paused;
        end
    end

    lock_phase_check #(.NEW_ORIGIN_CYCLES(NEW_ORIGIN_CYCLES)) u_phase_check (
        .eth_clk, .eth_reset, .learn, .reference_grid_hold, .side_grid_hold,
        .rx_left_clk, .rx_right_clk, .image_marks,
        .ref_clk, .core_marker, .tx_marker, .tx_clk,
        .core_right(core_phase_right), .core_wrong(core_phase_wrong),
        .tx_right(tx_phase_right), .tx_wrong(tx_phase_wrong), .divider_wrong(tx_divider_wrong),
        .measured_right(phases_measured_right), .wanted_known(wanted_phases_known)
    );

    // reference supervisor
    typedef enum logic [2:0] {
        LOST,
        PLL_RESET,
        RELOCK,
        SWITCH_BACK,
        RUN
    } supervisor_t;

    localparam int TIMER_BITS = $clog2(RELOCK_TIMEOUT_CYCLES + 1);
    localparam int RESTART_BITS = $clog2(PLL_RESET_CYCLES + 1);

    supervisor_t supervisor;
    logic [TIMER_BITS-1:0] timer;
    logic [TIMER_BITS-1:0] settled;
    logic [RESTART_BITS-1:0] core_restart, tx_restart;
    logic reference_good;
    logic phases_right;
    logic tx_running;
    logic tx_select_request;
    logic unchecked;
    logic unchecked_wrong;

    assign reference_good = ref_present && core_locked && tx_ref_locked;
    assign phases_right = core_phase_right && tx_phase_right && !core_pll_reset && !tx_ref_pll_reset;
    assign unchecked_wrong = unchecked && (core_phase_wrong || tx_phase_wrong);

    always_ff @(posedge eth_clk or posedge eth_reset) begin
        if (eth_reset) begin
            supervisor <= LOST;
            timer <= '0;
            settled <= '0;
            core_restart <= '0;
            tx_restart <= '0;
            core_pll_reset <= 1'b1;
            tx_ref_pll_reset <= 1'b1;
            unchecked <= 1'b0;
        end else begin
            timer <= timer + 1'b1;
            core_restart <= core_pll_reset ? core_restart + 1'b1 : '0;
            tx_restart <= tx_ref_pll_reset ? tx_restart + 1'b1 : '0;
            case (supervisor)
                LOST: begin
                    // The transmit PLL on the reference keeps running until the bridge has moved
                    // to the oscillator. Its ECLKSYNCB takes STOP on edges of the selected clock,
                    // so an earlier reset would leave the edge clock running through the switch.
                    core_pll_reset <= 1'b1;
                    if (tx_clock_select)
                        tx_ref_pll_reset <= 1'b1;
                    timer <= '0;
                    unchecked <= 1'b0;
                    if (ref_present)
                        supervisor <= PLL_RESET;
                end
                PLL_RESET: begin
                    tx_ref_pll_reset <= 1'b1;
                    if (!ref_present) begin
                        supervisor <= LOST;
                    end else if (timer == TIMER_BITS'(PLL_RESET_CYCLES - 1)) begin
                        supervisor <= RELOCK;
                        core_pll_reset <= 1'b0;
                        tx_ref_pll_reset <= 1'b0;
                        timer <= '0;
                        settled <= '0;
                    end
                end
                RELOCK: begin
                    settled <= reference_good && phases_right ? settled + 1'b1 : '0;
                    if (!ref_present) begin
                        supervisor <= LOST;
                    end else if (settled == TIMER_BITS'(LOCK_HOLDOFF_CYCLES - 1)) begin
                        // Phases that no side grid could measure counted as right. The run is then
                        // checked once the grid is back, and left for a new relock if a phase is wrong.
                        supervisor <= SWITCH_BACK;
                        unchecked <= wanted_phases_known && !phases_measured_right;
                    end else if (timer == TIMER_BITS'(RELOCK_TIMEOUT_CYCLES - 1)) begin
                        // a PLL that has not locked by now is reset and tried again
                        supervisor <= PLL_RESET;
                        core_pll_reset <= 1'b1;
                        tx_ref_pll_reset <= 1'b1;
                        timer <= '0;
                    end else begin
                        // a PLL locked on the wrong phase is restarted alone, and the timeout counts from the restart
                        if (core_pll_reset) begin
                            if (core_restart == RESTART_BITS'(PLL_RESET_CYCLES - 1))
                                core_pll_reset <= 1'b0;
                        end else if (core_locked && core_phase_wrong) begin
                            core_pll_reset <= 1'b1;
                            timer <= '0;
                        end
                        if (tx_ref_pll_reset) begin
                            if (tx_restart == RESTART_BITS'(PLL_RESET_CYCLES - 1))
                                tx_ref_pll_reset <= 1'b0;
                        end else if (tx_ref_locked && tx_phase_wrong) begin
                            tx_ref_pll_reset <= 1'b1;
                            timer <= '0;
                        end
                    end
                end
                SWITCH_BACK: begin
                    if (phases_measured_right)
                        unchecked <= 1'b0;
                    if (!reference_good || ref_paused || unchecked_wrong)
                        supervisor <= LOST;
                    else if (tx_running && !tx_clock_select)
                        supervisor <= RUN;
                end
                RUN: begin
                    if (phases_measured_right)
                        unchecked <= 1'b0;
                    // the PLL input dividers count reference edges, so a pause moves them even when the locks hold
                    if (!reference_good || ref_paused || unchecked_wrong)
                        supervisor <= LOST;
                end
                default: supervisor <= LOST;
            endcase
        end
    end

    assign learn = supervisor == RUN;

    assign tx_select_request = supervisor != SWITCH_BACK && supervisor != RUN;

    // edge clocks
    logic rx_left_hold_eclk, rx_right_hold_eclk, tx_hold_eclk;
    logic tx_source_ok;

    // the receive edge clocks have no bridge and the transmit one takes no slip request, so
    // those outputs stay open
    /* verilator lint_off PINCONNECTEMPTY */
    edge_clock_control #(.STEP_CYCLES(STEP_CYCLES)) u_rx_left_eclk (
        .eth_clk, .eth_reset, .source_ok(rx_left_present), .select_request(1'b0),
        .divider_check(1'b0), .divider_wrong(1'b0), .slip_request(rx_slip_request[0]),
        .eclk_stop(rx_left_eclk_stop), .divider_reset(rx_left_divider_reset), .divider_align(rx_left_divider_align),
        .select(), .domain_hold(rx_left_hold_eclk), .running(), .slip_done(rx_slip_done[0])
    );

    edge_clock_control #(.STEP_CYCLES(STEP_CYCLES)) u_rx_right_eclk (
        .eth_clk, .eth_reset, .source_ok(rx_right_present), .select_request(1'b0),
        .divider_check(1'b0), .divider_wrong(1'b0), .slip_request(rx_slip_request[1]),
        .eclk_stop(rx_right_eclk_stop), .divider_reset(rx_right_divider_reset), .divider_align(rx_right_divider_align),
        .select(), .domain_hold(rx_right_hold_eclk), .running(), .slip_done(rx_slip_done[1])
    );

    assign tx_source_ok = tx_select_request ? tx_osc_locked : tx_ref_locked;

    // on the reference PLL the transmit divider must start on the wanted edge-clock edge
    edge_clock_control #(.STEP_CYCLES(STEP_CYCLES)) u_tx_eclk (
        .eth_clk, .eth_reset, .source_ok(tx_source_ok), .select_request(tx_select_request),
        .divider_check(!tx_clock_select), .divider_wrong(tx_divider_wrong), .slip_request(1'b0),
        .eclk_stop(tx_eclk_stop), .divider_reset(tx_divider_reset), .divider_align(tx_divider_align),
        .select(tx_clock_select),
        .domain_hold(tx_hold_eclk), .running(tx_running), .slip_done()
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // domain resets: asserted at once, released on the domain's own clock
    logic core_hold, rx_left_hold, rx_right_hold, tx_hold, rgmii_hold;
    logic tx_idle_request;

    always_ff @(posedge eth_clk or posedge eth_reset) begin
        if (eth_reset) begin
            core_hold <= 1'b1;
            rx_left_hold <= 1'b1;
            rx_right_hold <= 1'b1;
            tx_hold <= 1'b1;
            rgmii_hold <= 1'b1;
            side_grid_hold <= 2'b11;
            tx_idle_request <= 1'b1;
        end else begin
            core_hold <= supervisor != RUN || !reference_good || reset_request[REQUEST_CORE];
            rx_left_hold <= rx_left_hold_eclk || !rx_left_present || reset_request[REQUEST_RX_LEFT];
            rx_right_hold <= rx_right_hold_eclk || !rx_right_present || reset_request[REQUEST_RX_RIGHT];
            tx_hold <= tx_hold_eclk || !tx_source_ok || reset_request[REQUEST_TX];
            rgmii_hold <= !rgmii_present || reset_request[REQUEST_RGMII_RX];
            // the image grid of a side is also cleared by a pause too short for the monitor
            side_grid_hold[0] <= rx_left_hold_eclk || !rx_left_present || reset_request[REQUEST_RX_LEFT] || rx_left_paused;
            side_grid_hold[1] <= rx_right_hold_eclk || !rx_right_present || reset_request[REQUEST_RX_RIGHT] || rx_right_paused;
            tx_idle_request <= supervisor != RUN;
        end
    end

    reset_sync u_core_reset (.clk(core_clk), .reset_in(core_hold), .reset_out(core_reset));
    reset_sync u_rx_left_reset (.clk(rx_left_clk), .reset_in(rx_left_hold), .reset_out(rx_left_reset));
    reset_sync u_rx_right_reset (.clk(rx_right_clk), .reset_in(rx_right_hold), .reset_out(rx_right_reset));
    reset_sync u_tx_reset (.clk(tx_clk), .reset_in(tx_hold), .reset_out(tx_reset));
    reset_sync u_rgmii_reset (.clk(rgmii_rx_clk), .reset_in(rgmii_hold), .reset_out(rgmii_rx_reset));

    // transmit idle, held while the reference is missing and until the transmit clock is back on it
    sync_level #(.RESET_VALUE(1'b1)) u_tx_idle_sync (
        .clk       (tx_clk),
        .reset     (tx_reset),
        .level_in  (tx_idle_request),
        .level_out (tx_idle)
    );

    // status
    assign clock_present = {rgmii_present, rx_right_present, rx_left_present, ref_present};
    assign clock_counts = {rgmii_count, rx_right_count, rx_left_count, ref_count};
    assign pll_locked = {tx_osc_locked, tx_ref_locked, core_locked};
    assign tx_on_oscillator = tx_clock_select;
    assign reference_lost = supervisor != RUN;
    assign unchecked_run = unchecked;

endmodule
