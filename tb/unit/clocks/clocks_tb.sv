`timescale 1ns / 1ps

// one clock domain as seen from inside: its reset must rise without a clock
// edge, fall only on an edge, and a register must take the first edge after it
module domain_probe #(
    parameter string NAME = "domain"
) (
    input  logic clk,
    input  logic reset
);

    int releases = 0;
    int assertions = 0;
    int first_cycles = 0;
    int errors = 0;
    realtime last_edge = -1.0;
    logic [7:0] count;
    int negedges_since_release = 0;

    always @(posedge clk)
        last_edge = $realtime;

    always @(posedge reset)
        assertions++;

    always @(negedge reset) begin
        releases++;
        negedges_since_release = 0;
        if ($realtime != last_edge) begin
            errors++;
            $display("%t: FAIL %s reset released between clock edges", $realtime, NAME);
        end
    end

    always_ff @(posedge clk or posedge reset) begin
        if (reset)
            count <= '0;
        else if (count != 8'hff)
            count <= count + 1'b1;
    end

    // first negedge after release: nothing taken yet; second: the first edge was taken
    always @(negedge clk) begin
        if (!reset) begin
            negedges_since_release++;
            if (negedges_since_release == 1 && count != 8'd0) begin
                errors++;
                $display("%t: FAIL %s register moved before the first edge after reset", $realtime, NAME);
            end
            if (negedges_since_release == 2) begin
                if (count == 8'd1) begin
                    first_cycles++;
                end else begin
                    errors++;
                    $display("%t: FAIL %s register missed the first edge after reset (%0d)", $realtime, NAME, count);
                end
            end
        end
    end

endmodule

// pulse width check of a clock
module pulse_check #(
    parameter string NAME = "clock",
    parameter real MINIMUM_NS = 1.0
) (
    input logic clk
);

    int errors = 0;
    int edges = 0;
    realtime last = -1.0;

    always @(clk) begin
        if (last >= 0.0 && $realtime - last < MINIMUM_NS && $realtime - last > 0.0) begin
            errors++;
            $display("%t: FAIL %s pulse of %0.3f ns", $realtime, NAME, $realtime - last);
        end
        last = $realtime;
        edges++;
    end

endmodule

module clocks_tb;

    localparam int DOMAINS = 6;
    // the design's monitor window, so that pauses of a few hundred ns pass under it
    localparam int WINDOW_BITS = 10;
    localparam real WINDOW_NS = real'(2 ** WINDOW_BITS) * 8.0;

    // board clocks, each gated from a free-running source so that its phase survives a stop
    logic ref_raw = 1'b0, osc_raw = 1'b0, left_raw = 1'b0, right_raw = 1'b0, rgmii_raw = 1'b0;
    bit   ref_on = 1'b1, left_on = 1'b1, right_on = 1'b1, rgmii_on = 1'b1;
    logic ref_clk, osc_clk, rx_left_fwd_clk, rx_right_fwd_clk, rgmii_rxc;

    always #2.0 ref_raw = ~ref_raw;
    always #4.0 osc_raw = ~osc_raw;
    // the forwarded clocks are locked to the reference, so their edges are placed on absolute times
    initial begin
        for (longint half = 1; ; half++) begin
            #(real'(half) * 5.0 / 3.0 - $realtime);
            left_raw = ~left_raw;
            right_raw = ~right_raw;
        end
    end
    always #4.0 rgmii_raw = ~rgmii_raw;

    // a clock stops and starts only while low, so the stimulus itself has no runt pulse
    logic ref_gate = 1'b1, left_gate = 1'b1, right_gate = 1'b1, rgmii_gate = 1'b1;

    always @(negedge ref_raw) ref_gate <= ref_on;
    always @(negedge left_raw) left_gate <= left_on;
    always @(negedge right_raw) right_gate <= right_on;
    always @(negedge rgmii_raw) rgmii_gate <= rgmii_on;

    assign ref_clk = ref_raw & ref_gate;
    assign osc_clk = osc_raw;
    assign rx_left_fwd_clk = left_raw & left_gate;
    assign rx_right_fwd_clk = right_raw & right_gate;
    assign rgmii_rxc = rgmii_raw & rgmii_gate;

    logic       board_reset_n = 1'b0;
    logic [4:0] reset_request = '0;
    logic [31:0] image_marks = '0;

    logic core_clk, rx_left_clk, rx_right_clk, tx_clk, eth_clk, rgmii_rx_clk;
    logic rx_left_eclk, rx_right_eclk, tx_eclk;
    logic eth_reset, core_reset, rx_left_reset, rx_right_reset, tx_reset, rgmii_rx_reset;
    logic rx_left_gear_reset, rx_right_gear_reset, tx_gear_reset;
    logic tx_idle;
    logic [3:0] clock_present;
    logic [3:0][WINDOW_BITS:0] clock_counts;
    logic [2:0] pll_locked;
    logic tx_on_oscillator, reference_lost;

    clock_network #(
        .WINDOW_BITS(WINDOW_BITS), .STEP_CYCLES(4), .LOCK_FILTER_CYCLES(16), .PLL_RESET_CYCLES(16),
        .LOCK_HOLDOFF_CYCLES(200), .RELOCK_TIMEOUT_CYCLES(20000)
`ifndef ANCHOR_LANE_ONLY
        , .NEW_ORIGIN_CYCLES(2880)
