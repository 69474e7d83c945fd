`timescale 1ps / 1ps

`ifndef TB_CLOCK_RESET
`define TB_CLOCK_RESET dut.u_clocks.u_clock_reset
`endif
`ifndef TB_REGISTER_MASTER
`define TB_REGISTER_MASTER dut.u_shell.u_register_master
`endif
`ifndef TB_CORE_PLL
`define TB_CORE_PLL dut.u_clocks.u_core_pll
`endif
`ifndef TB_TX_PLL
`define TB_TX_PLL dut.u_clocks.u_tx_ref_pll
`endif
`ifndef TB_SHELL
`define TB_SHELL dut.u_shell
`endif

module tb_l1calo;

    parameter int VARIANT = 0;
    parameter int LOCK_HOLDOFF_CYCLES = 500;
    parameter int TRAINING_DWELL = 512;

    localparam int LANES = 32;
    localparam int MAX_CODES = 1048576;
    localparam int MAX_IMAGES = 16384;
    localparam int MAX_DRIFT = 65536;
    localparam int MAX_SETUP = 4096;
    localparam int MAX_TIMED = 4096;
    localparam int MAX_EVENTS = 64;
    localparam int MAX_WINDOWS = 32;
    localparam real BIT_PS = 5000.0 / 3.0;
    localparam longint HALF_BIT_PS = 833;
    localparam longint SEARCH_PS = 20000000;
    localparam real TX_CYCLE_PS = 20000.0 / 3.0;
    // an epoch move of at most 8 core cycles moves the output by whole transmit cycles
    localparam int MOVE_TX_CYCLES = 13;

    localparam logic [9:0] K28_5_NEGATIVE = 10'h17c;
    localparam logic [9:0] K28_5_POSITIVE = 10'h283;
    localparam logic [7:0] K28_5 = 8'hbc;
    localparam logic [7:0] K27_7 = 8'hfb;
    localparam logic [7:0] D16_2 = 8'h50;

    localparam int SETUP_WRITE = 0;
    localparam int SETUP_SWAPWAIT = 1;
    localparam int SETUP_READY = 2;
    localparam int SETUP_LOADED = 3;
    localparam int SETUP_ACCESS = 4;
    localparam int SETUP_FLUSH = 5;
    localparam int SETUP_DUPLICATE = 6;
    localparam int SETUP_RESYNC = 7;
    localparam int SETUP_WRONG_SEQUENCE = 8;
    localparam int SETUP_MALFORMED = 9;
    localparam int SETUP_REPLAY = 10;
    localparam int SETUP_WAIT = 11;

    localparam int EVENT_RESET = 0;
    localparam int EVENT_FWDSTOP = 1;
    localparam int EVENT_REFSTOP = 2;

    localparam int DOMAIN_CORE = 0;
    localparam int DOMAIN_TX = 1;
    localparam int DOMAIN_RX_LEFT = 2;
    localparam int DOMAIN_RX_RIGHT = 3;
    localparam int DOMAIN_ETH = 4;
    localparam int DOMAIN_RGMII_RX = 5;

    localparam logic [15:0] IDENTITY = 16'h0000;
    localparam logic [15:0] CORE_STATUS = 16'h0002;
    localparam logic [15:0] SEED_THRESHOLD = 16'h0010;
    localparam logic [15:0] LANE_STATUS = 16'h0100;
    localparam logic [15:0] TX_WORD_OFFSET = 16'h2000;
    localparam logic [31:0] TX_WORD_OFFSET_RESET = 32'd44;

    // pins
    logic [15:0] rx_left_lane, rx_right_lane;
    logic        rx_left_fwd_clk, rx_right_fwd_clk;
    logic        ref_clk, osc_clk, rgmii_rxc;
    logic        board_reset_n;
    wire  [1:0]  tx_data;
    wire         tx_fwd_clk;
    wire         rgmii_txc, rgmii_tx_ctl, mdc, phy_reset_n;
    wire  [3:0]  rgmii_txd, led;
    wire         mdio;

    logic lane_pin [LANES];

    for (genvar lane = 0; lane < 16; lane++) begin : g_pins
        assign rx_left_lane[lane] = lane_pin[lane];
        assign rx_right_lane[lane] = lane_pin[lane + 16];
    end

    pullup (mdio);

`ifndef TB_PLAYBACK
    l1calo_top #(
        .VARIANT(VARIANT),
        .LOCK_HOLDOFF_CYCLES(LOCK_HOLDOFF_CYCLES),
        .TRAINING_DWELL(TRAINING_DWELL)
    ) dut (
        .rx_left_lane, .rx_left_fwd_clk, .rx_right_lane, .rx_right_fwd_clk, .ref_clk,
        .tx_data, .tx_fwd_clk, .osc_clk,
        .rgmii_rxc, .rgmii_rxd(phy_rxd), .rgmii_rx_ctl(phy_rx_ctl),
        .rgmii_txc, .rgmii_txd, .rgmii_tx_ctl, .mdc, .mdio, .phy_reset_n,
        .board_id(6'd0), .board_reset_n, .led
    );
`endif

    wire eth_clk;
`ifdef TB_PLAYBACK
    assign eth_clk = osc_clk;
`else
    assign eth_clk = dut.eth_clk;
