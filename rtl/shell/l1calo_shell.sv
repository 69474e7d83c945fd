// kept as its own hierarchy so that its cells have the same names in both variant builds
(* keep_hierarchy *)
module l1calo_shell #(
    parameter int TRAINING_DWELL = 512
) (
    input  logic              core_clk,
    input  logic              core_reset,
    input  logic              rx_left_clk,
    input  logic              rx_left_reset,
    input  logic              rx_right_clk,
    input  logic              rx_right_reset,
    input  logic              tx_clk,
    input  logic              tx_reset,
    input  logic              eth_clk,
    input  logic              eth_reset,
    input  logic              rgmii_rx_clk,
    input  logic              rgmii_rx_reset,

    input  logic              variant,
    input  logic              reference_lost,
    input  logic              unchecked_run,
    input  logic              tx_idle,
    input  logic [5:0]        board_number,

    // receive pads, through the io cells of the top level
    input  logic [31:0][3:0]  rx_bits,
    output logic [31:0]       delay_load,
    output logic [31:0]       delay_move,
    output logic [31:0]       delay_direction,
    input  logic [31:0]       delay_limit,
    output logic [31:0]       image_marks,
    output logic [1:0]        slip_request,
    input  logic [1:0]        slip_done,

    // cluster core
    output logic              image_start,
    output logic              row_valid,
    output logic [5:0]        row_index,
    output logic [36*18-1:0]  row_entries,
    output logic [12:0]       seed_threshold,
    output logic [2:0]        time_window,
    output logic [2:0]        strip_limit,
    output logic [15:0]       pair_threshold,
    input  logic              result_start,
    input  logic              record_valid,
    input  logic [2:0]        record_index,
    input  logic [63:0]       record,
    input  logic              results_done,
    input  logic [3:0]        record_count,
    input  logic [7:0]        found_count,
    input  logic [7:0]        pair_count,

    // output link, through the io cells of the top level
    output logic [3:0]        pair_a_bits,
    output logic [3:0]        pair_b_bits,
    output logic [3:0]        clock_bits,
    output logic              tx_underrun,
    output logic              format_error,

    // rgmii, through the io cells of the top level
    input  logic [7:0]        rgmii_rx_data,
    input  logic [1:0]        rgmii_rx_ctl,
    output logic [7:0]        rgmii_tx_data,
    output logic [1:0]        rgmii_tx_ctl
);

    // receive lanes, one delay-training engine a side
    logic [1:0]        release_strobe;
    logic [1:0]        release_slot0;
    logic [31:0]       slot_valid;
    logic [31:0][15:0] slot_word;
    logic [31:0]       slot_error;
    logic [31:0]       slot_dead;
    logic [31:0]       soi_seen;
    logic [31:0][2:0]  soi_position;
    logic [31:0][4:0]  soi_image;
    logic [31:0]       crc_done;
    logic [31:0]       crc_error;
    logic [31:0]       aligned;
    logic [31:0]       code_error_event;
    logic [31:0]       realign_event;

    logic [31:0]       train_request;
    logic [31:0]       train_grant;
    logic [31:0]       measure_locked;
    logic [31:0]       measure_idle;
    logic [31:0]       measure_error;
    logic [1:0]        train_unlock;
    logic [1:0]        train_done;
    logic [1:0]        train_passed;
    logic [1:0]        hunt_tick;
    logic [1:0]        hold_tick;
    logic [1:0]        first_pass;
    logic [31:0][1:0]  word_offset;
    logic [31:0]       word_waiting;
    logic [31:0]       word_locked;
    logic [1:0]        side_checked;
    logic [1:0]        side_slipped;

    for (genvar side = 0; side < 2; side++) begin : g_side
        rx_training_shared #(.LANES(16), .DWELL(TRAINING_DWELL)) u_training (
            .clk             (side == 0 ? rx_left_clk : rx_right_clk),
            .reset           (side == 0 ? rx_left_reset : rx_right_reset),
            .train_request   (train_request[16*side +: 16]),
            .train_grant     (train_grant[16*side +: 16]),
            .train_unlock    (train_unlock[side]),
            .train_done      (train_done[side]),
            .train_passed    (train_passed[side]),
            .first_pass      (first_pass[side]),
            .measure_locked  (measure_locked[16*side +: 16]),
            .measure_idle    (measure_idle[16*side +: 16]),
            .measure_error   (measure_error[16*side +: 16]),
            .hunt_tick       (hunt_tick[side]),
            .hold_tick       (hold_tick[side]),
            .delay_load      (delay_load[16*side +: 16]),
            .delay_move      (delay_move[16*side +: 16]),
            .delay_direction (delay_direction[16*side +: 16]),
            .delay_limit     (delay_limit[16*side +: 16]),
            .word_offset     (word_offset[16*side +: 16]),
            .word_waiting    (word_waiting[16*side +: 16]),
            .word_locked     (word_locked[16*side +: 16]),
            .side_checked    (side_checked[side]),
            .side_slipped    (side_slipped[side]),
            .slip_request    (slip_request[side]),
            .slip_done       (slip_done[side])
        );
    end

    for (genvar l = 0; l < 32; l++) begin : g_lane
        localparam int SIDE = l / 16;

        rx_lane_core u_lane (
            .rx_clk           (SIDE == 0 ? rx_left_clk : rx_right_clk),
            .rx_reset         (SIDE == 0 ? rx_left_reset : rx_right_reset),
            .rx_bits          (rx_bits[l]),
            .train_request    (train_request[l]),
            .train_grant      (train_grant[l]),
            .train_unlock     (train_unlock[SIDE]),
            .train_done       (train_done[SIDE]),
            .train_passed     (train_passed[SIDE]),
            .measure_locked   (measure_locked[l]),
            .measure_idle     (measure_idle[l]),
            .measure_error    (measure_error[l]),
            .hunt_tick        (hunt_tick[SIDE]),
            .hold_tick        (hold_tick[SIDE]),
            .image_mark       (image_marks[l]),
            .word_offset      (word_offset[l]),
            .word_waiting     (word_waiting[l]),
            .word_locked      (word_locked[l]),
            .side_checked     (side_checked[SIDE]),
            .side_slipped     (side_slipped[SIDE]),
            .core_clk         (core_clk),
            .core_reset       (core_reset),
            .release_strobe   (release_strobe[SIDE]),
            .release_slot0    (release_slot0[SIDE]),
            .slot_valid       (slot_valid[l]),
            .slot_word        (slot_word[l]),
            .slot_error       (slot_error[l]),
            .slot_dead        (slot_dead[l]),
            .soi_seen         (soi_seen[l]),
            .soi_position     (soi_position[l]),
            .soi_image        (soi_image[l]),
            .crc_done         (crc_done[l]),
            .crc_error        (crc_error[l]),
            .aligned          (aligned[l]),
            .code_error_event (code_error_event[l]),
            .realign_event    (realign_event[l])
        );
    end

    // register access over ethernet
    logic        bus_request;
    logic        bus_write;
    logic [15:0] bus_address;
    logic [31:0] bus_write_data;
    logic        bus_done;
    logic [31:0] bus_read_data;
    logic [1:0]  bus_status;
    logic        engine_request;
    logic        engine_write;
    logic [15:0] engine_address;
    logic [31:0] engine_write_data;
    logic        readout_valid;
    logic [47:0] readout_destination_mac;
    logic [31:0] readout_destination_ip;
    logic [15:0] readout_destination_port;
    logic [10:0] readout_length;
    logic        readout_take;
    logic        readout_reading;
    logic [8:0]  readout_read_address;
    logic [31:0] readout_read_data;

    /* verilator lint_off PINCONNECTEMPTY */
    eth_interface u_eth (
        .eth_clk            (eth_clk),
        .eth_reset          (eth_reset),
        .rgmii_rx_clk       (rgmii_rx_clk),
        .rgmii_rx_reset     (rgmii_rx_reset),
        .rx_data            (rgmii_rx_data),
        .rx_ctl             (rgmii_rx_ctl),
        .tx_data            (rgmii_tx_data),
        .tx_ctl             (rgmii_tx_ctl),
        .board_number       (board_number),
        .bus_request        (engine_request),
        .bus_write          (engine_write),
        .bus_address        (engine_address),
        .bus_write_data     (engine_write_data),
        .bus_done           (bus_done),
        .bus_read_data      (bus_read_data),
        .bus_status         (bus_status),
        .frames_received    (),
        .frames_dropped     (),
        .fcs_errors         (),
        .echo_dropped       (),
        .requests_dropped   (),
        .register_requests  (),
        .session_errors     (),
        .sequence_errors    (),
        .malformed_requests (),
        .expected_number    (),
        .session_bound      (),
        .readout_valid        (readout_valid),
        .readout_mac          (readout_destination_mac),
        .readout_ip           (readout_destination_ip),
        .readout_port         (readout_destination_port),
        .readout_length       (readout_length),
        .readout_take         (readout_take),
        .readout_reading      (readout_reading),
        .readout_read_address (readout_read_address),
        .readout_read_data    (readout_read_data)
    );
    /* verilator lint_on PINCONNECTEMPTY */

    register_master u_register_master (
        .clk               (eth_clk),
        .reset             (eth_reset),
        .engine_request    (engine_request),
        .engine_write      (engine_write),
        .engine_address    (engine_address),
        .engine_write_data (engine_write_data),
        .bus_request       (bus_request),
        .bus_write         (bus_write),
        .bus_address       (bus_address),
        .bus_write_data    (bus_write_data),
        .bus_done          (bus_done),
        .bus_read_data     (bus_read_data),
        .bus_status        (bus_status)
    );

    // header and frame fields toward the output link
    logic              header_valid;
    logic [15:0]       image_number;
    logic [2:0]        pattern_position;
    logic [31:0]       dead_lane_mask;
    logic              crc_valid;
    logic [31:0]       crc_error_mask;
    logic              image_dropped;
    logic [15:0]       dropped_number;
    logic [2:0]        dropped_position;
    logic              pattern_start;
    logic [5:0]        tx_word_offset;
    logic [15:0]       readout_threshold;
    logic              readout_enable;
    logic [47:0]       readout_mac;
    logic [31:0]       readout_ip;
    logic [15:0]       readout_port;
    logic [31:0]       readout_dropped;
    logic [9:0]        readout_address;
    logic [36*18-1:0]  readout_data;
    logic              epoch_running;
    logic [15:0]       epoch_image;

    shell_core u_shell_core (
        .core_clk          (core_clk),
        .core_reset        (core_reset),
        .eth_clk           (eth_clk),
        .eth_reset         (eth_reset),
        .tx_clk            (tx_clk),
        .tx_reset          (tx_reset),
        .variant           (variant),
        .reference_lost    (reference_lost),
        .unchecked_run     (unchecked_run),
        .first_pass        (first_pass),
        .release_strobe    (release_strobe),
        .release_slot0     (release_slot0),
        .slot_valid        (slot_valid),
        .slot_word         (slot_word),
        .slot_error        (slot_error),
        .slot_dead         (slot_dead),
        .soi_seen          (soi_seen),
        .soi_position      (soi_position),
        .soi_image         (soi_image),
        .crc_done          (crc_done),
        .crc_error         (crc_error),
        .aligned           (aligned),
        .code_error_event  (code_error_event),
        .realign_event     (realign_event),
        .bus_request       (bus_request),
        .bus_write         (bus_write),
        .bus_address       (bus_address),
        .bus_write_data    (bus_write_data),
        .bus_done          (bus_done),
        .bus_read_data     (bus_read_data),
        .bus_status        (bus_status),
        .tx_word_offset    (tx_word_offset),
        .image_start       (image_start),
        .row_valid         (row_valid),
        .row_index         (row_index),
        .row_entries       (row_entries),
        .seed_threshold    (seed_threshold),
        .time_window       (time_window),
        .strip_limit       (strip_limit),
        .pair_threshold    (pair_threshold),
        .readout_threshold (readout_threshold),
        .readout_enable    (readout_enable),
        .readout_mac       (readout_mac),
        .readout_ip        (readout_ip),
        .readout_port      (readout_port),
        .readout_dropped   (readout_dropped),
        .header_valid      (header_valid),
        .image_number      (image_number),
        .pattern_position  (pattern_position),
        .dead_lane_mask    (dead_lane_mask),
        .crc_valid         (crc_valid),
        .crc_error_mask    (crc_error_mask),
        .image_dropped     (image_dropped),
        .dropped_number    (dropped_number),
        .dropped_position  (dropped_position),
        .pattern_start     (pattern_start),
        .epoch_running     (epoch_running),
        .epoch_image       (epoch_image),
        .readout_address   (readout_address),
        .readout_data      (readout_data)
    );

    // output link
    logic [7:0]  progress_gray;
    logic [5:0]  frame_read_address;
    logic [63:0] frame_read_data;

    output_formatter u_formatter (
        .variant            (variant),
        .core_clk           (core_clk),
        .core_reset         (core_reset),
        .epoch_running      (epoch_running),
        .pattern_start      (pattern_start),
        .pattern_image      (epoch_image[3:0]),
        .header_valid       (header_valid),
        .image_number       (image_number),
        .pattern_position   (pattern_position),
        .dead_lane_mask     (dead_lane_mask),
        .crc_mask_valid     (crc_valid),
        .crc_error_mask     (crc_error_mask),
        .image_dropped      (image_dropped),
        .dropped_number     (dropped_number),
        .dropped_position   (dropped_position),
        .result_start       (result_start),
        .record_valid       (record_valid),
        .record_index       (record_index),
        .record             (record),
        .results_done       (results_done),
        .record_count       (record_count),
        .found_count        (found_count),
        .pair_count         (pair_count),
        .format_error       (format_error),
        .progress_gray      (progress_gray),
        .tx_clk             (tx_clk),
        .frame_read_address (frame_read_address),
        .frame_read_data    (frame_read_data)
    );

    tx_link u_tx_link (
        .tx_clk             (tx_clk),
        .tx_reset           (tx_reset),
        .core_clk           (core_clk),
        .core_reset         (core_reset),
        .epoch_running      (epoch_running),
        .pattern_start      (pattern_start),
        .pattern_image      (epoch_image[3:0]),
        .progress_gray      (progress_gray),
        .tx_word_offset     (tx_word_offset),
        .tx_idle            (tx_idle),
        .frame_read_address (frame_read_address),
        .frame_read_data    (frame_read_data),
        .pair_a_bits        (pair_a_bits),
        .pair_b_bits        (pair_b_bits),
        .clock_bits         (clock_bits),
        .tx_underrun        (tx_underrun)
    );

    // readout of the crystal arrays over ethernet
    readout_builder u_readout_builder (
        .core_clk              (core_clk),
        .core_reset            (core_reset),
        .variant               (variant),
        .epoch_running         (epoch_running),
        .header_valid          (header_valid),
        .image_number          (image_number),
        .record_valid          (record_valid),
        .record_index          (record_index),
        .record                (record),
        .results_done          (results_done),
        .readout_threshold     (readout_threshold),
        .readout_enable        (readout_enable),
        .readout_mac           (readout_mac),
        .readout_ip            (readout_ip),
        .readout_port          (readout_port),
        .readout_dropped       (readout_dropped),
        .readout_address       (readout_address),
        .readout_data          (readout_data),
        .eth_clk               (eth_clk),
        .eth_reset             (eth_reset),
        .datagram_valid        (readout_valid),
        .datagram_mac          (readout_destination_mac),
        .datagram_ip           (readout_destination_ip),
        .datagram_port         (readout_destination_port),
        .datagram_length       (readout_length),
        .datagram_take         (readout_take),
        .datagram_reading      (readout_reading),
        .datagram_read_address (readout_read_address),
        .datagram_read_data    (readout_read_data)
    );

    /* verilator lint_off UNUSEDSIGNAL */
    logic unused_shell;
    assign unused_shell = ^epoch_image[15:4];
    /* verilator lint_on UNUSEDSIGNAL */

endmodule