`endif
    ) dut (
        .ref_clk, .osc_clk, .rx_left_fwd_clk, .rx_right_fwd_clk, .rgmii_rxc, .board_reset_n, .reset_request,
`ifdef ANCHOR_LANE_ONLY
        .image_mark(image_marks[0]),
`else
        .image_marks, .rx_slip_request(2'b00), .rx_slip_done(),
`endif
        .core_clk, .rx_left_clk, .rx_right_clk, .tx_clk, .eth_clk, .rgmii_rx_clk,
        .rx_left_eclk, .rx_right_eclk, .tx_eclk,
        .eth_reset, .core_reset, .rx_left_reset, .rx_right_reset, .tx_reset, .rgmii_rx_reset,
        .rx_left_gear_reset, .rx_right_gear_reset, .tx_gear_reset,
        .tx_idle, .clock_present, .clock_counts, .pll_locked, .tx_on_oscillator, .reference_lost, .unchecked_run()
    );

    // lane marks: a position-0 image every 6.4 us on each side's forwarded clock, at a skew of
    // 0 to 11 forwarded clock cycles a lane, taken into the receive domain as the lane would take it
    int   left_count = 0, right_count = 0;
    int   left_shift = 0;
    bit   [31:0] lane_on = '1;
    logic [31:0] mark_level = '0, mark_last = '0;

    function automatic int lane_skew(input int lane);
        return lane < 16 ? (lane * 7) % 12 : (lane * 5 + 3) % 12;
    endfunction

    always @(negedge left_raw) begin
        left_count = (left_count + 1) % 1920;
        for (int lane = 0; lane < 16; lane++)
            mark_level[lane] = lane_on[lane] && (left_count - lane_skew(lane) - left_shift + 1920) % 1920 < 4;
    end

    always @(negedge right_raw) begin
        right_count = (right_count + 1) % 1920;
        for (int lane = 16; lane < 32; lane++)
            mark_level[lane] = lane_on[lane] && (right_count - lane_skew(lane) + 1920) % 1920 < 4;
    end

    always @(posedge rx_left_clk) begin
        mark_last[15:0] <= mark_level[15:0];
        image_marks[15:0] <= mark_level[15:0] & ~mark_last[15:0];
    end

    always @(posedge rx_right_clk) begin
        mark_last[31:16] <= mark_level[31:16];
        image_marks[31:16] <= mark_level[31:16] & ~mark_last[31:16];
    end

    // domain probes, in the order of reset_request, then eth
    domain_probe #(.NAME("core")) p_core (.clk(core_clk), .reset(core_reset));
    domain_probe #(.NAME("rx_left")) p_rx_left (.clk(rx_left_clk), .reset(rx_left_reset));
    domain_probe #(.NAME("rx_right")) p_rx_right (.clk(rx_right_clk), .reset(rx_right_reset));
    domain_probe #(.NAME("tx")) p_tx (.clk(tx_clk), .reset(tx_reset));
    domain_probe #(.NAME("rgmii_rx")) p_rgmii (.clk(rgmii_rx_clk), .reset(rgmii_rx_reset));
    domain_probe #(.NAME("eth")) p_eth (.clk(eth_clk), .reset(eth_reset));

    pulse_check #(.NAME("tx_eclk"), .MINIMUM_NS(1.5)) c_tx_eclk (.clk(tx_eclk));
    pulse_check #(.NAME("tx_clk"), .MINIMUM_NS(3.2)) c_tx_clk (.clk(tx_clk));
    pulse_check #(.NAME("rx_left_eclk"), .MINIMUM_NS(1.5)) c_left_eclk (.clk(rx_left_eclk));
    pulse_check #(.NAME("rx_left_clk"), .MINIMUM_NS(3.2)) c_left_clk (.clk(rx_left_clk));
    pulse_check #(.NAME("core_clk"), .MINIMUM_NS(5.0)) c_core_clk (.clk(core_clk));

    // checks
    int passed = 0;
    int failed = 0;

    task automatic check(input bit condition, input string what);
        if (condition) begin
            passed++;
            $display("%t: pass %s", $realtime, what);
        end else begin
            failed++;
            $display("%t: FAIL %s", $realtime, what);
        end
    endtask

    function automatic int assertions_of(input int domain);
        case (domain)
            0: return p_core.assertions;
            1: return p_rx_left.assertions;
            2: return p_rx_right.assertions;
            3: return p_tx.assertions;
            4: return p_rgmii.assertions;
            default: return p_eth.assertions;
        endcase
    endfunction

    function automatic int releases_of(input int domain);
        case (domain)
            0: return p_core.releases;
            1: return p_rx_left.releases;
            2: return p_rx_right.releases;
            3: return p_tx.releases;
            4: return p_rgmii.releases;
            default: return p_eth.releases;
        endcase
    endfunction

    function automatic int first_cycles_of(input int domain);
        case (domain)
            0: return p_core.first_cycles;
            1: return p_rx_left.first_cycles;
            2: return p_rx_right.first_cycles;
            3: return p_tx.first_cycles;
            4: return p_rgmii.first_cycles;
            default: return p_eth.first_cycles;
        endcase
    endfunction

    function automatic logic reset_of(input int domain);
        case (domain)
            0: return core_reset;
            1: return rx_left_reset;
            2: return rx_right_reset;
            3: return tx_reset;
            4: return rgmii_rx_reset;
            default: return eth_reset;
        endcase
    endfunction

    function automatic logic all_out_of_reset();
        return !core_reset && !rx_left_reset && !rx_right_reset && !tx_reset && !rgmii_rx_reset && !eth_reset;
    endfunction

    // the edge clock behind the bridge must be stopped whenever the select moves
    always @(tx_on_oscillator) begin
        if (board_reset_n && !eth_reset && !dut.u_clock_reset.tx_eclk_stop) begin
            failed++;
            $display("%t: FAIL bridge select moved while the transmit edge clock ran", $realtime);
        end
    end

    // transmit idle whenever the transmit domain runs on the oscillator
    int idle_violations = 0;

    always @(posedge tx_clk) begin
        if (!tx_reset && tx_on_oscillator && !tx_idle)
            idle_violations++;
    end

    // clock phase on the image grid: reference edges fall at 2 ns + 4k ns, so the core clock
    // can take 8 places on a 4/3 ns grid; the transmit edge clock takes 5 places on a 2/3 ns
    // grid and its divider either edge, so the transmit clock takes 10
    int core_place, tx_place;

    task automatic report_phases(input string when);
        realtime core_edge, tx_edge;
        real core_grid, tx_grid;
        @(posedge core_clk);
        core_edge = $realtime;
        @(posedge tx_clk);
        tx_edge = $realtime;
        core_grid = (core_edge - 2.0) * 3.0 / 4.0;
        tx_grid = (tx_edge - 2.0) * 3.0 / 2.0;
        core_place = int'(longint'(core_grid) % 8);
        tx_place = int'(longint'(tx_grid) % 10);
        $display("%t: phase %s: core place %0d of 8, transmit place %0d of 10 (edges at %0.4f and %0.4f ns)",
                 $realtime, when, core_place, tx_place, core_edge, tx_edge);
        check(core_grid - real'(longint'(core_grid)) < 0.01 && real'(longint'(core_grid)) - core_grid < 0.01 &&
              tx_grid - real'(longint'(tx_grid)) < 0.01 && real'(longint'(tx_grid)) - tx_grid < 0.01,
              {"core and transmit clock edges on the grid of the reference ", when});
    endtask

    // restarts of a PLL locked on the wrong phase, and slips of the transmit divider
    int core_restarts = 0, tx_restarts = 0, divider_slips = 0;
    bit release_forced = 1'b0;

    always @(posedge dut.core_pll_reset) begin
        if (dut.u_clock_reset.supervisor == 3'd2) begin
            core_restarts++;
            if (release_forced)
                dut.u_core_pll.forced_grid_phase = -1;
        end
    end

    always @(posedge dut.tx_ref_pll_reset) begin
        if (dut.u_clock_reset.supervisor == 3'd2) begin
            tx_restarts++;
            if (release_forced)
                dut.u_tx_ref_pll.forced_grid_phase = -1;
        end
    end

    always @(posedge dut.tx_divider_align)
        divider_slips++;

    // left lane 0 stays silent, so the grid must come from the other lanes, unless +lane0_live
    // (the lock phase check of an earlier commit took its grid from that lane alone)
    initial begin
        if (!$test$plusargs("lane0_live"))
            lane_on[0] = 1'b0;
    end

    // monitor reports of missing clocks, to show that a pause passed under the window
    int ref_missing = 0, left_missing = 0;

    always @(negedge clock_present[0]) ref_missing++;
    always @(negedge clock_present[1]) left_missing++;

    // +skip_phase_check hides every wrong phase from the controller, which the checks must catch
    initial begin
        if ($test$plusargs("skip_phase_check")) begin
            $display("phase check results forced right");
            force dut.u_clock_reset.core_phase_wrong = 1'b0;
            force dut.u_clock_reset.core_phase_right = 1'b1;
            force dut.u_clock_reset.tx_phase_wrong = 1'b0;
            force dut.u_clock_reset.tx_phase_right = 1'b1;
            force dut.u_clock_reset.tx_divider_wrong = 1'b0;
        end
    end

    // moves of the left side mark in reference cycles, and unlearned left offsets
    int left_move = 0, left_unlearned = 0;
    longint ref_cycles = 0, left_mark_cycle = -1;

`ifndef ANCHOR_LANE_ONLY
    always @(posedge ref_clk) begin
        ref_cycles++;
        if (dut.u_clock_reset.u_phase_check.side_mark[0]) begin
            if (left_mark_cycle >= 0 && (ref_cycles - left_mark_cycle) % 320 != 0)
                left_move = int'((ref_cycles - left_mark_cycle + 160) % 320) - 160;
            left_mark_cycle = ref_cycles;
        end
    end

    always @(negedge dut.u_clock_reset.u_phase_check.side_learned[0]) left_unlearned++;
`endif

    int core_power_up, tx_power_up, core_grid_power_up, tx_grid_power_up;

    task automatic force_wrong_locks();
        dut.u_core_pll.forced_grid_phase = (core_grid_power_up + 3) % 8;
        dut.u_tx_ref_pll.forced_grid_phase = (tx_grid_power_up + 2) % 5;
        release_forced = 1'b1;
    endtask

    task automatic check_places(input string what);
        check(core_place == core_power_up && tx_place == tx_power_up,
              $sformatf("%s: relock lands on the places of power-up (core %0d and transmit %0d against %0d and %0d)",
                        what, core_place, tx_place, core_power_up, tx_power_up));
    endtask

    // the reference stopped until the link is idle, and the wait for the core release after it returns
    task automatic stop_reference();
        ref_on = 1'b0;
        wait_until_idle(3.0 * WINDOW_NS);
        #3000.0;
        ref_on = 1'b1;
        wait_until_released(0, 400000.0);
    endtask

    // one loss of the reference and its relock, which must land on the places of power-up
    task automatic lose_reference(input int relock, input int core_wanted, input int tx_wanted);
        int core_before, tx_before, slips_before;
        $display("%t: relock %0d", $realtime, relock);
        core_before = core_restarts;
        tx_before = tx_restarts;
        slips_before = divider_slips;
        ref_on = 1'b0;
        wait_until_idle(3.0 * WINDOW_NS);
        check(core_reset && reference_lost && tx_on_oscillator, $sformatf("relock %0d: core held, transmit on the oscillator", relock));
        #3000.0;
        ref_on = 1'b1;
        wait_until_released(0, 400000.0);
        check(!core_reset && !reference_lost && !tx_on_oscillator, $sformatf("relock %0d: core released on the reference", relock));
        report_phases($sformatf("after relock %0d", relock));
        check(core_place == core_wanted && tx_place == tx_wanted,
              $sformatf("relock %0d: core place %0d and transmit place %0d as at power-up (%0d and %0d)",
                        relock, core_place, tx_place, core_wanted, tx_wanted));
        $display("%t: relock %0d: %0d core and %0d transmit restarts, %0d divider slips", $realtime, relock,
                 core_restarts - core_before, tx_restarts - tx_before, divider_slips - slips_before);
    endtask

    int tx_edges_without_reference;
    realtime loss_time;
    int left_edges;
    int snapshot [DOMAINS];
    int released_before;
    int first_before;
    int missing_before;

    initial begin
        $timeformat(-9, 3, " ns", 0);
        #200.0;
        board_reset_n = 1'b1;

        // power-up
        wait_until_all_out_of_reset(200000.0);
        // a reduction instead of $isunknown, which Icarus 13 gets wrong on a concatenation
        check((^{core_reset, rx_left_reset, rx_right_reset, tx_reset, rgmii_rx_reset, eth_reset, tx_idle,
                           clock_present, pll_locked, tx_on_oscillator, reference_lost, rx_left_gear_reset,
                           rx_right_gear_reset, tx_gear_reset, dut.u_clock_reset.tx_eclk_stop}) !== 1'bx,
              "no unknown reset or control output after power-up");
        check(all_out_of_reset(), "every domain out of reset after power-up");
        check(clock_present == 4'hf, "every monitored clock present");
        check(pll_locked == 3'b111, "every PLL locked");
        check(!tx_on_oscillator && !reference_lost, "transmit clock on the reference PLL");
        repeat (4) @(posedge tx_clk);
        check(!tx_idle, "transmit idle released");
        for (int domain = 0; domain < DOMAINS; domain++)
            check(first_cycles_of(domain) == releases_of(domain) && releases_of(domain) > 0,
                  $sformatf("first cycle taken after each release of domain %0d", domain));
        report_phases("after power-up");
        core_power_up = core_place;
        tx_power_up = tx_place;
        core_grid_power_up = dut.u_core_pll.grid_phase;
        tx_grid_power_up = dut.u_tx_ref_pll.grid_phase;

        // the wanted phases are taken from the first run with an image grid
        wait_until_learned(50000.0);
        check(dut.u_clock_reset.u_phase_check.learned === 1'b1,
              lane_on[0] ? "lock phases learned once the image grid is set" : "lock phases learned with left lane 0 silent");

        // each domain's reset alone
        for (int domain = 0; domain < 5; domain++) begin
            for (int other = 0; other < DOMAINS; other++)
                snapshot[other] = assertions_of(other);
            released_before = releases_of(domain);
            first_before = first_cycles_of(domain);
            reset_request[domain] = 1'b1;
            #500.0;
            check(reset_of(domain), $sformatf("domain %0d in reset on request", domain));
            reset_request[domain] = 1'b0;
            wait_until_released(domain, 2000.0);
            #200.0;
            check(releases_of(domain) == released_before + 1 && first_cycles_of(domain) == first_before + 1,
                  $sformatf("domain %0d released once, first cycle taken", domain));
            for (int other = 0; other < DOMAINS; other++)
                if (other != domain)
                    check(assertions_of(other) == snapshot[other], $sformatf("domain %0d untouched by reset of %0d", other, domain));
        end
        check(!tx_idle, "transmit idle stays low after a transmit reset alone");

        // lost reference
        for (int other = 0; other < DOMAINS; other++)
            snapshot[other] = assertions_of(other);
        ref_on = 1'b0;
        loss_time = $realtime;
        wait_until_idle(3.0 * WINDOW_NS);
        // two monitor windows, then the switch and the idle crossing
        check($realtime - loss_time <= 2.0 * WINDOW_NS + 400.0,
              $sformatf("transmit idle %0.0f ns after the reference stopped", $realtime - loss_time));
        check(core_reset && reference_lost, "core held in reset without the reference");
        wait_until_released(3, 10000.0);
        check(tx_on_oscillator && !tx_reset, "transmit clock running on the oscillator PLL");
        repeat (4) @(posedge tx_clk);
        check(tx_idle, "transmit link told to send idle");
        tx_edges_without_reference = c_tx_clk.edges;
        #1000.0;
        tx_edges_without_reference = (c_tx_clk.edges - tx_edges_without_reference) / 2;
        check(tx_edges_without_reference >= 148 && tx_edges_without_reference <= 152,
              $sformatf("transmit clock at 150 MHz from the oscillator (%0d cycles in 1 us)", tx_edges_without_reference));
        check(assertions_of(1) == snapshot[1] && assertions_of(2) == snapshot[2] && assertions_of(4) == snapshot[4],
              "receive and RGMII domains untouched by the lost reference");
        #10000.0;
        check(core_reset, "core still in reset");

        // relock
        released_before = releases_of(0);
        ref_on = 1'b1;
        wait_until_released(0, 400000.0);
        check(!core_reset && !reference_lost, "core released after relock and hold-off");
        check(!tx_on_oscillator, "transmit clock back on the reference PLL");
        check(p_tx.releases > 0 && tx_switched_back_before_core(), "transmit clock switched back before the core was released");
        repeat (4) @(posedge tx_clk);
        check(!tx_idle, "transmit idle released after the switch back");
        check(releases_of(0) == released_before + 1, "core released once");
        report_phases("after relock");
        check(core_place == core_power_up && tx_place == tx_power_up,
              $sformatf("core place %0d and transmit place %0d as at power-up (%0d and %0d)",
                        core_place, tx_place, core_power_up, tx_power_up));

        // a relock whose first locks land on wrong phases, then relocks until the divider has slipped
        force_wrong_locks();
        tx_restarts = 0;
        core_restarts = 0;
        lose_reference(1, core_power_up, tx_power_up);
        check(core_restarts > 0 && tx_restarts > 0,
              $sformatf("both PLLs restarted after a lock on the wrong phase (%0d and %0d)", core_restarts, tx_restarts));
        for (int relock = 2; relock <= 8 && divider_slips == 0; relock++)
            lose_reference(relock, core_power_up, tx_power_up);
        check(divider_slips > 0, $sformatf("transmit divider slipped onto the wanted edge (%0d slips)", divider_slips));

        // the stops below restart the left divider, which can move the receive grid for a later relock
        // stopped left forwarded clock
        for (int other = 0; other < DOMAINS; other++)
            snapshot[other] = assertions_of(other);
        released_before = releases_of(1);
        left_on = 1'b0;
        #(2.5 * WINDOW_NS);
        check(rx_left_reset && !clock_present[1], "left domain held in reset while its clock is stopped");
        left_edges = c_left_clk.edges;
        #1000.0;
        check(c_left_clk.edges == left_edges, "left divided clock stopped");
        #5000.0;
        check(rx_left_reset, "left domain still in reset");
        left_on = 1'b1;
        wait_until_released(1, 4.0 * WINDOW_NS);
        #200.0;
        check(releases_of(1) == released_before + 1 && p_rx_left.first_cycles == released_before + 1,
              "left domain released after its clock returns, first cycle taken");
        for (int other = 0; other < DOMAINS; other++)
            if (other != 1)
                check(assertions_of(other) == snapshot[other], $sformatf("domain %0d untouched by the left clock stop", other));

        // stopped RGMII receive clock
        rgmii_on = 1'b0;
        #(2.5 * WINDOW_NS);
        check(rgmii_rx_reset && !clock_present[3], "RGMII receive domain held in reset while its clock is stopped");
        rgmii_on = 1'b1;
        wait_until_released(4, 4.0 * WINDOW_NS);
        check(!rgmii_rx_reset, "RGMII receive domain released after its clock returns");

        // a reference pause too short for the monitor; the locks drop and the supervisor relocks
        #(2.0 * WINDOW_NS);
        missing_before = ref_missing;
        force_wrong_locks();
        ref_on = 1'b0;
        #400.0;
        ref_on = 1'b1;
        wait_until_reset(0, 2.0 * WINDOW_NS);
        wait_until_released(0, 400000.0);
        check(ref_missing == missing_before, "premise: the reference pause of 400 ns passed under the monitor");
        check(!core_reset, "reference pause of 400 ns: relock completes");
        report_phases("after the reference pause");
        check_places("reference pause of 400 ns");

        // the same pause with both locks held through it, as a PLL may do; the supervisor must still relock
        #(2.0 * WINDOW_NS);
        missing_before = ref_missing;
        released_before = releases_of(0);
        force_wrong_locks();
        force dut.u_clock_reset.core_pll_lock = 1'b1;
        force dut.u_clock_reset.tx_ref_pll_lock = 1'b1;
        ref_on = 1'b0;
        #400.0;
        ref_on = 1'b1;
        wait_until_reset(0, 3000.0);
        release dut.u_clock_reset.core_pll_lock;
        release dut.u_clock_reset.tx_ref_pll_lock;
        wait_until_released(0, 400000.0);
        check(ref_missing == missing_before, "premise: the reference pause with the locks held passed under the monitor");
        check(releases_of(0) == released_before + 1, "reference pause with the locks held: core held and released again");
        report_phases("after the reference pause with the locks held");
        check_places("reference pause with the locks held");

        // a left forwarded clock pause too short for the monitor, then a relock
        missing_before = left_missing;
        released_before = releases_of(1);
        left_on = 1'b0;
        #500.0;
        left_on = 1'b1;
        #(3.0 * WINDOW_NS);
        check(left_missing == missing_before && releases_of(1) == released_before,
              "premise: the left forwarded clock pause of 500 ns passed under the monitor");
        force_wrong_locks();
        lose_reference(20, core_power_up, tx_power_up);
        check_places("forwarded clock pause of 500 ns");

        // every left mark one receive cycle later after a left pause, so the left side grid is set one
        // receive cycle off and its mark must update the left offset in the reference domain
        left_move = 0;
        left_unlearned = 0;
        left_on = 1'b0;
        left_shift = 2;
        #500.0;
        left_on = 1'b1;
        #(3.0 * WINDOW_NS);
        check(left_move == 2 || left_move == -2, $sformatf("premise: left mark moved by two reference cycles (%0d)", left_move));
        check(left_unlearned == 0 && dut.u_clock_reset.u_phase_check.grid_valid,
              $sformatf("left marks one receive cycle later: left offset updated, not unlearned (%0d unlearned)", left_unlearned));

        // the left side dead: the grid must come from the right side alone
        left_on = 1'b0;
        #(2.5 * WINDOW_NS);
        force_wrong_locks();
        stop_reference();
        check(!core_reset && rx_left_reset, "left side dead: relock completes");
        report_phases("after the relock with the left side dead");
        check_places("left side dead");
        left_on = 1'b1;
        wait_until_released(1, 4.0 * WINDOW_NS);
        #20000.0;

        // no live lane: both forwarded clocks stopped, then both running with every lane silent
        left_on = 1'b0;
        right_on = 1'b0;
        #(2.5 * WINDOW_NS);
        stop_reference();
        check(!core_reset && rx_left_reset && rx_right_reset, "no live lane, both forwarded clocks stopped: relock completes");
        lane_on = '0;
        left_on = 1'b1;
        right_on = 1'b1;
        wait_until_released(1, 4.0 * WINDOW_NS);
        wait_until_released(2, 4.0 * WINDOW_NS);
        #20000.0;
        stop_reference();
        check(!core_reset, "no live lane since both sides restarted: relock completes");
        lane_on = '1;
        lane_on[0] = $test$plusargs("lane0_live");

        #2000.0;
        check(all_out_of_reset(), "every domain out of reset at the end");
        check(idle_violations == 0, "no transmit cycle on the oscillator left without idle");
        check(p_core.errors + p_rx_left.errors + p_rx_right.errors + p_tx.errors + p_rgmii.errors + p_eth.errors == 0,
              "every release synchronous and every first cycle taken");
        check(c_tx_eclk.errors + c_tx_clk.errors + c_left_eclk.errors + c_left_clk.errors + c_core_clk.errors == 0,
              "no runt pulse on the edge clocks and divided clocks");

        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0)
            $fatal(1, "clock and reset test failed");
        $finish;
    end

    // time of the last transmit reset release and of the last core reset release
    realtime tx_release_time = 0.0, core_release_time = 0.0;

    always @(negedge tx_reset) tx_release_time = $realtime;
    always @(negedge core_reset) core_release_time = $realtime;

    function automatic bit tx_switched_back_before_core();
        return tx_release_time < core_release_time;
    endfunction

    task automatic wait_until_all_out_of_reset(input real limit_ns);
        realtime deadline;
        deadline = $realtime + limit_ns;
        while (!all_out_of_reset() && $realtime < deadline)
            @(posedge eth_clk);
    endtask

    task automatic wait_until_learned(input real limit_ns);
        realtime deadline;
        deadline = $realtime + limit_ns;
        while (dut.u_clock_reset.u_phase_check.learned !== 1'b1 && $realtime < deadline)
            @(posedge eth_clk);
    endtask

    task automatic wait_until_reset(input int domain, input real limit_ns);
        realtime deadline;
        deadline = $realtime + limit_ns;
        while (!reset_of(domain) && $realtime < deadline)
            @(posedge eth_clk);
    endtask

    task automatic wait_until_idle(input real limit_ns);
        realtime deadline;
        deadline = $realtime + limit_ns;
        while (!(tx_idle && !tx_reset && tx_on_oscillator) && $realtime < deadline)
            @(posedge eth_clk);
    endtask

    task automatic wait_until_released(input int domain, input real limit_ns);
        realtime deadline;
        deadline = $realtime + limit_ns;
        while (reset_of(domain) && $realtime < deadline)
            @(posedge eth_clk);
        if (reset_of(domain))
            $display("%t: domain %0d still in reset after %0.0f ns", $realtime, domain, limit_ns);
    endtask

    initial begin
        #8000000.0;
        $display("%0d passed, %0d failed", passed, failed + 1);
        $fatal(1, "clock and reset test timed out");
    end

endmodule
