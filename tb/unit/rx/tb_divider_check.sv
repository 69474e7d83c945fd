`timescale 1ps/1ps
module tb_divider_check;

    localparam int LANES = 2;
    localparam int RX_PERIOD = 6667;
    localparam int NEVER = -1;

    logic clk = 1'b0;
    logic reset = 1'b0;

    always #(RX_PERIOD / 2) clk = ~clk;

    logic [LANES-1:0]      train_request, train_grant, delay_load, delay_move, delay_direction;
    logic                  train_unlock, train_done, train_passed, first_pass, hunt_tick, hold_tick;
    logic [LANES-1:0][1:0] word_offset;
    logic [LANES-1:0]      word_waiting, word_locked;
    logic                  side_checked, side_slipped, slip_request, slip_done;

    rx_training_shared #(.LANES(LANES), .DWELL(32)) u_training (
        .*,
        .measure_locked ('0),
        .measure_idle   ('0),
        .measure_error  ('0),
        .delay_limit    ('0)
    );

    // edge clock control: the slip is answered a few cycles after the request
    logic [3:0] slip_delay = '0;

    always_ff @(posedge clk) begin
        slip_delay <= {slip_delay[2:0], slip_request};
        slip_done  <= slip_delay[3] && slip_request;
    end

    // lane model. Every lane trains once after the reset; a lane in the run then locks and waits
    // in Hold, right away or only some hold ticks after the side's first pass, and leaves Hold for
    // Search once the side is checked. A slip moves every lane's words by two bits.
    bit       in_run [LANES];
    bit [1:0] offset [LANES];
    int       hold_after [LANES];
    int       hold_delay [LANES];
    bit       granted [LANES];
    bit       trained [LANES];
    int       since_trained [LANES];
    int       ticks_after_pass;

    int failures = 0;
    int slips = 0;

    task automatic fail(input string message);
        failures++;
        $display("FAIL at %0t ps: %s", $time, message);
    endtask

    always_ff @(posedge clk) begin
        if (reset) begin
            ticks_after_pass <= 0;
            for (int lane = 0; lane < LANES; lane++) begin
                granted[lane]       <= 1'b0;
                trained[lane]       <= 1'b0;
                since_trained[lane] <= 0;
            end
        end else begin
            if (hold_tick && !first_pass)
                ticks_after_pass <= ticks_after_pass + 1;
            for (int lane = 0; lane < LANES; lane++) begin
                if (train_grant[lane])
                    granted[lane] <= 1'b1;
                if (train_done && granted[lane])
                    trained[lane] <= 1'b1;
                if (trained[lane])
                    since_trained[lane] <= since_trained[lane] + 1;
                if (side_slipped)
                    offset[lane] <= offset[lane] + 2'd2;
            end
            if (slip_request && !slip_delay[0])
                slips <= slips + 1;
        end
    end

    always_comb begin
        for (int lane = 0; lane < LANES; lane++) begin
            automatic bit holding;
            holding = in_run[lane] && trained[lane] && since_trained[lane] >= hold_delay[lane]
                      && (hold_after[lane] == NEVER || (!first_pass && ticks_after_pass >= hold_after[lane]));
            train_request[lane] = !reset && !granted[lane];
            word_offset[lane]   = offset[lane];
            word_waiting[lane]  = holding && !side_checked;
            word_locked[lane]   = holding && side_checked;
        end
    end

    // one run of the side from a receive reset until it is checked
    task automatic side_run(input string what, input bit [LANES-1:0] lanes, input bit [1:0] offsets [LANES],
                            input int after [LANES], input int delay [LANES], input bit slip_expected,
                            input int late_expected);
        int slips_before;
        @(posedge clk);
        #10;
        reset = 1'b1;
        for (int lane = 0; lane < LANES; lane++) begin
            in_run[lane]     = lanes[lane];
            offset[lane]     = offsets[lane];
            hold_after[lane] = after[lane];
            hold_delay[lane] = delay[lane];
        end
        repeat (4) @(posedge clk);
        #10;
        reset = 1'b0;
        slips_before = slips;
        while (!side_checked) begin
            @(posedge clk);
            if (ticks_after_pass > 6) begin
                fail($sformatf("%s: the side is not checked six hold ticks after its first pass", what));
                return;
            end
        end
        $display("%s: checked %0d hold ticks after the first pass, %0d slips", what, ticks_after_pass,
                 slips - slips_before);
        if (slip_expected && slips == slips_before)
            fail($sformatf("%s: the side was checked without a slip", what));
        if (!slip_expected && slips != slips_before)
            fail($sformatf("%s: the side slipped its divider", what));
        if (late_expected != NEVER && ticks_after_pass < late_expected)
            fail($sformatf("%s: checked before the late rule's two hold ticks", what));
        repeat (20) @(posedge clk);
    endtask

    string test;

    initial begin
        if (!$value$plusargs("test=%s", test))
            test = "slip_after_late";
        #1;
        reset = 1'b1;
        for (int lane = 0; lane < LANES; lane++) begin
            in_run[lane] = 1'b0;
            offset[lane] = '0;
            hold_after[lane] = NEVER;
            hold_delay[lane] = 0;
        end
        repeat (4) @(posedge clk);

        if (test == "slip_after_late") begin
            // lane 0 stores offset 1, then after a reset on the other edge it waits in Hold at
            // offset 3 only three hold ticks after the first pass; its stored offset decides
            side_run("first run, lane 0 at offset 1", 2'b01, '{2'd1, 2'd0}, '{NEVER, NEVER}, '{0, 0}, 1'b0, NEVER);
            side_run("other edge, lane 0 at offset 3 after the late ticks", 2'b01, '{2'd3, 2'd0}, '{3, NEVER},
                     '{0, 0}, 1'b1, NEVER);
            if (offset[0] != 2'd1)
                fail($sformatf("lane 0 at offset %0d after the slip, not 1", offset[0]));
        end else if (test == "late_rule_stores_nothing") begin
            // lane 1 is first seen on a side that the late rule checked on the other edge; back on
            // the first run's edge its offset two bits away must not slip the side
            side_run("first run, lane 0 at offset 1", 2'b01, '{2'd1, 2'd0}, '{NEVER, NEVER}, '{0, 0}, 1'b0, NEVER);
            side_run("other edge, lane 1 alone at offset 2", 2'b10, '{2'd0, 2'd2}, '{NEVER, NEVER}, '{0, 0}, 1'b0, 2);
            side_run("first run's edge, lane 1 at offset 0 ahead of lane 0 at offset 1", 2'b11, '{2'd1, 2'd0},
                     '{NEVER, NEVER}, '{12000, 0}, 1'b0, NEVER);
        end else begin
            fail({"unknown test ", test});
        end

        if (failures == 0)
            $display("PASS: divider check %s", test);
        else
            $display("FAIL: divider check %s, %0d failures", test, failures);
        $finish;
    end

    initial begin
        #(64'd40_000_000_000);
        $display("FAIL: time-out");
        $finish;
    end

endmodule