`endif

    typedef byte unsigned bytes_t[$];

    // phy receive clock: an offset and a slow sinusoidal wander in ppm
    real    rgmii_ppm = 0.0;
    real    rgmii_wander_ppm = 0.0;
    real    rgmii_wander_period_ps = 1.0e8;

    class ReplayItem;
        string       kind;
        string       label;
        longint      at;
        int          opcode;
        logic [31:0] tag;
        longint      sequence_number;
        logic [31:0] value;
        int          status;
        longint      expected;
        longint      order;
        int          low, high;
        bytes_t      frame;
    endclass

    ReplayItem replay_items[$];
    bytes_t    calibrate_frame, calibrate_echo;

    // scenario

    string  stimulus;
    int     code_count;
    real    stream_start_ps;
    longint ref_phase_ps, osc_phase_ps, rgmii_phase_ps;
    longint board_reset_release_ps, end_ps;
    longint ready_deadline_ps, loaded_deadline_ps;
    longint latency_limit_ps, latency_tolerance_ps;
    real    skew_bits [LANES];
    longint drift_step_ps;
    real    drift_ps [2][MAX_DRIFT];
    int     drift_count [2];

    logic [9:0]  lane_code [LANES * MAX_CODES];
    logic [10:0] decode_entry [2048];

    int          image_count;
    int          image_number [MAX_IMAGES];
    int          crc_code [MAX_IMAGES];
    logic [31:0] sending [MAX_IMAGES];
    logic [31:0] dead_required [MAX_IMAGES];
    logic [31:0] dead_allowed [MAX_IMAGES];
    logic [31:0] crc_required [MAX_IMAGES];
    logic [31:0] crc_allowed [MAX_IMAGES];
    int          miss_rule [MAX_IMAGES];
    bit          restart_allowed [MAX_IMAGES];
    int          expected_count [MAX_IMAGES];
    int          expected_found [MAX_IMAGES];
    int          expected_pairs [MAX_IMAGES];
    logic [63:0] expected_record [MAX_IMAGES * 8];
    real         input_time_ps [MAX_IMAGES];
    int          code_image [MAX_CODES];

    int          setup_count;
    int          setup_kind [MAX_SETUP];
    logic [7:0]  setup_command [MAX_SETUP];
    logic [15:0] setup_address [MAX_SETUP];
    logic [31:0] setup_data [MAX_SETUP];
    logic [31:0] setup_mask [MAX_SETUP];
    int          setup_check [MAX_SETUP];

    int          timed_count;
    longint      timed_time [MAX_TIMED];
    logic [7:0]  timed_command [MAX_TIMED];
    logic [15:0] timed_address [MAX_TIMED];
    logic [31:0] timed_data [MAX_TIMED];
    logic [31:0] timed_mask [MAX_TIMED];
    int          timed_check [MAX_TIMED];

    int     event_count;
    int     event_kind [MAX_EVENTS];
    int     event_argument [MAX_EVENTS];
    longint event_start [MAX_EVENTS];
    longint event_end [MAX_EVENTS];

    int     quiet_count;
    longint quiet_start [MAX_WINDOWS];
    longint quiet_end [MAX_WINDOWS];
    int     idle_count;
    longint idle_start [MAX_WINDOWS];
    longint idle_end [MAX_WINDOWS];
    int     idle_minimum [MAX_WINDOWS];
    int     idle_seen [MAX_WINDOWS];

    int     divider_count;
    int     divider_side [MAX_WINDOWS];
    longint divider_before [MAX_WINDOWS];
    longint divider_after [MAX_WINDOWS];

    int     pll_lock_count;
    int     pll_lock_pll [MAX_WINDOWS];
    longint pll_lock_after [MAX_WINDOWS];
    int     pll_lock_phase [MAX_WINDOWS];

    // frames of images in a move window may come earlier than the reference by the epoch moves
    // still to come; every other frame has the latency of the reference image
    int     reference_image;
    int     move_count;
    int     move_first [MAX_WINDOWS];
    int     move_last [MAX_WINDOWS];

    // the first frame's slowest CRC word comes this long after both sides' first training passes
    bit     training_wait = 1'b0;
    longint training_wait_low_ps;
    longint training_wait_high_ps;
    // window of one side's first pass end that keeps a scenario's race in place
    bit     race_window = 1'b0;
    int     race_side;
    longint race_low_ps;
    longint race_high_ps;
    // link errors before the first frame belong to the first pattern start
    bit     quiet_first_frame = 1'b0;

    real    playback_start_ps;
    int     playback_codes;

    bit loaded = 1'b0;

    // results
    int passed = 0;
    int failed = 0;
    int link_errors = 0;
    int link_errors_quiet = 0;

    function automatic string choose(input bit condition, input string when_true, input string when_false);
        if (condition)
            return when_true;
        return when_false;
    endfunction

    task automatic pass_check();
        passed++;
    endtask

    task automatic fail_check(input string message);
        failed++;
        $display("FAIL %0.3f us: %s", $realtime / 1.0e6, message);
    endtask

    bit first_soi_seen = 1'b0;

    function automatic bit in_quiet(input real time_ps);
        if (quiet_first_frame && !first_soi_seen)
            return 1'b1;
        for (int window = 0; window < quiet_count; window++)
            if (time_ps >= real'(quiet_start[window]) && time_ps <= real'(quiet_end[window]))
                return 1'b1;
        return 1'b0;
    endfunction

    task automatic read_scenario();
        int          fd, count, lane, side, kind;
        bit          dwell_given;
        string       key, name;
        real         value;
        longint      start, stop;
        logic [63:0] word64;

        fd = $fopen({stimulus, "/scenario.txt"}, "r");
        if (fd == 0) begin
            $display("FAIL: no scenario file %s/scenario.txt", stimulus);
            $display("0 passed, 1 failed");
            $fatal(1, "missing stimulus");
        end
        image_count = 0;
        setup_count = 0;
        timed_count = 0;
        event_count = 0;
        quiet_count = 0;
        idle_count = 0;
        divider_count = 0;
        pll_lock_count = 0;
        reference_image = -1;
        move_count = 0;
        drift_count[0] = 0;
        drift_count[1] = 0;
        playback_codes = 0;
        dwell_given = 1'b0;
        forever begin
            count = $fscanf(fd, "%s", key);
            if (count != 1)
                $fatal(1, "scenario file ends without its end line");
            if (key == "end")
                break;
            if (key == "variant") begin
                count = $fscanf(fd, "%d", kind);
                if (kind != VARIANT)
                    $fatal(1, "the stimulus is for variant %0d and the testbench for variant %0d", kind, VARIANT);
            end else if (key == "training_dwell") begin
                // the stimulus plans the training time and the idle windows for one dwell
                count = $fscanf(fd, "%d", kind);
                if (kind != TRAINING_DWELL)
                    $fatal(1, "the stimulus is for a training dwell of %0d cycles and the testbench has %0d",
                           kind, TRAINING_DWELL);
                dwell_given = 1'b1;
            end else if (key == "codes") begin
                count = $fscanf(fd, "%d", code_count);
                if (code_count > MAX_CODES)
                    $fatal(1, "%0d code groups a lane, more than the testbench holds", code_count);
            end else if (key == "stream_start_ps") count = $fscanf(fd, "%f", stream_start_ps);
            else if (key == "ref_phase_ps") count = $fscanf(fd, "%d", ref_phase_ps);
            else if (key == "osc_phase_ps") count = $fscanf(fd, "%d", osc_phase_ps);
            else if (key == "rgmii_phase_ps") count = $fscanf(fd, "%d", rgmii_phase_ps);
            else if (key == "board_reset_release_ps") count = $fscanf(fd, "%d", board_reset_release_ps);
            else if (key == "end_ps") count = $fscanf(fd, "%d", end_ps);
            else if (key == "ready_deadline_ps") count = $fscanf(fd, "%d", ready_deadline_ps);
            else if (key == "loaded_deadline_ps") count = $fscanf(fd, "%d", loaded_deadline_ps);
            else if (key == "latency_limit_ps") count = $fscanf(fd, "%d", latency_limit_ps);
            else if (key == "latency_tolerance_ps") count = $fscanf(fd, "%d", latency_tolerance_ps);
            else if (key == "drift_step_ps") count = $fscanf(fd, "%d", drift_step_ps);
            else if (key == "skew") begin
                count = $fscanf(fd, "%d %f", lane, value);
                skew_bits[lane] = value;
            end else if (key == "drift") begin
                count = $fscanf(fd, "%d %f", side, value);
                if (drift_count[side] >= MAX_DRIFT)
                    $fatal(1, "too many drift points");
                drift_ps[side][drift_count[side]] = value;
                drift_count[side]++;
            end else if (key == "image") begin
                if (image_count >= MAX_IMAGES)
                    $fatal(1, "too many images");
                count = $fscanf(fd, "%d %d %h %h %h %h %h %d %d %d %d %d",
                                image_number[image_count], crc_code[image_count], sending[image_count],
                                dead_required[image_count], dead_allowed[image_count], crc_required[image_count],
                                crc_allowed[image_count], miss_rule[image_count], kind,
                                expected_count[image_count], expected_found[image_count],
                                expected_pairs[image_count]);
                if (count != 12)
                    $fatal(1, "unreadable image line %0d", image_count);
                restart_allowed[image_count] = kind != 0;
                for (int record = 0; record < 8; record++) begin
                    count = $fscanf(fd, "%h", word64);
                    expected_record[image_count * 8 + record] = word64;
                end
                image_count++;
            end else if (key == "write") begin
                count = $fscanf(fd, "%h %h", setup_address[setup_count], setup_data[setup_count]);
                setup_kind[setup_count] = SETUP_WRITE;
                setup_command[setup_count] = 8'd1;
                setup_mask[setup_count] = '0;
                setup_check[setup_count] = 3;
                setup_count++;
            end else if (key == "access") begin
                count = $fscanf(fd, "%h %h %h %h %d", setup_command[setup_count], setup_address[setup_count],
                                setup_data[setup_count], setup_mask[setup_count], setup_check[setup_count]);
                if (count != 5)
                    $fatal(1, "unreadable access line");
                setup_kind[setup_count] = SETUP_ACCESS;
                setup_count++;
            end else if (key == "wait") begin
                count = $fscanf(fd, "%d", setup_data[setup_count]);
                setup_kind[setup_count] = SETUP_WAIT;
                setup_count++;
            end else if (key == "swapwait" || key == "ready" || key == "loaded" || key == "flush" || key == "duplicate"
                         || key == "resync" || key == "wrongsequence" || key == "malformed" || key == "replay") begin
                case (key)
                    "swapwait":      setup_kind[setup_count] = SETUP_SWAPWAIT;
                    "ready":         setup_kind[setup_count] = SETUP_READY;
                    "loaded":        setup_kind[setup_count] = SETUP_LOADED;
                    "flush":         setup_kind[setup_count] = SETUP_FLUSH;
                    "duplicate":     setup_kind[setup_count] = SETUP_DUPLICATE;
                    "resync":        setup_kind[setup_count] = SETUP_RESYNC;
                    "wrongsequence": setup_kind[setup_count] = SETUP_WRONG_SEQUENCE;
                    "malformed":     setup_kind[setup_count] = SETUP_MALFORMED;
                    default:         setup_kind[setup_count] = SETUP_REPLAY;
                endcase
                setup_count++;
            end else if (key == "timed") begin
                count = $fscanf(fd, "%d %h %h", timed_time[timed_count], timed_address[timed_count],
                                timed_data[timed_count]);
                timed_command[timed_count] = 8'd1;
                timed_mask[timed_count] = '0;
                timed_check[timed_count] = 1;
                timed_count++;
            end else if (key == "timedaccess") begin
                count = $fscanf(fd, "%d %h %h %h %h %d", timed_time[timed_count], timed_command[timed_count],
                                timed_address[timed_count], timed_data[timed_count], timed_mask[timed_count],
                                timed_check[timed_count]);
                if (count != 6)
                    $fatal(1, "unreadable timed access line");
                timed_count++;
            end else if (key == "rgmii") begin
                count = $fscanf(fd, "%f %f %f", rgmii_ppm, rgmii_wander_ppm, rgmii_wander_period_ps);
            end else if (key.substr(0, 6) == "replay_") begin
                ReplayItem item;
                item = new;
                item.kind = key.substr(7, key.len() - 1);
                count = 1;
                case (item.kind)
                    "case": count = $fscanf(fd, "%s", item.label);
                    "prime": count = $fscanf(fd, "%h %d", item.tag, item.sequence_number);
                    "send": count = $fscanf(fd, "%d %s %d %h %d %h", item.at, item.label, item.opcode, item.tag,
                                            item.sequence_number, item.value);
                    "resend": count = $fscanf(fd, "%d %s", item.at, item.label);
                    "reset": count = $fscanf(fd, "%d %h", item.at, item.value);
                    "expect": count = $fscanf(fd, "%s %d %d", item.label, item.status, item.expected);
                    "runs": count = $fscanf(fd, "%h %d %d", item.value, item.low, item.high);
                    "busy": count = $fscanf(fd, "%d", item.at);
                    "echo", "calibrate", "calibrate_echo": ;
                    default: $fatal(1, "unknown replay line '%s'", key);
                endcase
                if (item.kind == "busy" || item.kind == "echo" || item.kind == "calibrate" || item.kind == "calibrate_echo") begin
                    int length, value;
                    count = $fscanf(fd, "%d", length);
                    for (int index = 0; index < length; index++) begin
                        void'($fscanf(fd, "%h", value));
                        item.frame.push_back(8'(value));
                    end
                end
                if (item.kind == "calibrate")
                    calibrate_frame = item.frame;
                else if (item.kind == "calibrate_echo")
                    calibrate_echo = item.frame;
                else
                    replay_items.push_back(item);
            end else if (key == "reset" || key == "fwdstop" || key == "refstop") begin
                count = $fscanf(fd, "%d %d %d", kind, start, stop);
                event_kind[event_count] = key == "reset" ? EVENT_RESET : key == "fwdstop" ? EVENT_FWDSTOP : EVENT_REFSTOP;
                event_argument[event_count] = kind;
                event_start[event_count] = start;
                event_end[event_count] = stop;
                event_count++;
            end else if (key == "quiet") begin
                count = $fscanf(fd, "%d %d", quiet_start[quiet_count], quiet_end[quiet_count]);
                quiet_count++;
            end else if (key == "idle") begin
                count = $fscanf(fd, "%d %d %d", idle_start[idle_count], idle_end[idle_count], idle_minimum[idle_count]);
                idle_seen[idle_count] = 0;
                idle_count++;
            end else if (key == "divider") begin
                count = $fscanf(fd, "%d %d %d", divider_side[divider_count], divider_before[divider_count],
                                divider_after[divider_count]);
                divider_count++;
            end else if (key == "pll_lock") begin
                count = $fscanf(fd, "%s %d %d", name, pll_lock_after[pll_lock_count], pll_lock_phase[pll_lock_count]);
                if (count != 3 || (name != "core" && name != "tx"))
                    $fatal(1, "unreadable pll_lock line");
                pll_lock_pll[pll_lock_count] = name == "tx";
                pll_lock_count++;
            end else if (key == "latency_reference") begin
                count = $fscanf(fd, "%d", reference_image);
            end else if (key == "latency_moves") begin
                count = $fscanf(fd, "%d %d", move_first[move_count], move_last[move_count]);
                if (count != 2)
                    $fatal(1, "unreadable latency_moves line");
                move_count++;
            end else if (key == "training_wait") begin
                count = $fscanf(fd, "%d %d", training_wait_low_ps, training_wait_high_ps);
                if (count != 2)
                    $fatal(1, "unreadable training_wait line");
                training_wait = 1'b1;
            end else if (key == "race_pass_end") begin
                count = $fscanf(fd, "%d %d %d", race_side, race_low_ps, race_high_ps);
                if (count != 3 || race_side < 0 || race_side > 1)
                    $fatal(1, "unreadable race_pass_end line");
                race_window = 1'b1;
            end else if (key == "quiet_first_frame") begin
                quiet_first_frame = 1'b1;
            end else if (key == "playback") begin
                count = $fscanf(fd, "%f %d", playback_start_ps, playback_codes);
            end else begin
                $fatal(1, "unknown scenario line '%s'", key);
            end
            if (count < 1)
                $fatal(1, "unreadable scenario line '%s'", key);
            if (setup_count >= MAX_SETUP || timed_count >= MAX_TIMED || event_count >= MAX_EVENTS
                    || quiet_count >= MAX_WINDOWS || idle_count >= MAX_WINDOWS || divider_count >= MAX_WINDOWS
                    || pll_lock_count >= MAX_WINDOWS || move_count >= MAX_WINDOWS)
                $fatal(1, "scenario too large for the testbench: %0d setup steps, %0d timed writes, %0d events, %0d windows",
                       setup_count, timed_count, event_count, quiet_count + idle_count);
        end
        $fclose(fd);
        if (!dwell_given)
            $fatal(1, "the scenario file gives no training dwell");
        name = {stimulus, "/lanes.mem"};
        $readmemh(name, lane_code, 0, LANES * code_count - 1);
        name = {stimulus, "/decode.mem"};
        $readmemh(name, decode_entry);
        for (int code = 0; code < MAX_CODES; code++)
            code_image[code] = -1;
        for (int image = 0; image < image_count; image++) begin
            code_image[crc_code[image]] = image;
            input_time_ps[image] = -1.0;
        end
        $display("scenario %s: variant %0d, %0d images, %0d code groups a lane, %0d register steps, %0d events, end at %0.1f us",
                 stimulus, VARIANT, image_count, code_count, setup_count, event_count, end_ps / 1.0e6);
    endtask

    function automatic real drift_at(input int side, input real time_ps);
        int   index;
        real  fraction;
        if (drift_count[side] < 2 || time_ps <= 0.0)
            return drift_count[side] > 0 ? drift_ps[side][0] : 0.0;
        index = int'($floor(time_ps / real'(drift_step_ps)));
        if (index >= drift_count[side] - 1)
            return drift_ps[side][drift_count[side] - 1];
        fraction = time_ps / real'(drift_step_ps) - real'(index);
        return drift_ps[side][index] + fraction * (drift_ps[side][index + 1] - drift_ps[side][index]);
    endfunction

    function automatic longint to_ps(input real time_ps);
        return longint'($floor(time_ps + 0.5));
    endfunction

    // lane sources

    bit fwd_stopped [2];
    bit ref_stopped = 1'b0;

    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane_source
        initial begin
            longint total, target;
            real    nominal, edge_ps;
            logic   value, next;
            int     side, image;

            lane_pin[lane] = 1'b0;
            value = 1'b0;
            side = lane / 16;
            wait (loaded);
            total = longint'(code_count) * 10;
            for (longint bit_index = 0; bit_index < total; bit_index++) begin
                next = lane_code[int'(bit_index / 10) * LANES + lane][int'(bit_index % 10)];
                nominal = stream_start_ps + (real'(bit_index) + skew_bits[lane]) * BIT_PS;
                if (bit_index % 10 == 0) begin
                    image = code_image[int'(bit_index / 10)];
                    if (image >= 0 && sending[image][lane]) begin
                        edge_ps = nominal + drift_at(side, nominal);
                        if (edge_ps > input_time_ps[image])
                            input_time_ps[image] = edge_ps;
                    end
                end
                if (next != value) begin
                    target = to_ps(nominal + drift_at(side, nominal));
                    if (target > $time)
                        #(target - $time);
                    lane_pin[lane] = next;
                    value = next;
                end
            end
        end
    end

    // forwarded clocks: rising edges on even bit boundaries of the side's grid
    for (genvar side = 0; side < 2; side++) begin : g_forwarded
        initial begin
            longint target, edge_index;
            real    nominal;
            logic   level;

            if (side == 0)
                rx_left_fwd_clk = 1'b0;
            else
                rx_right_fwd_clk = 1'b0;
            wait (loaded);
            edge_index = 0;
            forever begin
                nominal = stream_start_ps + real'(edge_index) * BIT_PS;
                target = to_ps(nominal + drift_at(side, nominal));
                if (target > $time)
                    #(target - $time);
                level = edge_index % 2 == 0 && !fwd_stopped[side];
                if (side == 0)
                    rx_left_fwd_clk = level;
                else
                    rx_right_fwd_clk = level;
                edge_index++;
            end
        end
    end

    // board clocks
    initial begin
        ref_clk = 1'b0;
        wait (loaded);
        #(ref_phase_ps);
        forever begin
            ref_clk = !ref_stopped;
            #2000;
            ref_clk = 1'b0;
            #2000;
        end
    end

    initial begin
        osc_clk = 1'b0;
        wait (loaded);
        #(osc_phase_ps);
        forever begin
            osc_clk = 1'b1;
            #4000;
            osc_clk = 1'b0;
            #4000;
        end
    end

    initial begin
        board_reset_n = 1'b0;
        wait (loaded);
        #(board_reset_release_ps);
        board_reset_n = 1'b1;
    end

`ifdef TB_PLAYBACK
    // an ideal output stream stands in for the board, to check the checker
    logic [1:0]  playback_data = '0;
    logic        playback_clock = 1'b0;
    logic [19:0] playback_code [MAX_CODES];

    assign tx_data = playback_data;
    assign tx_fwd_clk = playback_clock;
    assign {rgmii_txc, rgmii_tx_ctl, mdc, phy_reset_n, rgmii_txd, led} = '0;

    initial begin
        longint target;
        wait (loaded);
        $readmemh({stimulus, "/playback.mem"}, playback_code, 0, playback_codes - 1);
        for (longint bit_index = 0; bit_index < longint'(playback_codes) * 10; bit_index++) begin
            target = to_ps(playback_start_ps + real'(bit_index) * BIT_PS);
            if (target > $time)
                #(target - $time);
            playback_data[0] = playback_code[int'(bit_index / 10)][10 + int'(bit_index % 10)];
            playback_data[1] = playback_code[int'(bit_index / 10)][int'(bit_index % 10)];
            playback_clock = bit_index % 2 == 0;
        end
    end
`endif

    // register access through the rgmii pins

    localparam int MAX_ACCESSES = 64;
    localparam logic [15:0] REGISTER_PORT = 16'd50001;
    localparam logic [15:0] READOUT_PORT = 16'd50002;
    localparam logic [15:0] HOST_PORT = 16'd40001;
    localparam logic [47:0] HOST_MAC = 48'h02_00_00_00_00_01;
    localparam logic [31:0] HOST_IP = 32'hC0A8_0A01;
    localparam logic [47:0] BOARD_MAC = 48'h02_00_4C_31_00_00;
    localparam logic [31:0] BOARD_IP = 32'hC0A8_0A40;
    localparam logic [15:0] SCRATCH = 16'h0014;
    localparam logic [31:0] SCRATCH_RESET = 32'd5000;
    // above the 147.5 us that a request can stay between decode and completion
    localparam longint RESPONSE_TIMEOUT_PS = 200_000_000;
    // the rgmii_rx monitor sees the PHY clock within 24.6 us of its return
    localparam longint LINK_UP_PS = 25_000_000;
    localparam int STATUS_ANY = 5'h1f;
    localparam int CHECK_NONZERO = 32;
    localparam int CHECK_SAME = 64;
    localparam int CHECK_RECORD = 128;

    bit     phy_in_reset;
    longint eth_cycle = 0;

    always @(posedge eth_clk)
        eth_cycle <= eth_cycle + 1;

    function automatic real rgmii_half_period_ps(input real time_ps);
        real ppm;
        ppm = rgmii_ppm + rgmii_wander_ppm * $sin(2.0 * 3.14159265358979 * time_ps / rgmii_wander_period_ps);
        return 4000.0 * (1.0 + 1.0e-6 * ppm);
    endfunction

    // byte building

    function automatic logic [31:0] crc32(input bytes_t data, input int first, input int count);
        logic [31:0] crc;
        crc = 32'hffff_ffff;
        for (int index = first; index < first + count; index++) begin
            crc ^= {24'd0, data[index]};
            for (int k = 0; k < 8; k++)
                crc = crc[0] ? (crc >> 1) ^ 32'hedb8_8320 : crc >> 1;
        end
        return ~crc;
    endfunction

    function automatic logic [15:0] checksum16(input bytes_t data, input int first, input int count,
                                               input logic [31:0] start);
        logic [31:0] total;
        total = start;
        for (int index = first; index < first + count; index += 2)
            total += {16'd0, data[index], index + 1 < first + count ? data[index + 1] : 8'd0};
        while (total[31:16] != 0)
            total = {16'd0, total[15:0]} + {16'd0, total[31:16]};
        return ~total[15:0];
    endfunction

    function automatic void put(ref bytes_t data, input logic [31:0] value, input int count);
        for (int index = count - 1; index >= 0; index--)
            data.push_back(value[8 * index +: 8]);
    endfunction

    function automatic logic [31:0] get(input bytes_t data, input int first, input int count);
        logic [31:0] value;
        value = '0;
        for (int index = 0; index < count; index++)
            value = {value[23:0], first + index < data.size() ? data[first + index] : 8'd0};
        return value;
    endfunction

    // Ethernet, IPv4 and UDP around a payload, padded, with its FCS
    function automatic bytes_t udp_frame(input logic [47:0] destination_mac, input logic [47:0] source_mac,
                                         input logic [31:0] source_ip, input logic [31:0] destination_ip,
                                         input logic [15:0] source_port, input logic [15:0] destination_port,
                                         input bytes_t payload, input logic [15:0] identification,
                                         input bit udp_checksum);
        bytes_t frame;
        logic [15:0] udp_length, sum;
        logic [31:0] fcs;
        udp_length = 16'(8 + payload.size());
        put(frame, destination_mac[47:16], 4);
        put(frame, {16'd0, destination_mac[15:0]}, 2);
        put(frame, source_mac[47:16], 4);
        put(frame, {16'd0, source_mac[15:0]}, 2);
        put(frame, 32'h0800, 2);
        put(frame, 32'h4500, 2);
        put(frame, {16'd0, udp_length + 16'd20}, 2);
        put(frame, {16'd0, identification}, 2);
        put(frame, 32'h4000, 2);
        put(frame, 32'h4011, 2);
        put(frame, 0, 2);
        put(frame, source_ip, 4);
        put(frame, destination_ip, 4);
        sum = checksum16(frame, 14, 20, 0);
        frame[24] = sum[15:8];
        frame[25] = sum[7:0];
        put(frame, {16'd0, source_port}, 2);
        put(frame, {16'd0, destination_port}, 2);
        put(frame, {16'd0, udp_length}, 2);
        put(frame, 0, 2);
        foreach (payload[index])
            frame.push_back(payload[index]);
        if (udp_checksum) begin
            sum = checksum16(frame, 34, int'(udp_length),
                             {16'd0, source_ip[31:16]} + {16'd0, source_ip[15:0]} + {16'd0, destination_ip[31:16]}
                             + {16'd0, destination_ip[15:0]} + 32'd17 + {16'd0, udp_length});
            if (sum == 0)
                sum = 16'hffff;
            frame[40] = sum[15:8];
            frame[41] = sum[7:0];
        end
        while (frame.size() < 60)
            frame.push_back(8'h00);
        fcs = crc32(frame, 0, frame.size());
        for (int index = 0; index < 4; index++)
            frame.push_back(fcs[8 * index +: 8]);
        return frame;
    endfunction

    function automatic string hex_text(input bytes_t data);
        string text;
        text = "";
        foreach (data[index])
            text = {text, $sformatf("%02x", data[index])};
        return text;
    endfunction

    // phy: frames from the host, sent on the receive pins

    class WireFrame;
        bytes_t data;
        longint start_cycle;
        bit     after_reset;
        int     error_at;
    endclass

    WireFrame phy_queue[$];
    logic [3:0] phy_rxd = '0;
    logic       phy_rx_ctl = 1'b0;
    bit         phy_busy = 1'b0;
    // +corrupt_fcs=N and +corrupt_response=N spoil the FCS of the Nth frame each way, to see the checks fail
    int         phy_frames_sent = 0;
    int         phy_corrupt_frame = 0;
    int         board_corrupt_frame = 0;

    initial begin
        void'($value$plusargs("corrupt_fcs=%d", phy_corrupt_frame));
        void'($value$plusargs("corrupt_response=%d", board_corrupt_frame));
    end
    longint     phy_last_byte_cycle = 0;
    longint     phy_frame_start_cycle = 0;
    int         phy_wire_late = 0;

    // a frame for a time at which the board holds the phy in reset is lost
    task automatic phy_send(input bytes_t data, input longint start_cycle = -1, input bit after_reset = 1'b0);
        WireFrame frame;
        if (phy_reset_n !== 1'b1 && !after_reset) begin
            $display("phy %0.3f us: held in reset, frame not sent", $realtime / 1.0e6);
            return;
        end
        frame = new;
        frame.data = data;
        frame.start_cycle = start_cycle;
        frame.after_reset = after_reset;
        frame.error_at = -1;
        phy_queue.push_back(frame);
    endtask

    // The phy delays its clock, so each nibble is driven a quarter period after the edge before
    // the one that samples it. The clock stops while the board holds the phy in reset.
    initial begin : phy_clock
        real next_ps;
        rgmii_rxc = 1'b0;
        phy_in_reset = 1'b1;
        wait (loaded);
        #(rgmii_phase_ps);
        next_ps = real'($time);
        forever begin
            phy_in_reset = phy_reset_n !== 1'b1;
            if (!phy_in_reset)
                rgmii_rxc = ~rgmii_rxc;
            next_ps += rgmii_half_period_ps(next_ps);
            #(to_ps(next_ps) - $time);
        end
    end

    task automatic phy_drive(input logic [3:0] nibble, input logic control);
        #2000;
        phy_rxd = nibble;
        phy_rx_ctl = control;
    endtask

    initial begin : phy_transmit
        WireFrame frame;
        bytes_t   line;
        bit       corrupt;
        wait (loaded);
        forever begin
            @(negedge rgmii_rxc);
            if (phy_queue.size() == 0)
                continue;
            frame = phy_queue[0];
            if (frame.after_reset) begin
`ifndef TB_PLAYBACK
                if (dut.rgmii_rx_reset !== 1'b0)
                    continue;
`endif
            end else if (frame.start_cycle >= 0 && eth_cycle < frame.start_cycle) begin
                continue;
            end
            void'(phy_queue.pop_front());
            if (phy_in_reset)
                continue;
            if (frame.start_cycle >= 0 && eth_cycle > frame.start_cycle + 2) begin
                phy_wire_late++;
                fail_check($sformatf("receive wire still busy at the frame planned for eth cycle %0d (now %0d)",
                                     frame.start_cycle, eth_cycle));
            end
            line.delete();
            for (int index = 0; index < 7; index++)
                line.push_back(8'h55);
            line.push_back(8'hd5);
            foreach (frame.data[index])
                line.push_back(frame.data[index]);
            phy_frames_sent++;
            corrupt = phy_frames_sent == phy_corrupt_frame;
            if (corrupt)
                line[line.size() - 1] ^= 8'h01;
            phy_busy = 1'b1;
            phy_frame_start_cycle = eth_cycle;
            foreach (line[index]) begin
                phy_drive(line[index][3:0], 1'b1);
                @(posedge rgmii_rxc);
                phy_drive(line[index][7:4], !(frame.error_at >= 0 && index - 8 == frame.error_at));
                @(negedge rgmii_rxc);
            end
            phy_last_byte_cycle = eth_cycle;
            phy_drive(4'h0, 1'b0);
            repeat (11) @(negedge rgmii_rxc);
            phy_busy = 1'b0;
        end
    end

    // phy: frames from the board, sampled a quarter period after each edge of the transmit clock

    byte unsigned register_responses[$][$];
    byte unsigned echo_replies[$][$];
    longint       register_response_cycle[$];
    longint       echo_start_cycle = -1;
    longint       tx_last_end_cycle = 0;
    int           frames_from_board = 0;

    // a frame cut by an eth reset is kept as the start of the frame it was
    bit           register_response_cut[$];
    bit           echo_reply_cut[$];

    task automatic judge_board_frame(input bytes_t line, input longint start_cycle, input bit cut);
        bytes_t frame;
        logic [31:0] fcs;
        logic [15:0] ethertype, source_port, destination_port;

        frames_from_board++;
        if (frames_from_board == board_corrupt_frame)
            line[line.size() - 1] ^= 8'h01;
        for (int index = 0; index < 8; index++)
            if (index >= line.size() || line[index] != (index == 7 ? 8'hd5 : 8'h55)) begin
                if (!cut)
                    fail_check($sformatf("board frame at eth cycle %0d: preamble or SFD wrong (%s)", start_cycle,
                                         hex_text(line)));
                return;
            end
        for (int index = 8; index < line.size(); index++)
            frame.push_back(line[index]);
        if (cut) begin
            $display("board frame at eth cycle %0d: %0d bytes, cut by the eth reset", start_cycle, frame.size());
            if (frame.size() < 42)
                return;
            if (frame[23] == 8'd1) begin
                echo_replies.push_back(frame);
                echo_reply_cut.push_back(1'b1);
            end else begin
                register_responses.push_back(frame);
                register_response_cut.push_back(1'b1);
                register_response_cycle.push_back(start_cycle);
            end
            return;
        end
        if (frame.size() < 64 || frame.size() > 1518) begin
            fail_check($sformatf("board frame at eth cycle %0d of %0d bytes", start_cycle, frame.size()));
            return;
        end
        fcs = crc32(frame, 0, frame.size() - 4);
        if (get(frame, frame.size() - 4, 4) != {fcs[7:0], fcs[15:8], fcs[23:16], fcs[31:24]}) begin
            fail_check($sformatf("board frame at eth cycle %0d: FCS %08h, computed %08h", start_cycle,
                                 get(frame, frame.size() - 4, 4), {fcs[7:0], fcs[15:8], fcs[23:16], fcs[31:24]}));
            return;
        end
        ethertype = get(frame, 12, 2);
        if (get(frame, 0, 4) != HOST_MAC[47:16] || get(frame, 4, 2) != {16'd0, HOST_MAC[15:0]}
                || get(frame, 6, 4) != BOARD_MAC[47:16] || get(frame, 10, 2) != {16'd0, BOARD_MAC[15:0]}
                || ethertype != 16'h0800) begin
            fail_check($sformatf("board frame at eth cycle %0d: addresses or type wrong (%s)", start_cycle,
                                 hex_text(frame)));
            return;
        end
        if (frame[23] == 8'd1) begin
            echo_replies.push_back(frame);
            echo_reply_cut.push_back(1'b0);
            if (echo_start_cycle < 0)
                echo_start_cycle = start_cycle;
            return;
        end
        source_port = get(frame, 34, 2);
        destination_port = get(frame, 36, 2);
        if (frame[23] == 8'd17 && source_port == REGISTER_PORT && destination_port == HOST_PORT) begin
            register_responses.push_back(frame);
            register_response_cut.push_back(1'b0);
            register_response_cycle.push_back(start_cycle);
        end else if (frame[23] == 8'd17 && source_port == READOUT_PORT) begin
            judge_readout(frame);
        end else begin
            fail_check($sformatf("board frame at eth cycle %0d of no known kind (%s)", start_cycle, hex_text(frame)));
        end
    endtask

    // Readout datagrams have no expectations yet, so one that arrives is a failure; its header
    // is checked so that the expectations of the readout builder can be added here.
    task automatic judge_readout(input bytes_t frame);
        int count;
        count = int'(get(frame, 44, 2));
        if (frame[42] != 8'd1 || (frame[43] != 8'h45 && frame[43] != 8'h4e) || count > 8
                || int'(get(frame, 38, 2)) != 8 + 12 + 102 * count)
            fail_check($sformatf("readout datagram with a malformed header (%s)", hex_text(frame)));
        else
            fail_check($sformatf("readout datagram for image %0d with %0d arrays, none expected",
                                 get(frame, 46, 4), count));
    endtask

    initial begin : phy_receive
        bytes_t line;
        logic [7:0] value;
        logic enable, error;
        longint start_cycle, last_end_ps;
        last_end_ps = -1;
        wait (loaded);
        forever begin
            @(posedge rgmii_tx_ctl);
            start_cycle = eth_cycle;
            if (last_end_ps >= 0 && $time - last_end_ps < 12 * 8000 - 100)
                fail_check($sformatf("inter-frame gap of %0.1f byte times before the board frame at eth cycle %0d",
                                     real'($time - last_end_ps) / 8000.0, start_cycle));
            line.delete();
            forever begin
                #2000;
                enable = rgmii_tx_ctl;
                value[3:0] = rgmii_txd;
                if (!enable)
                    break;
                @(negedge rgmii_txc);
                #2000;
                error = rgmii_tx_ctl ^ enable;
                value[7:4] = rgmii_txd;
                if (error)
                    fail_check($sformatf("TX_ER in the board frame at eth cycle %0d", start_cycle));
                line.push_back(value);
                @(posedge rgmii_txc);
            end
            last_end_ps = $time - 2000;
            tx_last_end_cycle = eth_cycle;
            judge_board_frame(line, start_cycle, phy_reset_n !== 1'b1);
        end
    end

    // register bus monitor: writes of each value to the scratch register and accesses in all

    int     scratch_writes[int];
    longint bus_accesses = 0;
    longint bus_access_times[$];
    longint bus_done_cycle = -1;

`ifndef TB_PLAYBACK
    always @(posedge eth_clk) begin
        if (`TB_REGISTER_MASTER.bus_request === 1'b1) begin
            bus_accesses++;
            bus_access_times.push_back($time);
            if (`TB_REGISTER_MASTER.bus_write && `TB_REGISTER_MASTER.bus_address == SCRATCH)
                scratch_writes[int'(`TB_REGISTER_MASTER.bus_write_data)] =
                    scratch_writes.exists(int'(`TB_REGISTER_MASTER.bus_write_data))
                    ? scratch_writes[int'(`TB_REGISTER_MASTER.bus_write_data)] + 1 : 1;
        end
        if (`TB_REGISTER_MASTER.bus_done === 1'b1)
            bus_done_cycle = eth_cycle;
    end
`endif

    // host: one request outstanding at a time, under the sequence rules of the register protocol

    logic [31:0] host_tag = '0;
    logic [31:0] host_expected = '0;
    int          host_tags_used = 0;
    bit          host_known = 1'b1;
    bit          eth_reset_since_response = 1'b0;
    bit          frame_loss_allowed = 1'b0;
    bytes_t      last_request_frame;
    bytes_t      last_response_frame;
    logic [31:0] last_read[int];

    int          access_count = 0;
    logic [7:0]  access_command [MAX_ACCESSES];
    logic [15:0] access_address [MAX_ACCESSES];
    logic [31:0] access_data [MAX_ACCESSES];
    logic [31:0] access_mask [MAX_ACCESSES];
    int          access_check [MAX_ACCESSES];
    logic [7:0]  answer_status [MAX_ACCESSES];
    logic [31:0] answer_data [MAX_ACCESSES];

    // check: allowed access statuses (bit s for status s), CHECK_NONZERO for nonzero read data under
    // the mask, CHECK_SAME for the data of the last recorded read of the address, CHECK_RECORD to
    // record a read whose mask is not whole
    task automatic add_access(input logic [7:0] command, input logic [15:0] address, input logic [31:0] data,
                              input logic [31:0] mask = '0, input int check = 1);
        access_command[access_count] = command;
        access_address[access_count] = address;
        access_data[access_count] = data;
        access_mask[access_count] = mask;
        access_check[access_count] = check;
        access_count++;
    endtask

    function automatic bytes_t request_payload(input logic [7:0] version, input logic [7:0] opcode,
                                               input logic [31:0] tag, input logic [31:0] sequence_number,
                                               input int count);
        bytes_t payload;
        put(payload, {24'd0, version}, 1);
        put(payload, {24'd0, opcode}, 1);
        put(payload, count, 2);
        put(payload, tag, 4);
        put(payload, sequence_number, 4);
        for (int index = 0; index < count; index++) begin
            put(payload, {access_command[index], 8'd0, access_address[index]}, 4);
            put(payload, access_command[index] == 8'd0 ? 32'd0 : access_data[index], 4);
        end
        return payload;
    endfunction

    function automatic bytes_t host_frame(input bytes_t payload);
        return udp_frame(BOARD_MAC, HOST_MAC, HOST_IP, BOARD_IP, HOST_PORT, REGISTER_PORT, payload, 16'h1234, 1'b1);
    endfunction

    function automatic bytes_t board_frame(input bytes_t payload);
        return udp_frame(HOST_MAC, BOARD_MAC, BOARD_IP, HOST_IP, REGISTER_PORT, HOST_PORT, payload, 16'h0000, 1'b0);
    endfunction

    // the next register response, or none within the time-out
    task automatic next_response(input longint timeout_ps, output bytes_t frame, output bit found);
        longint waited;
        found = 1'b0;
        waited = 0;
        while (register_responses.size() == 0 && waited < timeout_ps) begin
            #100000;
            waited += 100000;
        end
        if (register_responses.size() != 0) begin
            frame = register_responses.pop_front();
            void'(register_response_cycle.pop_front());
            void'(register_response_cut.pop_front());
            found = 1'b1;
        end
    endtask

    // Sends one request, resending it when no response comes, and judges the response.
    task automatic host_request(input logic [7:0] opcode, input string label, output int request_status,
                                output bit answered, output int mismatches,
                                input logic [31:0] sequence_number = host_expected,
                                input logic [31:0] tag = host_tag, input logic [7:0] version = 8'd1);
        bytes_t frame, response;
        int     count, resends;
        bit     found;
        string  where;

        count = opcode == 8'd2 ? 0 : access_count;
        frame = host_frame(request_payload(version, opcode, tag, sequence_number, count));
        last_request_frame = frame;
        answered = 1'b0;
        mismatches = 0;
        request_status = -1;
        resends = 0;
        where = $sformatf("%s (opcode %0d, tag %08h, sequence %0d, %0d accesses)", label, opcode, tag,
                          sequence_number, count);
        bus_access_times.delete();
        forever begin
            phy_send(frame);
            next_response(RESPONSE_TIMEOUT_PS, response, found);
            if (found)
                break;
            resends++;
            if (!frame_loss_allowed && !eth_reset_since_response) begin
                fail_check($sformatf("%s: no response within %0d us", where, RESPONSE_TIMEOUT_PS / 1000000));
                mismatches++;
            end else begin
                $display("host %0.3f us: %s: no response, resent", $realtime / 1.0e6, where);
            end
            if (resends >= 3) begin
                fail_check($sformatf("%s: no response to %0d sends", where, resends + 1));
                return;
            end
        end
        answered = 1'b1;
        judge_response(response, opcode, tag, sequence_number, count, where, request_status, mismatches);
    endtask

    // A response is judged field by field, then as a whole against the frame that its fields make,
    // so that addresses, ports, lengths, checksums, padding and FCS are checked too.
    task automatic judge_response(input bytes_t response, input logic [7:0] opcode, input logic [31:0] tag,
                                  input logic [31:0] sequence_number, input int count, input string where,
                                  output int request_status, inout int mismatches);
        bytes_t      payload;
        logic [31:0] expected_after;
        logic [7:0]  command, status;
        logic [31:0] data, want;

        last_response_frame = response;
        request_status = -1;

        // the response of the outstanding request, or a late one
        if (response[42] != 8'd1 || response[43] != (opcode | 8'h80) || get(response, 46, 4) != tag
                || get(response, 50, 4) != sequence_number) begin
            fail_check($sformatf("%s: response for opcode %0d, tag %08h, sequence %0d instead", where,
                                 response[43] & 8'h7f, get(response, 46, 4), get(response, 50, 4)));
            mismatches++;
            return;
        end
        request_status = int'(response[58]);
        expected_after = get(response, 54, 4);
        if (request_status == 0) begin
            if (expected_after != sequence_number + 1) begin
                mismatches++;
                $display("  %s: expected number %0d after it, not %0d", where, expected_after, sequence_number + 1);
            end
            if (int'(get(response, 44, 2)) != count) begin
                mismatches++;
                $display("  %s: %0d accesses in the response", where, get(response, 44, 2));
            end
        end else if (host_known && expected_after != host_expected) begin
            // an error response carries E, which is what the host expects it to be
            mismatches++;
            $display("  %s: status %0d carries expected number %0d, the host has %0d", where, request_status,
                     expected_after, host_expected);
        end
        host_expected = expected_after;
        host_known = 1'b1;
        eth_reset_since_response = 1'b0;
        if (request_status == 0 && opcode == 8'd2)
            host_tag = tag;

        for (int index = 42; index < 42 + int'(get(response, 38, 2)) - 8 && index < response.size() - 4; index++)
            payload.push_back(response[index]);
        if (board_frame(payload) != response) begin
            mismatches++;
            $display("  %s: response frame %s\n  differs from the frame of its fields %s", where, hex_text(response),
                     hex_text(board_frame(payload)));
        end
        if (request_status != 0 || opcode == 8'd2)
            return;

        for (int index = 0; index < count; index++) begin
            command = response[62 + 8 * index];
            status = response[63 + 8 * index];
            data = get(response, 66 + 8 * index, 4);
            answer_status[index] = status;
            answer_data[index] = data;
            if (command != access_command[index] || get(response, 64 + 8 * index, 2) != {16'd0, access_address[index]}) begin
                mismatches++;
                $display("  %s: access %0d answers command %0d at %04h", where, index, command,
                         get(response, 64 + 8 * index, 2));
                continue;
            end
            if (access_command[index] > 8'd1) begin
                if (status != 8'd4 || data != access_data[index]) begin
                    mismatches++;
                    $display("  %s: access %0d with command %0d: status %0d data %08h, expected status 4 and %08h",
                             where, index, command, status, data, access_data[index]);
                end
                continue;
            end
            if (status > 8'd4 || !access_check[index][status]) begin
                mismatches++;
                $display("  %s: access %0d (%s %04h): status %0d, allowed %05b", where, index,
                         choose(command == 8'd1, "write", "read"), access_address[index], status,
                         access_check[index][4:0]);
            end
            if (command == 8'd1) begin
                if (data != access_data[index]) begin
                    mismatches++;
                    $display("  %s: write %04h answers data %08h, not the request's %08h", where,
                             access_address[index], data, access_data[index]);
                end
            end else if (status != 8'd0) begin
                if (data != 0) begin
                    mismatches++;
                    $display("  %s: read %04h with status %0d answers data %08h, not zero", where,
                             access_address[index], status, data);
                end
            end else begin
                if ((access_check[index] & CHECK_SAME) != 0)
                    want = last_read.exists(int'(access_address[index])) ? last_read[int'(access_address[index])] : ~data;
                else
                    want = access_data[index];
                if ((access_check[index] & CHECK_NONZERO) != 0 ? (data & access_mask[index]) == 0
                                                                : (data & access_mask[index]) != (want & access_mask[index])) begin
                    mismatches++;
                    $display("  %s: read %04h is %08h, expected %s under mask %08h", where, access_address[index],
                             data, (access_check[index] & CHECK_NONZERO) != 0 ? "nonzero" : $sformatf("%08h", want),
                             access_mask[index]);
                end
                if (access_mask[index] == 32'hffffffff || (access_check[index] & CHECK_RECORD) != 0)
                    last_read[int'(access_address[index])] = data;
            end
        end
    endtask

    // A resynchronize with a new tag at the number the host expects; a sequence error tells
    // the host the board's number, and the next attempt takes a new tag.
    task automatic host_resync(input string label, output bit ok);
        int request_status, mismatches;
        bit answered;
        logic [31:0] tag;
        ok = 1'b0;
        for (int attempt = 0; attempt < 4; attempt++) begin
            host_tags_used++;
            tag = 32'h51e5_0000 + 32'(host_tags_used);
            host_request(8'd2, label, request_status, answered, mismatches, host_expected, tag);
            if (!answered)
                return;
            if (request_status == 0) begin
                ok = mismatches == 0;
                if (!ok)
                    fail_check($sformatf("%s: resynchronize answered wrongly", label));
                return;
            end
            $display("host %0.3f us: %s: resynchronize answered with status %0d, expected number %0d",
                     $realtime / 1.0e6, label, request_status, host_expected);
        end
        fail_check($sformatf("%s: no session after four resynchronize attempts", label));
    endtask

    // the accesses set up with add_access in one request, again in a new session after a session error
    task automatic host_run(input string label, output bit ok, output int request_status);
        bit answered, synced, reset_seen;
        int mismatches;
        ok = 1'b0;
        request_status = -1;
        for (int attempt = 0; attempt < 3; attempt++) begin
            if (host_tag == 0) begin
                host_resync(label, synced);
                if (!synced)
                    return;
            end
            reset_seen = eth_reset_since_response;
            host_request(8'd1, label, request_status, answered, mismatches);
            if (!answered)
                return;
            if (request_status == 2 && reset_seen) begin
                host_tag = '0;
                continue;
            end
            ok = request_status == 0 && mismatches == 0;
            if (!ok)
                fail_check($sformatf("%s: request status %0d, %0d mismatches", label, request_status, mismatches));
            return;
        end
    endtask

    // setup, then timed accesses and the accesses of events until the end

    bit     host_built = 1'b0;
    bit     event_wants_host = 1'b0;
    bit     event_has_host = 1'b0;
    longint ready_time = -1;
    longint loaded_time = -1;
    int     timed_failures = 0;

`ifndef TB_PLAYBACK
    initial host_built = 1'b1;
`endif

    function automatic int request_bytes(input int count);
        return 8 + 14 + 20 + 8 + 12 + 8 * count + 4;
    endfunction

    function automatic longint timed_lead_ps(input int first);
        int count;
        count = 0;
        for (int index = first; index < timed_count && timed_time[index] == timed_time[first] && count < MAX_ACCESSES; index++)
            count++;
        return longint'(request_bytes(count)) * 8000 + 200000;
    endfunction

    // Accesses due at one time share a request, sent so that its accesses start about then. Every
    // request whose send time falls within the horizon is sent, waiting for its time.
    task automatic run_timed(inout int next_timed, input longint horizon_ps);
        int     first, request_status;
        longint due, lead_ps, first_ps, last_ps, until_ps;
        bit     ok, has_write;
        until_ps = $time + horizon_ps;
        while (next_timed < timed_count && timed_time[next_timed] - timed_lead_ps(next_timed) <= until_ps) begin
            first = next_timed;
            due = timed_time[first];
            lead_ps = timed_lead_ps(first);
            access_count = 0;
            while (next_timed < timed_count && timed_time[next_timed] == due && access_count < MAX_ACCESSES) begin
                add_access(timed_command[next_timed], timed_address[next_timed], timed_data[next_timed],
                           timed_mask[next_timed], timed_check[next_timed]);
                next_timed++;
            end
`ifdef TB_PLAYBACK
            continue;
`endif
            if ($time < due - lead_ps)
                #(due - lead_ps - $time);
            has_write = 1'b0;
            for (int index = 0; index < access_count; index++)
                has_write |= access_command[index] == 8'd1;
            host_run($sformatf("accesses due at %0.3f us", due / 1.0e6), ok, request_status);
            first_ps = bus_access_times.size() > 0 ? bus_access_times[0] : -1;
            last_ps = bus_access_times.size() > 0 ? bus_access_times[bus_access_times.size() - 1] : -1;
            if (!ok) begin
                timed_failures++;
            end else if (has_write && (first_ps < due - 400000 || last_ps > due + 700000)) begin
                timed_failures++;
                fail_check($sformatf("register accesses due at %0.3f us were on the bus from %0.3f to %0.3f us",
                                     due / 1.0e6, first_ps / 1.0e6, last_ps / 1.0e6));
            end
        end
    endtask

    task automatic yield_host(inout int next_timed);
        run_timed(next_timed, 20000);
        if (event_wants_host) begin
            event_has_host = 1'b1;
            wait (!event_wants_host);
            event_has_host = 1'b0;
        end
    endtask

    // time of a request of this many accesses with its response, with a margin
    function automatic longint request_time_ps(input int count);
        return 3000000 + longint'(count) * 320000;
    endfunction

    task automatic wait_link();
        // the board sends nothing before its rgmii_rx domain sees the phy clock again
        wait (phy_reset_n === 1'b1);
        #(LINK_UP_PS);
    endtask

    initial begin : host_master
        int          next_timed, step, kind, request_status, mismatches, tries, first, limit;
        bit          ok, answered, writes;
        longint      give_up, first_access_time, accesses_before;
        bytes_t      repeat_frame, repeat_response, response;
        bit          found;
        logic [31:0] old_tag;

        next_timed = 0;
        first_access_time = -1;
        wait (loaded);
`ifdef TB_PLAYBACK
        ready_time = 0;
        loaded_time = 0;
`else
        if (!host_built) begin
            fail_check("the register path is not built");
        end else begin
            #(board_reset_release_ps);
            wait_link();
            host_resync("first session", ok);
            give_up = ready_deadline_ps + 100000000;
            step = 0;
            while (step < setup_count) begin
                kind = setup_kind[step];
                if (ready_time >= 0)
                    yield_host(next_timed);
                if (kind == SETUP_WRITE || kind == SETUP_ACCESS) begin
                    // a batch of writes, again from the first refused one while the core is in reset
                    writes = kind == SETUP_WRITE;
                    first = step;
                    limit = MAX_ACCESSES;
                    if (ready_time >= 0) begin
                        forever begin
                            run_timed(next_timed, request_time_ps(1));
                            if (next_timed >= timed_count)
                                break;
                            limit = int'((timed_time[next_timed] - timed_lead_ps(next_timed) - $time - 3000000) / 320000);
                            if (limit >= 1)
                                break;
                            run_timed(next_timed, timed_time[next_timed] - $time);
                        end
                        if (limit > MAX_ACCESSES)
                            limit = MAX_ACCESSES;
                    end
                    access_count = 0;
                    while (step < setup_count && setup_kind[step] == kind && access_count < limit) begin
                        add_access(setup_command[step], setup_address[step], setup_data[step], setup_mask[step],
                                   writes ? 3 : setup_check[step]);
                        step++;
                    end
                    tries = 0;
                    forever begin
                        host_run($sformatf("setup steps %0d to %0d", first, step - 1), ok, request_status);
                        if (first_access_time < 0)
                            first_access_time = $time;
                        if (!writes || !ok)
                            break;
                        begin
                            int refused;
                            refused = -1;
                            for (int index = 0; index < access_count; index++)
                                if (answer_status[index] != 8'd0 && refused < 0)
                                    refused = index;
                            if (refused < 0)
                                break;
                            tries++;
                            if (tries % 20 == 1)
                                $display("setup %0.3f us: write %04h status %0d, retrying", $realtime / 1.0e6,
                                         access_address[refused], answer_status[refused]);
                            if ($time > give_up) begin
                                fail_check($sformatf("setup write %04h still failing after %0d tries",
                                                     access_address[refused], tries));
                                break;
                            end
                            for (int index = refused; index < access_count; index++) begin
                                access_command[index - refused] = access_command[index];
                                access_address[index - refused] = access_address[index];
                                access_data[index - refused] = access_data[index];
                                access_mask[index - refused] = access_mask[index];
                                access_check[index - refused] = access_check[index];
                            end
                            access_count -= refused;
                            #1000000;
                        end
                    end
                    if (first / 256 != (step - 1) / 256)
                        $display("setup %0.3f us: step %0d of %0d", $realtime / 1.0e6, step, setup_count);
                    continue;
                end
                if (ready_time >= 0)
                    run_timed(next_timed, request_time_ps(1));
                case (kind)
                    SETUP_SWAPWAIT: begin
                        tries = 0;
                        $display("setup %0.3f us: %0d steps at %0.1f ns each, waiting for the swap", $realtime / 1.0e6,
                                 step, real'($time - first_access_time) / real'(step) / 1000.0);
                        forever begin
                            #500000;
                            run_timed(next_timed, request_time_ps(1));
                            access_count = 0;
                            add_access(8'd0, CORE_STATUS, 32'h1, 32'h0, 3);
                            host_run("core status", ok, request_status);
                            tries++;
                            if (tries % 40 == 0)
                                $display("setup %0.3f us: core status %08h", $realtime / 1.0e6, answer_data[0]);
                            if (ok && answer_status[0] == 8'd0 && answer_data[0][1:0] == 2'b01)
                                break;
                            if ($time > give_up) begin
                                fail_check($sformatf("map swap still pending or epoch not aligned (core status %08h)",
                                                     answer_data[0]));
                                break;
                            end
                        end
                    end
                    SETUP_READY: begin
                        ready_time = $time;
                        $display("setup: map live, registers written at %0.3f us", $realtime / 1.0e6);
                    end
                    SETUP_LOADED: begin
                        loaded_time = $time;
                        $display("setup: second map bank written at %0.3f us", $realtime / 1.0e6);
                    end
                    SETUP_DUPLICATE: begin
                        // the same bytes again: the stored response, byte for byte, and nothing executes
                        repeat_frame = last_request_frame;
                        repeat_response = last_response_frame;
                        accesses_before = bus_accesses;
                        phy_send(repeat_frame);
                        next_response(RESPONSE_TIMEOUT_PS, response, found);
                        if (!found)
                            fail_check("duplicate request: no response");
                        else if (response != repeat_response || bus_accesses != accesses_before)
                            fail_check($sformatf("duplicate request: %s, %0d accesses executed",
                                                 choose(response == repeat_response, "stored response sent",
                                                        "response differs from the stored one"),
                                                 bus_accesses - accesses_before));
                        else
                            pass_check();
                    end
                    SETUP_RESYNC: begin
                        // a new session; the old tag then gets a session error carrying E
                        old_tag = host_tag;
                        host_resync("resynchronize in a session", ok);
                        access_count = 0;
                        add_access(8'd0, IDENTITY, 32'h4c310000 + 32'(VARIANT), 32'hffffffff, 1);
                        accesses_before = bus_accesses;
                        host_request(8'd1, "request with the tag before the resynchronize", request_status, answered,
                                     mismatches, host_expected, old_tag);
                        if (ok && answered && request_status == 2 && mismatches == 0 && bus_accesses == accesses_before)
                            pass_check();
                        else
                            fail_check($sformatf("old tag after a resynchronize: status %0d, %0d accesses executed",
                                                 request_status, bus_accesses - accesses_before));
                    end
                    SETUP_WRONG_SEQUENCE: begin
                        access_count = 0;
                        add_access(8'd0, IDENTITY, 32'h4c310000 + 32'(VARIANT), 32'hffffffff, 1);
                        accesses_before = bus_accesses;
                        host_request(8'd1, "request ahead of the expected number", request_status, answered, mismatches,
                                     host_expected + 7);
                        if (answered && request_status == 1 && mismatches == 0 && bus_accesses == accesses_before)
                            pass_check();
                        else
                            fail_check($sformatf("request ahead of the expected number: status %0d, %0d accesses executed",
                                                 request_status, bus_accesses - accesses_before));
                    end
                    SETUP_MALFORMED: begin
                        access_count = 0;
                        add_access(8'd1, SEED_THRESHOLD, 32'd1234, 32'h0, 1);
                        accesses_before = bus_accesses;
                        host_request(8'd1, "request of version 2", request_status, answered, mismatches, host_expected,
                                     host_tag, 8'd2);
                        if (answered && request_status == 3 && mismatches == 0 && bus_accesses == accesses_before)
                            pass_check();
                        else
                            fail_check($sformatf("malformed request: status %0d, %0d accesses executed", request_status,
                                                 bus_accesses - accesses_before));
                    end
                    SETUP_REPLAY: run_replay();
                    SETUP_WAIT: #(setup_data[step] * 1000);
                    SETUP_FLUSH: ;
                    default: ;
                endcase
                step++;
            end
        end
`endif
        forever begin
            yield_host(next_timed);
            #20000;
        end
    end

    // events

    // events that overlap take the host in turn
    int host_ticket = 0;
    int host_serving = 0;

    task automatic acquire_host();
        int ticket;
        ticket = host_ticket++;
        wait (host_serving == ticket);
        event_wants_host = 1'b1;
        wait (event_has_host);
    endtask

    task automatic release_host();
        event_wants_host = 1'b0;
        wait (!event_has_host);
        host_serving++;
    endtask

    task automatic hold_domain(input int domain, input bit hold);
`ifndef TB_PLAYBACK
        case (domain)
            DOMAIN_CORE:     if (hold) force `TB_CLOCK_RESET.core_hold = 1'b1; else release `TB_CLOCK_RESET.core_hold;
            DOMAIN_TX:       if (hold) force `TB_CLOCK_RESET.tx_hold = 1'b1; else release `TB_CLOCK_RESET.tx_hold;
            DOMAIN_RX_LEFT:  if (hold) force `TB_CLOCK_RESET.rx_left_hold = 1'b1; else release `TB_CLOCK_RESET.rx_left_hold;
            DOMAIN_RX_RIGHT: if (hold) force `TB_CLOCK_RESET.rx_right_hold = 1'b1; else release `TB_CLOCK_RESET.rx_right_hold;
            DOMAIN_RGMII_RX: if (hold) force `TB_CLOCK_RESET.rgmii_hold = 1'b1; else release `TB_CLOCK_RESET.rgmii_hold;
            // the eth domain holds every other domain, so its reset alone is the board reset
            DOMAIN_ETH: begin
                board_reset_n = !hold;
                if (hold)
                    eth_reset_since_response = 1'b1;
            end
            default: ;
        endcase
`endif
    endtask

    function automatic logic domain_reset(input int domain);
`ifdef TB_PLAYBACK
        return 1'b0;
`else
        case (domain)
            DOMAIN_CORE:     return dut.core_reset;
            DOMAIN_TX:       return dut.tx_reset;
            DOMAIN_RX_LEFT:  return dut.rx_left_reset;
            DOMAIN_RX_RIGHT: return dut.rx_right_reset;
            DOMAIN_RGMII_RX: return dut.rgmii_rx_reset;
            default:         return dut.eth_reset;
        endcase
`endif
    endfunction

    function automatic string domain_name(input int domain);
        case (domain)
            DOMAIN_CORE:     return "core";
            DOMAIN_TX:       return "tx";
            DOMAIN_RX_LEFT:  return "rx_left";
            DOMAIN_RX_RIGHT: return "rx_right";
            DOMAIN_ETH:      return "eth";
            default:         return "rgmii_rx";
        endcase
    endfunction

    // last rising edge and period of each domain clock, to predict when a reset will end
    real domain_edge_ps [4];
    real domain_period_ps [4];

`ifndef TB_PLAYBACK
    always @(posedge dut.core_clk) begin
        domain_period_ps[DOMAIN_CORE] = real'($time) - domain_edge_ps[DOMAIN_CORE];
        domain_edge_ps[DOMAIN_CORE] = real'($time);
    end
    always @(posedge dut.tx_clk) begin
        domain_period_ps[DOMAIN_TX] = real'($time) - domain_edge_ps[DOMAIN_TX];
        domain_edge_ps[DOMAIN_TX] = real'($time);
    end
    always @(posedge dut.rx_left_clk) begin
        domain_period_ps[DOMAIN_RX_LEFT] = real'($time) - domain_edge_ps[DOMAIN_RX_LEFT];
        domain_edge_ps[DOMAIN_RX_LEFT] = real'($time);
    end
    always @(posedge dut.rx_right_clk) begin
        domain_period_ps[DOMAIN_RX_RIGHT] = real'($time) - domain_edge_ps[DOMAIN_RX_RIGHT];
        domain_edge_ps[DOMAIN_RX_RIGHT] = real'($time);
    end
`endif

    // Receive divider edge: at each start of a receive clock (its first edge, or an edge after a
    // gap of more than 20 ns), which of each pair of forwarded clock edges it rises on. A slip
    // of the divider by one edge-clock cycle is not a start.
    localparam int MAX_DIVIDER_STARTS = 1024;

    int     divider_starts [2];
    real    divider_last_ps [2];
    longint divider_start_ps [2][MAX_DIVIDER_STARTS];
    int     divider_start_edge [2][MAX_DIVIDER_STARTS];

    initial begin
        divider_starts[0] = 0;
        divider_starts[1] = 0;
    end

    task automatic note_divider(input int side);
        longint pair;
        real    now;
        now = real'($time);
        if (divider_starts[side] > 0 && now - divider_last_ps[side] <= 20000.0) begin
            divider_last_ps[side] = now;
            return;
        end
        divider_last_ps[side] = now;
        pair = longint'($floor((now - stream_start_ps - drift_at(side, now)) / (2.0 * BIT_PS) + 0.5));
        if (divider_starts[side] < MAX_DIVIDER_STARTS) begin
            divider_start_ps[side][divider_starts[side]] = $time;
            divider_start_edge[side][divider_starts[side]] = int'(pair % 2);
            divider_starts[side]++;
        end
        $display("%0.3f us: %s receive clock starts on edge %0d of its forwarded clock pair", $realtime / 1.0e6,
                 choose(side == 0, "left", "right"), int'(pair % 2));
    endtask

    function automatic int divider_edge_at(input int side, input longint time_ps);
        int found;
        found = -1;
        for (int start = 0; start < divider_starts[side]; start++)
            if (divider_start_ps[side][start] <= time_ps)
                found = divider_start_edge[side][start];
        return found;
    endfunction

`ifndef TB_PLAYBACK
    always @(posedge dut.rx_left_clk)
        note_divider(0);
    always @(posedge dut.rx_right_clk)
        note_divider(1);
`endif

    // A scenario can put the first lock of a PLL on the reference after a given time onto a
    // reference edge of the model's grid, so that its case does not rest on the draws of
    // +pll_seed. The locks after it draw again. The entries of one PLL come in time order.
`ifndef TB_PLAYBACK
`define TB_PLL_LOCKS(pll, which) \
    initial begin \
        int locks; \
        wait (loaded); \
        for (int entry = 0; entry < pll_lock_count; entry++) begin \
            if (pll_lock_pll[entry] == which) begin \
                if (pll_lock_after[entry] > $time) \
                    #(pll_lock_after[entry] - $time); \
                locks = pll.lock_count; \
                pll.forced_grid_phase = pll_lock_phase[entry]; \
                wait (pll.lock_count > locks); \
                pll.forced_grid_phase = -1; \
            end \
        end \
    end
    `TB_PLL_LOCKS(`TB_CORE_PLL, 0)
    `TB_PLL_LOCKS(`TB_TX_PLL, 1)
`endif

    // Releases the hold so that the domain reset ends just before an access of the request that
    // is running: the access after a bus_done comes a fixed number of eth cycles later, the hold
    // clears at the next eth edge, and the reset ends on the second domain clock edge after that.
    // Edges are sampled as the eth logic sees them, so X is the first eth edge with the reset low
    // and the access must be taken at edge X + 1.
    task automatic release_on_access(input int domain, input int accesses, output longint hit_index,
                                     output longint distance);
        longint edge_index, done_edge, request_edge, gap, chosen, reset_low_edge, seen;
        real    edge_ps, clear_ps, first_ps, second_ps;
        logic   request_now, done_now;
        bit     released;

        hit_index = -1;
        distance = -1;
        gap = -1;
        done_edge = -1;
        chosen = -1;
        released = 1'b0;
        reset_low_edge = -1;
        seen = 0;
`ifndef TB_PLAYBACK
        for (edge_index = 0; edge_index < 200000; edge_index++) begin
            @(posedge eth_clk);
            edge_ps = real'($time);
            request_now = `TB_REGISTER_MASTER.bus_request === 1'b1;
            done_now = `TB_REGISTER_MASTER.bus_done === 1'b1;
            if (request_now) begin
                seen++;
                if (done_edge >= 0 && !released)
                    gap = edge_index - done_edge;
                if (released && reset_low_edge >= 0) begin
                    hit_index = seen - 1;
                    distance = edge_index - reset_low_edge;
                    return;
                end
            end
            if (released) begin
                if (reset_low_edge < 0 && domain_reset(domain) === 1'b0)
                    reset_low_edge = edge_index;
                if (seen >= accesses)
                    return;
                continue;
            end
            if (done_now)
                done_edge = edge_index;
            if (seen >= accesses - 1) begin
                // no read left to time the release against
                hold_domain(domain, 1'b0);
                released = 1'b1;
                $display("event %0.3f us: %s hold released without a read to time it", $realtime / 1.0e6,
                         domain_name(domain));
                continue;
            end
            if (!(done_now && gap > 2))
                continue;

            // this edge is D; find r in D .. D + gap - 2 whose reset end makes X + 1 = D + gap
            chosen = -1;
            for (longint r = 0; r <= gap - 2 && chosen < 0; r++) begin
                longint x;
                clear_ps = edge_ps + real'(r + 1) * 8000.0;
                first_ps = domain_edge_ps[domain];
                while (first_ps <= clear_ps)
                    first_ps += domain_period_ps[domain];
                second_ps = first_ps + domain_period_ps[domain];
                x = longint'($ceil((second_ps - edge_ps) / 8000.0));
                if (x * 8000 == longint'(second_ps - edge_ps))
                    x++;
                if (x + 1 == gap)
                    chosen = r;
            end
            if (chosen < 0)
                continue;
            #(chosen * 8000 + 7999);
            hold_domain(domain, 1'b0);
            released = 1'b1;
            $display("event %0.3f us: %s hold released before access %0d", $realtime / 1.0e6, domain_name(domain), seen);
            // the skipped edges are counted on the next loop turns
            edge_index += chosen;
        end
`endif
    endtask

    // the register that answers for a domain and what it must read
    function automatic logic [15:0] domain_register(input int domain, input int index);
        case (domain)
            DOMAIN_TX:       return TX_WORD_OFFSET;
            DOMAIN_RX_LEFT:  return LANE_STATUS + 16'(index % 2 == 0 ? index / 2 % 16 : 16 + index / 2 % 16);
            DOMAIN_RX_RIGHT: return LANE_STATUS + 16'(index % 2 == 0 ? 16 + index / 2 % 16 : index / 2 % 16);
            default:         return IDENTITY;
        endcase
    endfunction

    // A request of reads of the domain's register runs while the reset is held, and the hold is
    // released so that one read is taken in the first eth cycle after the reset ends. Reads taken
    // while the domain is held answer status 1, the first one after it 0 with the right data or
    // 1 (core and transmit only, since the bridge sees the release two cycles late), and the
    // later ones 0. After a receive reset that side's lanes read not aligned and the others aligned.
    task automatic run_bridged_reset(input int index);
        int     domain, accesses, request_status, mismatches, held;
        longint hit, distance;
        bit     answered, all_ok, bridged;
        bytes_t frame, response;
        bit     found;

        domain = event_argument[index];
        bridged = domain == DOMAIN_CORE || domain == DOMAIN_TX;
        accesses = bridged ? MAX_ACCESSES : 8;
        access_count = 0;
        for (int read = 0; read < accesses; read++) begin
            logic [15:0] address;
            address = domain_register(domain, read);
            if (domain == DOMAIN_TX)
                add_access(8'd0, address, TX_WORD_OFFSET_RESET, 32'hffffffff, 3);
            else if (domain == DOMAIN_CORE)
                add_access(8'd0, address, 32'h4c310000 + 32'(VARIANT), 32'hffffffff, 3);
            else
                // the reset side reads not aligned; the other side may still be training
                add_access(8'd0, address, 32'h0, read % 2 == 0 ? 32'h1 : 32'h0, 1);
        end
        frame = host_frame(request_payload(8'd1, 8'd1, host_tag, host_expected, access_count));

        // bridged domains: the accesses start just after the hold is set; receive domains: just before
        // the end of the reset, which then waits for the request
        if (bridged) begin
            if (event_start[index] - longint'(request_bytes(access_count)) * 8000 > $time)
                #(event_start[index] - longint'(request_bytes(access_count)) * 8000 - $time);
        end else begin
            if (event_end[index] - longint'(request_bytes(access_count)) * 8000 > $time)
                #(event_end[index] - longint'(request_bytes(access_count)) * 8000 - $time);
        end
        bus_access_times.delete();
        phy_send(frame);
        if (bridged) begin
            if ($time < event_start[index])
                #(event_start[index] - $time);
            $display("event %0.3f us: %s reset asserted", $realtime / 1.0e6, domain_name(domain));
            hold_domain(domain, 1'b1);
            if ($time < event_end[index])
                #(event_end[index] - $time);
        end
        release_on_access(domain, accesses, hit, distance);
        next_response(RESPONSE_TIMEOUT_PS, response, found);
        if (!found) begin
            fail_check($sformatf("%s reset: no response to the reads around it", domain_name(domain)));
            return;
        end

        // each read judged by when it was taken
        held = 0;
        for (int read = 0; read < access_count; read++) begin
            if (hit < 0 || read < hit) begin
                access_check[read] = bridged ? 2 : 1;
                if (bridged)
                    held++;
            end else if (read == hit) begin
                access_check[read] = bridged ? 3 : 1;
            end
        end
        mismatches = 0;
        judge_response(response, 8'd1, host_tag, host_expected, access_count,
                       $sformatf("reads around the %s reset", domain_name(domain)), request_status, mismatches);
        all_ok = request_status == 0 && mismatches == 0 && hit >= 0 && distance == 1 && (!bridged || held > 0);
        $display("event %0.3f us: %s reset released, read %0d taken %0d eth cycles after its end (status %0d), %0d reads held",
                 $realtime / 1.0e6, domain_name(domain), hit, distance, hit >= 0 ? answer_status[hit] : -1, held);
        if (all_ok)
            pass_check();
        else
            fail_check($sformatf("register access around the %s reset (read %0d at %0d cycles, %0d mismatches)",
                                 domain_name(domain), hit, distance, mismatches));
    endtask

    // A frame being received when the rgmii_rx reset asserts is dropped, and the same frame sent
    // in the first receive cycle after the reset ends is executed once.
    task automatic run_rgmii_reset(input int index);
        bytes_t frame, response;
        bit     found;
        longint accesses_before;
        int     request_status, mismatches;

        access_count = 0;
        add_access(8'd1, SCRATCH, SCRATCH_RESET, 32'h0, 1);
        add_access(8'd0, IDENTITY, 32'h4c310000 + 32'(VARIANT), 32'hffffffff, 1);
        frame = host_frame(request_payload(8'd1, 8'd1, host_tag, host_expected, access_count));
        if (event_start[index] - longint'(frame.size()) * 4000 > $time)
            #(event_start[index] - longint'(frame.size()) * 4000 - $time);
        accesses_before = bus_accesses;
        phy_send(frame);
        if ($time < event_start[index])
            #(event_start[index] - $time);
        $display("event %0.3f us: rgmii_rx reset asserted, phy %s", $realtime / 1.0e6, choose(phy_busy, "sending", "idle"));
        if (!phy_busy)
            fail_check("rgmii_rx reset: the request frame was not on the wire when the reset asserted");
        hold_domain(DOMAIN_RGMII_RX, 1'b1);
        if ($time < event_end[index])
            #(event_end[index] - $time);
        wait (!phy_busy);
        hold_domain(DOMAIN_RGMII_RX, 1'b0);
        phy_send(frame, -1, 1'b1);
        next_response(RESPONSE_TIMEOUT_PS, response, found);
        $display("event %0.3f us: rgmii_rx reset released, frame sent again from eth cycle %0d", $realtime / 1.0e6,
                 phy_frame_start_cycle);
        if (!found) begin
            fail_check("rgmii_rx reset: the frame sent in the first cycle after it was not answered");
            return;
        end
        mismatches = 0;
        judge_response(response, 8'd1, host_tag, host_expected, access_count, "request around the rgmii_rx reset",
                       request_status, mismatches);
        if (request_status == 0 && mismatches == 0 && bus_accesses - accesses_before == 2)
            pass_check();
        else
            fail_check($sformatf("request around the rgmii_rx reset: status %0d, %0d mismatches, %0d accesses executed",
                                 request_status, mismatches, bus_accesses - accesses_before));
    endtask

    // A request running when the board reset asserts is abandoned. The same request, sent in the
    // first rgmii_rx cycle after that domain's reset ends, is the first that the board can
    // receive, and it gets a session error carrying the number that it did not use up.
    task automatic run_board_reset(input int index);
        bytes_t frame, response;
        bit     found, ok;
        int     request_status, mismatches;

        access_count = 0;
        for (int read = 0; read < MAX_ACCESSES; read++)
            add_access(8'd0, IDENTITY, 32'h4c310000 + 32'(VARIANT), 32'hffffffff, 1);
        frame = host_frame(request_payload(8'd1, 8'd1, host_tag, host_expected, access_count));
        if (event_start[index] - longint'(request_bytes(access_count)) * 8000 - 1000000 > $time)
            #(event_start[index] - longint'(request_bytes(access_count)) * 8000 - 1000000 - $time);
        bus_access_times.delete();
        phy_send(frame);
        if ($time < event_start[index])
            #(event_start[index] - $time);
        $display("event %0.3f us: eth reset asserted, %0d reads of the request taken", $realtime / 1.0e6,
                 bus_access_times.size());
        if (bus_access_times.size() == 0 || bus_access_times.size() >= MAX_ACCESSES)
            fail_check("eth reset: the request was not running when the reset asserted");
        hold_domain(DOMAIN_ETH, 1'b1);
        if ($time < event_end[index])
            #(event_end[index] - $time);
        hold_domain(DOMAIN_ETH, 1'b0);
        phy_send(frame, -1, 1'b1);
        next_response(RESPONSE_TIMEOUT_PS + LINK_UP_PS, response, found);
        $display("event %0.3f us: eth reset released, request sent again from eth cycle %0d", $realtime / 1.0e6,
                 phy_frame_start_cycle);
        if (!found) begin
            fail_check("eth reset: no answer to the request in the first rgmii_rx cycle after the reset");
            return;
        end
        if (register_responses.size() != 0)
            fail_check("eth reset: more than one response after it");
        mismatches = 0;
        judge_response(response, 8'd1, host_tag, host_expected, access_count, "request after the eth reset",
                       request_status, mismatches);
        host_tag = '0;
        host_resync("session after the eth reset", ok);
        if (request_status == 2 && mismatches == 0 && ok)
            pass_check();
        else
            fail_check($sformatf("request after the eth reset: status %0d, %0d mismatches", request_status, mismatches));
    endtask

    task automatic run_reset(input int index);
        int domain;
        domain = event_argument[index];
        if (event_start[index] - 10000000 > $time)
            #(event_start[index] - 10000000 - $time);
        while (loaded_time < 0 && $time < event_start[index] - 2000000)
            #100000;

        // a receive side is held from the start without the host, which it needs only for the reads
        if (domain == DOMAIN_RX_LEFT || domain == DOMAIN_RX_RIGHT) begin
            if ($time < event_start[index])
                #(event_start[index] - $time);
            $display("event %0.3f us: %s reset asserted", $realtime / 1.0e6, domain_name(domain));
            hold_domain(domain, 1'b1);
        end
        if (loaded_time < 0) begin
            fail_check($sformatf("%s reset at %0.3f us: the setup had not finished", domain_name(domain),
                                 event_start[index] / 1.0e6));
            return;
        end
        acquire_host();
        if (host_tag == 0) begin
            bit ok;
            host_resync("session before an event", ok);
        end
        case (domain)
            DOMAIN_RGMII_RX: run_rgmii_reset(index);
            DOMAIN_ETH:      run_board_reset(index);
            default:         run_bridged_reset(index);
        endcase
        release_host();
    endtask

    task automatic run_event(input int index);
        case (event_kind[index])
            EVENT_RESET: run_reset(index);
            EVENT_FWDSTOP: begin
                #(event_start[index]);
                fwd_stopped[event_argument[index]] = 1'b1;
                $display("event %0.3f us: %s forwarded clock stopped", $realtime / 1.0e6,
                         choose(event_argument[index] == 0, "left", "right"));
                #(event_end[index] - event_start[index]);
                fwd_stopped[event_argument[index]] = 1'b0;
                $display("event %0.3f us: forwarded clock restarted", $realtime / 1.0e6);
            end
            EVENT_REFSTOP: begin
                #(event_start[index]);
                ref_stopped = 1'b1;
                $display("event %0.3f us: reference stopped", $realtime / 1.0e6);
                #(event_end[index] - event_start[index]);
                ref_stopped = 1'b0;
                $display("event %0.3f us: reference restarted", $realtime / 1.0e6);
            end
            default: ;
        endcase
    endtask

    for (genvar index = 0; index < MAX_EVENTS; index++) begin : g_event
        initial begin
            wait (loaded);
            if (index < event_count)
                run_event(index);
        end
    end

    // replay of the register protocol cases through the pins

    longint    echo_latency = -1;

    function automatic bytes_t replay_payload(input int opcode, input logic [31:0] tag, input logic [31:0] number,
                                              input logic [31:0] value);
        bytes_t payload;
        put(payload, 1, 1);
        put(payload, opcode, 1);
        put(payload, opcode == 1 ? 1 : 0, 2);
        put(payload, tag, 4);
        put(payload, number, 4);
        if (opcode == 1) begin
            put(payload, {16'h0100, SCRATCH}, 4);
            put(payload, value, 4);
        end
        return payload;
    endfunction

    function automatic bytes_t replay_response(input int opcode, input logic [31:0] tag, input logic [31:0] number,
                                               input logic [31:0] expected, input int status, input logic [31:0] value);
        bytes_t payload;
        put(payload, 1, 1);
        put(payload, opcode | 8'h80, 1);
        put(payload, opcode == 1 && status == 0 ? 1 : 0, 2);
        put(payload, tag, 4);
        put(payload, number, 4);
        put(payload, expected, 4);
        put(payload, {8'(status), 24'd0}, 4);
        if (opcode == 1 && status == 0) begin
            put(payload, {16'h0100, SCRATCH}, 4);
            put(payload, value, 4);
        end
        return board_frame(payload);
    endfunction

    task automatic replay_calibrate();
        bytes_t reply;
        longint sent;
        echo_start_cycle = -1;
        echo_replies.delete();
        echo_reply_cut.delete();
        phy_send(calibrate_frame);
        wait (phy_busy);
        wait (!phy_busy);
        sent = phy_last_byte_cycle;
        for (int wait_cycles = 0; wait_cycles < 20000 && echo_replies.size() == 0; wait_cycles++)
            @(posedge eth_clk);
        if (echo_replies.size() == 0) begin
            fail_check("replay: no echo reply to the calibration ping");
            return;
        end
        reply = echo_replies.pop_front();
        void'(echo_reply_cut.pop_front());
        if (reply != calibrate_echo)
            fail_check($sformatf("replay: calibration echo reply %s, expected %s", hex_text(reply), hex_text(calibrate_echo)));
        echo_latency = echo_start_cycle - sent;
        $display("replay: echo latency %0d eth cycles", echo_latency);
    endtask

    task automatic run_replay_case(input int first, input int last);
        string       name;
        ReplayItem   item, action;
        ReplayItem   actions[$];
        ReplayItem   labels[string];
        bytes_t      wanted[$];
        bytes_t      echoes[$];
        bytes_t      got;
        longint      base, zero, shift, at, busy_shift;
        longint      final_expected;
        int          request_status, mismatches, errors, runs_count;
        bit          answered, had_reset;
        bit          reset_off[longint];
        ReplayItem   runs[$];

        name = replay_items[first].label;
        errors = 0;
        had_reset = 1'b0;
        base = host_expected;
        final_expected = -1;

        // the case's state: its session and expected number, with the sequence numbers taken
        // relative to the board's number now
        for (int index = first + 1; index <= last; index++) begin
            item = replay_items[index];
            if (item.kind == "prime") begin
                host_request(8'd2, {name, ": prime"}, request_status, answered, mismatches, host_expected, item.tag);
                if (item.sequence_number >= 2) begin
                    access_count = 0;
                    add_access(8'd1, SCRATCH, 32'h9e000000 + 32'(item.sequence_number - 1), 32'h0, 1);
                    host_request(8'd1, {name, ": prime"}, request_status, answered, mismatches, host_expected, item.tag);
                end
                base = host_expected - item.sequence_number;
                if (request_status != 0 || mismatches != 0)
                    errors++;
            end
        end
        if (echo_latency < 0)
            replay_calibrate();

        zero = eth_cycle > tx_last_end_cycle + 1 ? eth_cycle : tx_last_end_cycle + 1;
        busy_shift = 0;
        for (int index = first + 1; index <= last; index++) begin
            item = replay_items[index];
            case (item.kind)
                "send", "resend", "reset": actions.push_back(item);
                "busy": begin
                    at = zero + item.at - echo_latency - (8 + item.frame.size());
                    if (at < eth_cycle + 2 && eth_cycle + 2 - at > busy_shift)
                        busy_shift = eth_cycle + 2 - at;
                    actions.push_back(item);
                end
                "echo": echoes.push_back(item.frame);
                "expect": ;
                "runs": runs.push_back(item);
                default: ;
            endcase
        end
        zero += busy_shift;
        // in time order, keeping the order of the case for equal times
        foreach (actions[index])
            actions[index].order = actions[index].kind == "busy"
                ? actions[index].at - echo_latency - (8 + actions[index].frame.size()) : actions[index].at;
        for (int index = 1; index < actions.size(); index++)
            for (int slot = index; slot > 0 && actions[slot - 1].order > actions[slot].order; slot--) begin
                action = actions[slot];
                actions[slot] = actions[slot - 1];
                actions[slot - 1] = action;
            end
        foreach (actions[index])
            if (actions[index].kind == "reset" && actions[index].value == 0)
                reset_off[actions[index].at] = 1'b1;
        $display("replay %s from eth cycle %0d, sequence base %0d", name, zero, base);
        register_responses.delete();
        register_response_cycle.delete();
        register_response_cut.delete();
        echo_replies.delete();
        echo_reply_cut.delete();

        shift = 0;
        foreach (actions[index]) begin
            action = actions[index];
            at = zero + shift + action.order;
            while (eth_cycle < at - 4)
                @(posedge eth_clk);
            case (action.kind)
                "send": begin
                    action.frame = host_frame(replay_payload(action.opcode, action.tag,
                                                             32'(base + action.sequence_number), action.value));
                    labels[action.label] = action;
                    if (reset_off.exists(action.at))
                        phy_send(action.frame, -1, 1'b1);
                    else
                        phy_send(action.frame, at);
                end
                "resend": begin
                    if (!labels.exists(action.label)) begin
                        fail_check($sformatf("replay %s: label %s sent again before it is sent", name, action.label));
                        errors++;
                    end else if (reset_off.exists(action.at)) begin
                        phy_send(labels[action.label].frame, -1, 1'b1);
                    end else begin
                        phy_send(labels[action.label].frame, at);
                    end
                end
                "busy": phy_send(action.frame, at);
                "reset": begin
                    while (eth_cycle < at)
                        @(posedge eth_clk);
                    if (action.value != 0) begin
                        board_reset_n = 1'b0;
                        eth_reset_since_response = 1'b1;
                        had_reset = 1'b1;
                    end else begin
                        // later events wait until the board can receive again
                        board_reset_n = 1'b1;
`ifndef TB_PLAYBACK
                        wait (dut.rgmii_rx_reset === 1'b1);
                        wait (dut.rgmii_rx_reset === 1'b0);
`endif
                        shift += eth_cycle - at;
                        $display("replay %s: the board receives again %0d eth cycles after the reset", name, eth_cycle - at);
                    end
                end
                default: ;
            endcase
        end

        // every response in order, then nothing more
        for (int index = first + 1; index <= last; index++) begin
            item = replay_items[index];
            if (item.kind == "expect") begin
                if (!labels.exists(item.label)) begin
                    fail_check($sformatf("replay %s: expectation for label %s, which was never sent", name, item.label));
                    errors++;
                    continue;
                end
                action = labels[item.label];
                wanted.push_back(replay_response(action.opcode, action.tag, 32'(base + action.sequence_number),
                                                 32'(base + item.expected), item.status, action.value));
                final_expected = base + item.expected;
            end
        end
        for (int cycles = 0; cycles < 60000 && (register_responses.size() < wanted.size() || echo_replies.size() < echoes.size()
                                                || phy_busy || phy_queue.size() != 0); cycles++)
            @(posedge eth_clk);
        repeat (2000) @(posedge eth_clk);
        foreach (wanted[index]) begin
            if (register_responses.size() == 0) begin
                fail_check($sformatf("replay %s: response %0d of %0d missing", name, index + 1, wanted.size()));
                errors++;
                break;
            end
            got = register_responses.pop_front();
            void'(register_response_cycle.pop_front());
            if (register_response_cut.pop_front() && got.size() < wanted[index].size())
                wanted[index] = wanted[index][0:got.size() - 1];
            if (got != wanted[index]) begin
                $display("  replay %s: response %0d is %s\n  expected %s", name, index + 1, hex_text(got),
                         hex_text(wanted[index]));
                errors++;
            end else begin
                $display("  replay %s: response %0d status %0d expected number %0d", name, index + 1, got[58],
                         get(got, 54, 4));
            end
        end
        while (register_responses.size() != 0) begin
            got = register_responses.pop_front();
            void'(register_response_cycle.pop_front());
            void'(register_response_cut.pop_front());
            $display("  replay %s: response not expected %s", name, hex_text(got));
            errors++;
        end
        foreach (echoes[index]) begin
            bytes_t echo;
            echo = echoes[index];
            if (echo_replies.size() != 0 && echo_reply_cut[0] && echo_replies[0].size() < echo.size())
                echo = echo[0:echo_replies[0].size() - 1];
            if (echo_replies.size() == 0 || echo_replies[0] != echo) begin
                $display("  replay %s: echo reply %0d missing or wrong", name, index + 1);
                errors++;
            end
            if (echo_replies.size() != 0) begin
                void'(echo_replies.pop_front());
                void'(echo_reply_cut.pop_front());
            end
        end
        foreach (runs[index]) begin
            runs_count = scratch_writes.exists(int'(runs[index].value)) ? scratch_writes[int'(runs[index].value)] : 0;
            if (runs_count < runs[index].low || runs_count > runs[index].high) begin
                $display("  replay %s: write of %08h reached the bus %0d times, expected %0d to %0d", name,
                         runs[index].value, runs_count, runs[index].low, runs[index].high);
                errors++;
            end
        end
        if (errors == 0)
            pass_check();
        else
            fail_check($sformatf("replay %s: %0d mismatches", name, errors));

        // the host's own session is gone; after a reset the core must be up again before the next case
        host_tag = '0;
        if (final_expected >= 0)
            host_expected = 32'(final_expected);
        if (had_reset) begin
            bit ok;
            int request_status;
            for (int tries = 0; tries < 200; tries++) begin
                access_count = 0;
                add_access(8'd0, IDENTITY, 32'h4c310000 + 32'(VARIANT), 32'hffffffff, 3);
                host_run({name, ": core up after the reset"}, ok, request_status);
                if (!ok || answer_status[0] == 8'd0)
                    break;
                #2000000;
            end
        end
    endtask

    task automatic run_replay();
        int first;
        first = -1;
        for (int index = 0; index <= replay_items.size(); index++) begin
            if (index == replay_items.size() || replay_items[index].kind == "case") begin
                if (first >= 0)
                    run_replay_case(first, index - 1);
                first = index;
            end
        end
        // the scratch register is the readout threshold, which goes back to its reset value
        access_count = 0;
        add_access(8'd1, SCRATCH, SCRATCH_RESET, 32'h0, 1);
        add_access(8'd0, SCRATCH, SCRATCH_RESET, 32'hffffffff, 1);
        begin
            bit ok;
            int request_status;
            host_run("readout threshold back to its reset value", ok, request_status);
        end
    endtask

    // output capture: sample each pair half a bit after every edge of the forwarded clock

    logic [9:0] shift [2];
    real        shift_time [2][10];
    bit         locked [2];
    int         bit_count [2];
    bit         disparity_positive [2];
    bit         second_symbol [2];
    logic [7:0] first_byte [2];
    bit         first_control [2];
    real        word_time [2];
    bit         in_frame [2];
    int         frame_word [2];
    logic [15:0] frame_words [2][22];
    logic [7:0] frame_soi [2];
    real        frame_soi_time [2];
    real        frame_word3_time [2];
    bit         frame_ready [2];
    bit         bad_run [2];

    function automatic bit in_moves(input int image);
        for (int window = 0; window < move_count; window++)
            if (image >= move_first[window] && image <= move_last[window])
                return 1'b1;
        return 1'b0;
    endfunction

    // The restart of the transmit pattern at an epoch move cuts one idle word between frames. Errors
    // in a gap after a frame of a move window are held until the next frame, and they are allowed
    // only when that frame shows a move.
    int restart_errors [2] = '{0, 0};
    int last_image = -1;

    task automatic link_error(input int pair, input string message, input real time_ps, input bit between = 1'b0);
        if (!in_quiet(time_ps) && between && last_image >= 0 && in_moves(last_image) && restart_errors[pair] < 2) begin
            restart_errors[pair]++;
            $display("pair %s at %0.3f us: %s, allowed only if the next frame shows an epoch move",
                     choose(pair == 0, "A", "B"), time_ps / 1.0e6, message);
        end else if (in_quiet(time_ps)) begin
            link_errors_quiet++;
        end else begin
            link_errors++;
            fail_check($sformatf("pair %s: %s", choose(pair == 0, "A", "B"), message));
        end
    endtask

    task automatic take_word(input int pair, input logic [7:0] byte0, input bit control0,
                             input logic [7:0] byte1, input bit control1, input real time_ps);
        if (!in_frame[pair]) begin
            if (control0 && byte0 == K28_5 && !control1 && byte1 == D16_2) begin
                bad_run[pair] = 1'b0;
                if (pair == 0)
                    for (int window = 0; window < idle_count; window++)
                        if (time_ps >= real'(idle_start[window]) && time_ps <= real'(idle_end[window]))
                            idle_seen[window]++;
            end else if (control0 && byte0 == K27_7 && !control1) begin
                first_soi_seen = 1'b1;
                in_frame[pair] = 1'b1;
                frame_word[pair] = 1;
                frame_soi[pair] = byte1;
                frame_soi_time[pair] = time_ps;
                bad_run[pair] = 1'b0;
            end else if (!bad_run[pair]) begin
                bad_run[pair] = 1'b1;
                link_error(pair, $sformatf("word %s%02h %s%02h between frames", choose(control0, "K", "D"), byte0,
                                           choose(control1, "K", "D"), byte1), time_ps, 1'b1);
            end
        end else if (control0 || control1) begin
            in_frame[pair] = 1'b0;
            link_error(pair, $sformatf("control symbol in word %0d of a frame", frame_word[pair]), time_ps);
        end else begin
            frame_words[pair][frame_word[pair]] = {byte1, byte0};
            if (frame_word[pair] == 3)
                frame_word3_time[pair] = time_ps;
            frame_word[pair]++;
            if (frame_word[pair] == 22) begin
                in_frame[pair] = 1'b0;
                frame_ready[pair] = 1'b1;
            end
        end
    endtask

    task automatic take_bit(input int pair, input logic value, input real time_ps);
        logic [10:0] entry;
        logic [9:0]  code;

        shift[pair] = {value, shift[pair][9:1]};
        for (int k = 0; k < 9; k++)
            shift_time[pair][k] = shift_time[pair][k + 1];
        shift_time[pair][9] = time_ps;
        if (!locked[pair]) begin
            if (shift[pair] == K28_5_NEGATIVE || shift[pair] == K28_5_POSITIVE) begin
                locked[pair] = 1'b1;
                bit_count[pair] = 0;
                second_symbol[pair] = 1'b0;
                disparity_positive[pair] = shift[pair] == K28_5_POSITIVE;
            end else begin
                return;
            end
        end else begin
            bit_count[pair]++;
            if (bit_count[pair] < 10)
                return;
            bit_count[pair] = 0;
        end

        code = shift[pair];
        entry = decode_entry[{disparity_positive[pair], code}];
        disparity_positive[pair] = entry[8];
        if (entry[10]) begin
            bit between;
            between = !in_frame[pair];
            locked[pair] = 1'b0;
            in_frame[pair] = 1'b0;
            link_error(pair, $sformatf("code error (group %03h), word alignment lost", code), shift_time[pair][0],
                       between);
            return;
        end
        if (!second_symbol[pair]) begin
            first_byte[pair] = entry[7:0];
            first_control[pair] = entry[9];
            word_time[pair] = shift_time[pair][0];
            second_symbol[pair] = 1'b1;
        end else begin
            second_symbol[pair] = 1'b0;
            take_word(pair, first_byte[pair], first_control[pair], entry[7:0], entry[9], word_time[pair]);
        end
    endtask

    always @(posedge tx_fwd_clk or negedge tx_fwd_clk) begin : capture
        real  edge_ps;
        logic a, b;
        edge_ps = $realtime;
        #(HALF_BIT_PS);
        a = tx_data[0];
        b = tx_data[1];
        take_bit(0, a, edge_ps);
        take_bit(1, b, edge_ps);
        if (frame_ready[0] && frame_ready[1]) begin
            frame_ready[0] = 1'b0;
            frame_ready[1] = 1'b0;
            check_frame();
        end else if (frame_ready[0] != frame_ready[1] && !in_frame[frame_ready[0] ? 1 : 0]) begin
            link_error(frame_ready[0] ? 0 : 1, "frame on one pair only", edge_ps);
            frame_ready[0] = 1'b0;
            frame_ready[1] = 1'b0;
        end
    end

    // transmit underrun: a frame entry not written when the link sends it
    int underruns = 0;

`ifndef TB_PLAYBACK
    always @(posedge dut.tx_underrun) begin
        underruns++;
        if (underruns <= 5)
            fail_check("tx_underrun pulsed, the transmit link found a frame entry not ready");
        else
            failed++;
    end
`endif

    // end of each side's first training pass after power-up, taken from the training engines
    real pass_end_ps [2] = '{-1.0, -1.0};

`ifndef TB_PLAYBACK
    logic [1:0] pass_level = '0;

    always @(`TB_SHELL.first_pass) begin
        for (int side = 0; side < 2; side++) begin
            if (pass_level[side] && !`TB_SHELL.first_pass[side]) begin
                $display("%0.3f us: %s side ends a first training pass", $realtime / 1.0e6,
                         choose(side == 0, "left", "right"));
                if (pass_end_ps[side] < 0.0)
                    pass_end_ps[side] = $realtime;
            end
            pass_level[side] = `TB_SHELL.first_pass[side];
        end
    end
`endif

    // The first frame after configuration waits for the first training pass of both sides. Its
    // slowest CRC word must come within the scenario's bounds after the later end.
    task automatic check_training_wait(input int image);
        real wait_ps;
        if (pass_end_ps[0] < 0.0 || pass_end_ps[1] < 0.0) begin
            fail_check($sformatf("first frame (image %0d) before the %s side has ended its first training pass",
                                 image_number[image], choose(pass_end_ps[0] < 0.0, "left", "right")));
            return;
        end
        wait_ps = input_time_ps[image] - (pass_end_ps[0] > pass_end_ps[1] ? pass_end_ps[0] : pass_end_ps[1]);
        $display("first frame (image %0d): slowest CRC word %0.3f us after the first training passes (%0.3f us, %0.3f us)",
                 image_number[image], wait_ps / 1.0e6, pass_end_ps[0] / 1.0e6, pass_end_ps[1] / 1.0e6);
        if (input_time_ps[image] >= 0.0 && wait_ps >= real'(training_wait_low_ps)
                && wait_ps <= real'(training_wait_high_ps))
            pass_check();
        else
            fail_check($sformatf("first frame (image %0d) %0.3f us after the first training passes, not %0.3f to %0.3f us",
                                 image_number[image], wait_ps / 1.0e6, training_wait_low_ps / 1.0e6,
                                 training_wait_high_ps / 1.0e6));
    endtask

    // The race side's pass end must fall after the low bound and by the high one, and the other
    // side's by the high one too, since the collection waits for the later pass. Outside it the
    // stimulus no longer places its SOI against the last training, and the run still passes.
    task automatic check_race_window();
        string side_name, other_name;
        real   own_ps, other_ps;
        side_name = choose(race_side == 0, "left", "right");
        other_name = choose(race_side == 0, "right", "left");
        own_ps = pass_end_ps[race_side];
        other_ps = pass_end_ps[1 - race_side];
        if (own_ps < 0.0 || other_ps < 0.0) begin
            fail_check($sformatf("race window: the %s side never ended a first training pass",
                                 choose(own_ps < 0.0, side_name, other_name)));
            return;
        end
        $display("race window: %s pass end %0.3f us, %s %0.3f us, window %0.3f to %0.3f us", side_name,
                 own_ps / 1.0e6, other_name, other_ps / 1.0e6, race_low_ps / 1.0e6, race_high_ps / 1.0e6);
        if (own_ps <= real'(race_low_ps) || own_ps > real'(race_high_ps))
            fail_check($sformatf("race window: the %s side ended its first training pass at %0.3f us, outside %0.3f to %0.3f us, so the stimulus no longer races its last training; measure the pass end again and update the generator",
                                 side_name, own_ps / 1.0e6, race_low_ps / 1.0e6, race_high_ps / 1.0e6));
        else if (other_ps > real'(race_high_ps))
            fail_check($sformatf("race window: the %s side ended its first training pass at %0.3f us, after the %s side's window ends at %0.3f us, so the collection no longer waits for the race side",
                                 other_name, other_ps / 1.0e6, side_name, race_high_ps / 1.0e6));
        else
            pass_check();
    endtask

    // frame checker

    int     first_image_seen = -1;
    logic [15:0] last_header_number;
    bit     have_latency = 1'b0;
    real    first_latency_ps;
    real    latency_min_ps = 1.0e12;
    real    latency_max_ps = -1.0e12;
    real    frame_latency_ps [MAX_IMAGES];
    bit     frame_seen [MAX_IMAGES];
    real    previous_latency_ps;

    function automatic bit whole_tx_cycles(input real step_ps, input int low, input int high);
        for (int cycles = low; cycles <= high; cycles++)
            if (step_ps - cycles * TX_CYCLE_PS <= real'(latency_tolerance_ps)
                    && cycles * TX_CYCLE_PS - step_ps <= real'(latency_tolerance_ps))
                return 1'b1;
        return 1'b0;
    endfunction

    function automatic logic [15:0] crc16(input int pair);
        logic [15:0] crc;
        logic [7:0]  data;
        crc = 16'hffff;
        for (int word = 1; word <= 20; word++) begin
            for (int half = 0; half < 2; half++) begin
                data = half == 0 ? frame_words[pair][word][7:0] : frame_words[pair][word][15:8];
                crc = crc ^ {data, 8'h00};
                for (int k = 0; k < 8; k++)
                    crc = crc[15] ? (crc << 1) ^ 16'h1021 : crc << 1;
            end
        end
        return crc;
    endfunction

    function automatic logic [63:0] quantity(input int first_word);
        return {frame_words[0][first_word], frame_words[0][first_word + 1],
                frame_words[1][first_word], frame_words[1][first_word + 1]};
    endfunction

    // the epoch loads the aligned image's five number bits, and its first frame is that image or the
    // next position-0 image, depending on the period in which the epoch starts
    function automatic logic [15:0] aligned_number(input int image, input int since_alignment);
        return 16'((image - since_alignment) % 32 + since_alignment);
    endfunction

    // the first missing frames are named, the rest only counted
    int missing_frames = 0;

    task automatic note_missing(input int image, input string reason);
        missing_frames++;
        if (missing_frames <= 20)
            fail_check($sformatf("image %0d (position %0d): no frame, %s", image_number[image],
                                 image_number[image] % 5, reason));
        else
            failed++;
    endtask

    task automatic check_frame();
        int          position, number, image, errors;
        logic [15:0] crc_a, crc_b, header_number;
        logic [63:0] header, trailer, record;
        real         latency_ps;
        string       where, verdict;

        errors = 0;
        position = int'(frame_soi[0][2:0]);
        number = int'(frame_soi[0][7:3]);
        where = $sformatf("frame at %0.3f us (position %0d, number %0d)", frame_soi_time[0] / 1.0e6, position, number);

        if (frame_soi[0] != frame_soi[1] || frame_soi_time[0] != frame_soi_time[1]) begin
            fail_check($sformatf("%s: pairs out of step (pair B SOI %02h at %0.3f us)", where, frame_soi[1],
                                 frame_soi_time[1] / 1.0e6));
            return;
        end

        // which input image: the latest whose CRC word has been sent, since the same position
        // and number come again only 160 images later
        image = -1;
        for (int candidate = last_image + 1; candidate < image_count; candidate++) begin
            if (input_time_ps[candidate] < 0.0 || input_time_ps[candidate] > frame_word3_time[0])
                break;
            if (image_number[candidate] % 5 == position && image_number[candidate] % 32 == number
                    && frame_word3_time[0] - input_time_ps[candidate] < real'(SEARCH_PS))
                image = candidate;
        end
        if (image < 0) begin
            fail_check($sformatf("%s: matches no image sent in the %0d us before it%s", where, SEARCH_PS / 1000000,
                                 choose(last_image >= 0, $sformatf(" after image %0d", image_number[last_image]), "")));
            return;
        end
        for (int skipped = last_image + 1; skipped < image; skipped++) begin
            if (miss_rule[skipped] == 0 || (miss_rule[skipped] == 2 && last_image >= 0))
                note_missing(skipped, $sformatf("the next frame is for image %0d", image_number[image]));
        end
        where = $sformatf("image %0d (position %0d)", image_number[image], position);

        crc_a = crc16(0);
        crc_b = crc16(1);
        if (crc_a != frame_words[0][21]) begin
            errors++;
            $display("  %s: pair A CRC %04h, computed %04h", where, frame_words[0][21], crc_a);
        end
        if (crc_b != frame_words[1][21]) begin
            errors++;
            $display("  %s: pair B CRC %04h, computed %04h", where, frame_words[1][21], crc_b);
        end

        // header
        header = quantity(1);
        header_number = header[63:48];
        if (last_image < 0 || header_number != last_header_number + 16'(image_number[image] - image_number[last_image])) begin
            if (!(restart_allowed[image] && position == 0 && (header_number == aligned_number(image_number[image], 0)
                                                              || header_number == aligned_number(image_number[image], 5)))) begin
                errors++;
                $display("  %s: header image number %0d, expected %s", where, header_number,
                         choose(last_image < 0, $sformatf("%0d or %0d after alignment at position 0",
                                                          aligned_number(image_number[image], 0),
                                                          aligned_number(image_number[image], 5)),
                                $sformatf("%0d", 16'(last_header_number + 16'(image_number[image] - image_number[last_image])))));
            end
        end
        if (header_number[4:0] != 5'(number) || header[47:45] != 3'(position)) begin
            errors++;
            $display("  %s: header number %0d position %0d disagree with the SOI", where, header_number, header[47:45]);
        end
        if (header[44] != 1'(VARIANT) || header[43:32] != 12'd0) begin
            errors++;
            $display("  %s: header bits 44:32 are %04h, expected variant %0d and zeros", where, header[44:32], VARIANT);
        end
        if ((header[31:0] & dead_required[image]) != dead_required[image] || (header[31:0] & ~dead_allowed[image]) != 0) begin
            errors++;
            $display("  %s: dead-lane mask %08h, must contain %08h and lie within %08h", where, header[31:0],
                     dead_required[image], dead_allowed[image]);
        end

        // records
        for (int index = 0; index < 8; index++) begin
            record = quantity(3 + 2 * index);
            if (record != expected_record[image * 8 + index]) begin
                errors++;
                $display("  %s: record %0d is %016h, expected %016h", where, index, record,
                         expected_record[image * 8 + index]);
            end
        end

        // trailer
        trailer = quantity(19);
        if (int'(trailer[63:60]) != expected_count[image] || int'(trailer[59:52]) != expected_pairs[image]
                || int'(trailer[51:44]) != expected_found[image] || trailer[43:32] != 12'd0) begin
            errors++;
            $display("  %s: trailer %016h gives %0d records, %0d pairs, %0d found; expected %0d, %0d, %0d", where,
                     trailer, trailer[63:60], trailer[59:52], trailer[51:44], expected_count[image],
                     expected_pairs[image], expected_found[image]);
        end
        if ((trailer[31:0] & crc_required[image]) != crc_required[image] || (trailer[31:0] & ~crc_allowed[image]) != 0) begin
            errors++;
            $display("  %s: CRC-error mask %08h, must contain %08h and lie within %08h", where, trailer[31:0],
                     crc_required[image], crc_allowed[image]);
        end

        // latency from the slowest lane's CRC word to output word 3
        if (input_time_ps[image] < 0.0) begin
            errors++;
            $display("  %s: no lane sent this image's CRC word", where);
        end else begin
            latency_ps = frame_word3_time[0] - input_time_ps[image];
            if (latency_ps < latency_min_ps)
                latency_min_ps = latency_ps;
            if (latency_ps > latency_max_ps)
                latency_max_ps = latency_ps;
            if (!have_latency) begin
                have_latency = 1'b1;
                first_latency_ps = latency_ps;
            end
            if (latency_ps > real'(latency_limit_ps)) begin
                errors++;
                $display("  %s: latency %0.3f ns is above the limit of %0.3f ns", where, latency_ps / 1000.0,
                         latency_limit_ps / 1000.0);
            end
            if (restart_errors[0] + restart_errors[1] > 0) begin
                if (last_image >= 0 && whole_tx_cycles(latency_ps - previous_latency_ps, 1, MOVE_TX_CYCLES)) begin
                    link_errors_quiet += restart_errors[0] + restart_errors[1];
                end else begin
                    errors++;
                    link_errors += restart_errors[0] + restart_errors[1];
                    $display("  %s: link errors in the gap before this frame, which shows no epoch move (latency %0.3f ns after %0.3f ns)",
                             where, latency_ps / 1000.0, previous_latency_ps / 1000.0);
                end
                restart_errors = '{0, 0};
            end
            frame_latency_ps[image] = latency_ps;
            frame_seen[image] = 1'b1;
            previous_latency_ps = latency_ps;
            if (reference_image < 0 && (latency_ps - first_latency_ps > real'(latency_tolerance_ps)
                    || first_latency_ps - latency_ps > real'(latency_tolerance_ps))) begin
                errors++;
                $display("  %s: latency %0.3f ns differs from the first, %0.3f ns, by more than the input drift",
                         where, latency_ps / 1000.0, first_latency_ps / 1000.0);
            end
            verdict = "";
            if (errors != 0)
                verdict = " FAILED";
            $display("%s: latency %0.3f ns, %0d records, dead %08h, CRC errors %08h%s", where, latency_ps / 1000.0,
                     trailer[63:60], header[31:0], trailer[31:0], verdict);
        end

        if (errors == 0)
            pass_check();
        else
            fail_check($sformatf("%s: %0d mismatches", where, errors));
        if (first_image_seen < 0) begin
            first_image_seen = image;
            if (training_wait)
                check_training_wait(image);
        end
        last_image = image;
        last_header_number = header_number;
    endtask

    // end of run

    // The latency of every frame against that of the reference image. In a move window it may be lower
    // by whole transmit cycles, at most those of 8 core cycles, and it never falls from one frame to
    // the next; a frame outside the windows has the reference latency.
    task automatic judge_latency();
        real reference_ps, below_ps, last_ps;
        int  wrong;
        bit  last_in_window;
        if (reference_image < 0)
            return;
        if (reference_image >= image_count || !frame_seen[reference_image]) begin
            fail_check($sformatf("no frame of the latency reference image %0d", reference_image));
            return;
        end
        reference_ps = frame_latency_ps[reference_image];
        wrong = 0;
        last_in_window = 1'b0;
        for (int image = 0; image < image_count; image++) begin
            string problem;
            if (!frame_seen[image])
                continue;
            below_ps = reference_ps - frame_latency_ps[image];
            problem = "";
            if (in_moves(image)) begin
                if (!whole_tx_cycles(below_ps, 0, MOVE_TX_CYCLES))
                    problem = $sformatf("is not the reference latency, %0.3f ns, less the moves of at most 8 core cycles still to come",
                                        reference_ps / 1000.0);
                else if (last_in_window && last_ps - frame_latency_ps[image] > real'(latency_tolerance_ps))
                    problem = $sformatf("falls from %0.3f ns in the frame before", last_ps / 1000.0);
            end else if (below_ps > real'(latency_tolerance_ps) || -below_ps > real'(latency_tolerance_ps)) begin
                problem = $sformatf("differs from the reference, %0.3f ns of image %0d, by more than the input drift",
                                    reference_ps / 1000.0, image_number[reference_image]);
            end
            if (problem != "") begin
                wrong++;
                if (wrong <= 10)
                    fail_check($sformatf("image %0d (position %0d): latency %0.3f ns %s", image_number[image],
                                         image_number[image] % 5, frame_latency_ps[image] / 1000.0, problem));
                else
                    failed++;
            end
            last_in_window = in_moves(image);
            last_ps = frame_latency_ps[image];
        end
        if (wrong == 0)
            pass_check();
        $display("latency reference: %0.3f ns (image %0d), %0d frames off it", reference_ps / 1000.0,
                 image_number[reference_image], wrong);
    endtask

    task automatic finish_run();
        judge_latency();
        if (race_window)
            check_race_window();
        if (restart_errors[0] + restart_errors[1] > 0) begin
            link_errors += restart_errors[0] + restart_errors[1];
            fail_check("link errors after the last frame of a move window, with no frame after them");
        end
        for (int image = last_image + 1; image < image_count; image++)
            if (miss_rule[image] == 0 || (miss_rule[image] == 2 && last_image >= 0))
                note_missing(image, "the run ended");
        if (last_image < 0)
            fail_check("no output frame at all");
        if (ready_time < 0 || ready_time > ready_deadline_ps)
            fail_check($sformatf("setup %s before the first test image at %0.3f us",
                                 choose(ready_time < 0, "never finished", $sformatf("finished at %0.3f us, not", ready_time / 1.0e6)),
                                 ready_deadline_ps / 1.0e6));
        else
            pass_check();
        if (loaded_time < 0 || loaded_time > loaded_deadline_ps)
            fail_check($sformatf("second map bank %s before the first event at %0.3f us",
                                 choose(loaded_time < 0, "never written", "not written"), loaded_deadline_ps / 1.0e6));
        else
            pass_check();
        if (timed_count > 0) begin
            if (timed_failures == 0)
                pass_check();
            else
                fail_check($sformatf("%0d of %0d register writes between images failed", timed_failures, timed_count));
        end
        for (int window = 0; window < idle_count; window++) begin
            if (idle_seen[window] >= idle_minimum[window])
                pass_check();
            else
                fail_check($sformatf("%0d idle words from %0.3f to %0.3f us, expected at least %0d",
                                     idle_seen[window], idle_start[window] / 1.0e6, idle_end[window] / 1.0e6,
                                     idle_minimum[window]));
        end
        // a scenario that needs a receive clock restart on the other edge fails without one
        for (int check = 0; check < divider_count; check++) begin
            int first_edge, last_edge;
            first_edge = divider_edge_at(divider_side[check], divider_before[check]);
            last_edge = divider_edge_at(divider_side[check], divider_after[check]);
            if (first_edge >= 0 && last_edge >= 0 && first_edge != last_edge)
                pass_check();
            else
                fail_check($sformatf("%s receive clock started on edge %0d before %0.3f us and on %0d before %0.3f us; the scenario needs a restart on the other edge",
                                     choose(divider_side[check] == 0, "left", "right"), first_edge,
                                     divider_before[check] / 1.0e6, last_edge, divider_after[check] / 1.0e6));
        end
        if (link_errors == 0)
            pass_check();
        if (underruns == 0)
            pass_check();
        if (missing_frames > 20)
            $display("FAIL: %0d images without a frame in all", missing_frames);
        $display("output link: %0d errors outside and %0d inside the allowed windows", link_errors, link_errors_quiet);
        if (have_latency)
            $display("latency: %0.3f to %0.3f ns over the run", latency_min_ps / 1000.0, latency_max_ps / 1000.0);
        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0)
            $fatal(1, "top-level testbench failed");
        $finish;
    endtask

    initial begin
        if (!$value$plusargs("stimulus=%s", stimulus))
            stimulus = "build/tb/E/nominal";
        for (int pair = 0; pair < 2; pair++) begin
            locked[pair] = 1'b0;
            in_frame[pair] = 1'b0;
            frame_ready[pair] = 1'b0;
            bad_run[pair] = 1'b0;
            shift[pair] = '0;
        end
        fwd_stopped[0] = 1'b0;
        fwd_stopped[1] = 1'b0;
        read_scenario();
        loaded = 1'b1;
        #(end_ps);
        finish_run();
    end

endmodule
