module shell_core (
    input  logic              core_clk,
    input  logic              core_reset,
    input  logic              eth_clk,
    input  logic              eth_reset,
    input  logic              tx_clk,
    input  logic              tx_reset,

    input  logic              variant,
    input  logic              reference_lost,
    input  logic              unchecked_run,
    input  logic [1:0]        first_pass,

    // receive lanes, core side; releases per side, lanes 0 to 15 on the left
    output logic [1:0]        release_strobe,
    output logic [1:0]        release_slot0,
    input  logic [31:0]       slot_valid,
    input  logic [31:0][15:0] slot_word,
    input  logic [31:0]       slot_error,
    input  logic [31:0]       slot_dead,
    input  logic [31:0]       soi_seen,
    input  logic [31:0][2:0]  soi_position,
    input  logic [31:0][4:0]  soi_image,
    input  logic [31:0]       crc_done,
    input  logic [31:0]       crc_error,
    input  logic [31:0]       aligned,
    input  logic [31:0]       code_error_event,
    input  logic [31:0]       realign_event,

    // register bus
    input  logic              bus_request,
    input  logic              bus_write,
    input  logic [15:0]       bus_address,
    input  logic [31:0]       bus_write_data,
    output logic              bus_done,
    output logic [31:0]       bus_read_data,
    output logic [1:0]        bus_status,
    output logic [5:0]        tx_word_offset,

    // cluster core
    output logic              image_start,
    output logic              row_valid,
    output logic [5:0]        row_index,
    output logic [36*18-1:0]  row_entries,
    output logic [12:0]       seed_threshold,
    output logic [2:0]        time_window,
    output logic [2:0]        strip_limit,
    output logic [15:0]       pair_threshold,
    output logic [15:0]       readout_threshold,
    output logic              readout_enable,
    output logic [47:0]       readout_mac,
    output logic [31:0]       readout_ip,
    output logic [15:0]       readout_port,
    input  logic [31:0]       readout_dropped,

    // output formatter and transmit link
    output logic              header_valid,
    output logic [15:0]       image_number,
    output logic [2:0]        pattern_position,
    output logic [31:0]       dead_lane_mask,
    output logic              crc_valid,
    output logic [31:0]       crc_error_mask,
    output logic              image_dropped,
    output logic [15:0]       dropped_number,
    output logic [2:0]        dropped_position,
    output logic              pattern_start,
    output logic              epoch_running,
    output logic [15:0]       epoch_image,

    // readout copy
    input  logic [9:0]        readout_address,
    output logic [36*18-1:0]  readout_data
);

    // side registers, both ways between the lanes of a side and the centre
    logic              lane_release;
    logic              lane_release_slot0;
    logic              map_release;
    logic [5:0]        map_release_index;
    logic [1:0]        side_map_release;
    logic [1:0][5:0]   side_map_index;
    logic [31:0]       side_slot_valid;
    logic [31:0][15:0] side_slot_word;
    logic [31:0]       side_slot_error;
    logic [31:0]       side_slot_dead;
    logic [31:0]       side_soi_start;
    logic [31:0][4:0]  side_soi_image;
    logic [31:0]       side_crc_done;
    logic [31:0]       side_crc_error;
    logic [31:0]       side_aligned;
    logic [31:0]       side_code_error;
    logic [31:0]       side_realign;

    for (genvar side = 0; side < 2; side++) begin : g_side
        lane_side_stage u_side_stage (
            .clk                (core_clk),
            .reset              (core_reset),
            .lane_release       (lane_release),
            .lane_release_slot0 (lane_release_slot0),
            .map_release        (map_release),
            .map_release_index  (map_release_index),
            .release_strobe     (release_strobe[side]),
            .release_slot0      (release_slot0[side]),
            .side_map_release   (side_map_release[side]),
            .side_map_index     (side_map_index[side]),
            .slot_valid         (slot_valid[16*side +: 16]),
            .slot_word          (slot_word[16*side +: 16]),
            .slot_error         (slot_error[16*side +: 16]),
            .slot_dead          (slot_dead[16*side +: 16]),
            .soi_seen           (soi_seen[16*side +: 16]),
            .soi_position       (soi_position[16*side +: 16]),
            .soi_image          (soi_image[16*side +: 16]),
            .crc_done           (crc_done[16*side +: 16]),
            .crc_error          (crc_error[16*side +: 16]),
            .aligned            (aligned[16*side +: 16]),
            .code_error_event   (code_error_event[16*side +: 16]),
            .realign_event      (realign_event[16*side +: 16]),
            .side_slot_valid    (side_slot_valid[16*side +: 16]),
            .side_slot_word     (side_slot_word[16*side +: 16]),
            .side_slot_error    (side_slot_error[16*side +: 16]),
            .side_slot_dead     (side_slot_dead[16*side +: 16]),
            .side_soi_start     (side_soi_start[16*side +: 16]),
            .side_soi_image     (side_soi_image[16*side +: 16]),
            .side_crc_done      (side_crc_done[16*side +: 16]),
            .side_crc_error     (side_crc_error[16*side +: 16]),
            .side_aligned       (side_aligned[16*side +: 16]),
            .side_code_error    (side_code_error[16*side +: 16]),
            .side_realign       (side_realign[16*side +: 16])
        );
    end

    // epoch and release
    logic        image_boundary;
    logic        sequence_active;
    logic [6:0]  sequence_cycle;
    logic        sequence_abort;
    logic [4:0]  image_slot;
    logic [2:0]  epoch_position;
    logic [31:0] scan_select;
    logic [4:0]  scan_lane;
    logic [6:0]  scan_arrival;
    logic        scan_stored;
    logic        arrival_error;

    logic        epoch_clear;
    logic [6:0]  release_point;
    logic [31:0] epoch_lanes;
    logic [3:0]  arrival_tolerance;

    // the settings outlast a core or transmit reset and only the board reset clears them. The
    // stored arrivals have no reset at all, because they depend on the cables and not on the board.
    logic core_board_reset;
    logic tx_board_reset;

    reset_sync u_core_settings_reset (.clk(core_clk), .reset_in(eth_reset), .reset_out(core_board_reset));
    reset_sync u_tx_settings_reset (.clk(tx_clk), .reset_in(eth_reset), .reset_out(tx_board_reset));

    // reads as training until the core's reset has passed, so no collection opens early
    logic [1:0] first_training;

    sync_level #(.WIDTH(2), .RESET_VALUE(2'b11)) u_first_pass_sync (
        .clk       (core_clk),
        .reset     (core_reset),
        .level_in  (first_pass),
        .level_out (first_training)
    );

    epoch_control u_epoch_control (
        .clk                (core_clk),
        .reset              (core_reset),
        .soi_start          (side_soi_start),
        .soi_image          (side_soi_image),
        .lane_aligned       (side_aligned),
        .slot_valid         (side_slot_valid[0]),
        .slot_dead          (side_slot_dead),
        .crc_done           (side_crc_done),
        .crc_error          (side_crc_error),
        .release_point      (release_point),
        .epoch_lanes        (epoch_lanes),
        .arrival_tolerance  (arrival_tolerance),
        .epoch_clear        (epoch_clear),
        .reference_lost     (reference_lost),
        .unchecked_run      (unchecked_run),
        .first_training     (first_training),
        .lane_release       (lane_release),
        .lane_release_slot0 (lane_release_slot0),
        .map_release        (map_release),
        .map_release_index  (map_release_index),
        .image_boundary     (image_boundary),
        .sequence_active    (sequence_active),
        .sequence_cycle     (sequence_cycle),
        .sequence_abort     (sequence_abort),
        .image_slot         (image_slot),
        .epoch_running      (epoch_running),
        .epoch_position     (epoch_position),
        .epoch_image        (epoch_image),
        .pattern_start      (pattern_start),
        .header_valid       (header_valid),
        .image_number       (image_number),
        .pattern_position   (pattern_position),
        .dead_lane_mask     (dead_lane_mask),
        .crc_valid          (crc_valid),
        .crc_error_mask     (crc_error_mask),
        .image_dropped      (image_dropped),
        .dropped_number     (dropped_number),
        .dropped_position   (dropped_position),
        .scan_select        (scan_select),
        .scan_lane          (scan_lane),
        .scan_arrival       (scan_arrival),
        .scan_stored        (scan_stored),
        .arrival_error      (arrival_error)
    );

    // channel maps
    logic              live_bank;
    logic [31:0]       map_write;
    logic [5:0]        map_slot;
    logic [17:0]       map_write_data;
    logic [31:0][17:0] map_read_data;
    logic [4:0]        map_lane;
    logic [31:0][17:0] map_chain;

    logic [31:0][2:0]       window_valid;
    logic [31:0][2:0][4:0]  window_eta;
    logic [31:0][2:0][17:0] window_entry;

    for (genvar l = 0; l < 32; l++) begin : g_lane
        channel_map #(.LANE(l)) u_channel_map (
            .clk            (core_clk),
            .reset          (core_reset),
            .release_strobe (side_map_release[l / 16]),
            .release_index  (side_map_index[l / 16]),
            .live_bank      (live_bank),
            .slot_valid     (side_slot_valid[l]),
            .slot_word      (side_slot_word[l]),
            .slot_error     (side_slot_error[l]),
            .slot_dead      (side_slot_dead[l]),
            .map_write      (map_write[l]),
            .map_slot       (map_slot),
            .map_write_data (map_write_data),
            .map_read_data  (map_read_data[l]),
            .window_valid   (window_valid[l]),
            .window_eta     (window_eta[l]),
            .window_entry   (window_entry[l])
        );
    end

    // map reads: the lane read adds its entry to a registered chain that runs from lane 0 and
    // from lane 31 towards the centre, so that no read bus spans the device
    for (genvar l = 0; l < 32; l++) begin : g_map_chain
        logic [17:0] chain_in;

        if (l == 0 || l == 31) begin : g_end
            assign chain_in = '0;
        end else begin : g_link
            assign chain_in = map_chain[l < 16 ? l - 1 : l + 1];
        end

        always_ff @(posedge core_clk)
            map_chain[l] <= chain_in | (map_lane == 5'(l) ? map_read_data[l] : 18'd0);
    end

    // write switch and column stores
    logic        row_read;
    logic [4:0]  row_read_index;
    logic [4:0]  rows_read;
    logic        clear_enable;
    logic [4:0]  clear_row;
    logic        readout_write;
    logic [9:0]  readout_write_address;
    logic [9:0]  readout_store_address;
    logic [35:0] late_write;

    for (genvar p = 0; p < 36; p++) begin : g_column
        column_store #(.COLUMN(p)) u_column_store (
            .clk                   (core_clk),
            .reset                 (core_reset),
            .window_valid          (window_valid),
            .window_eta            (window_eta),
            .window_entry          (window_entry),
            .image_slot            (image_slot),
            .image_boundary_early  (image_boundary),
            .clear_enable_early    (clear_enable),
            .clear_row_early       (clear_row),
            .row_read_early        (row_read),
            .row_read_index_early  (row_read_index),
            .rows_read_early       (rows_read),
            .row_entry             (row_entries[18*p +: 18]),
            .readout_write_early   (readout_write),
            .readout_write_address_early (readout_write_address),
            .readout_address       (readout_store_address),
            .readout_data          (readout_data[18*p +: 18]),
            .late_write            (late_write[p])
        );
    end

    // row reader
    logic [12:0] next_seed_threshold;
    logic [2:0]  next_time_window;
    logic [2:0]  next_strip_limit;
    logic [15:0] next_pair_threshold;

    row_reader u_row_reader (
        .clk                   (core_clk),
        .reset                 (core_reset),
        .image_boundary        (image_boundary),
        .sequence_active       (sequence_active),
        .sequence_cycle        (sequence_cycle),
        .sequence_abort        (sequence_abort),
        .image_slot            (image_slot),
        .next_seed_threshold   (next_seed_threshold),
        .next_time_window      (next_time_window),
        .next_strip_limit      (next_strip_limit),
        .next_pair_threshold   (next_pair_threshold),
        .row_read              (row_read),
        .row_read_index        (row_read_index),
        .rows_read             (rows_read),
        .clear_enable          (clear_enable),
        .clear_row             (clear_row),
        .readout_write         (readout_write),
        .readout_write_address (readout_write_address),
        .readout_request       (readout_address),
        .readout_address       (readout_store_address),
        .image_start           (image_start),
        .row_valid             (row_valid),
        .row_index             (row_index),
        .seed_threshold        (seed_threshold),
        .time_window           (time_window),
        .strip_limit           (strip_limit),
        .pair_threshold        (pair_threshold)
    );

    // lane monitor
    logic        monitor_request;
    logic [15:0] monitor_address;
    logic        monitor_done;
    logic [31:0] monitor_data;

    lane_monitor u_lane_monitor (
        .clk              (core_clk),
        .reset            (core_reset),
        .lane_aligned     (side_aligned),
        .code_error_event (side_code_error),
        .crc_done         (side_crc_done),
        .crc_error        (side_crc_error),
        .realign_event    (side_realign),
        .header_valid     (header_valid),
        .dead_lane_mask   (dead_lane_mask),
        .late_write       (late_write),
        .arrival_error    (arrival_error),
        .scan_select      (scan_select),
        .scan_lane        (scan_lane),
        .scan_arrival     (scan_arrival),
        .scan_stored      (scan_stored),
        .read_request     (monitor_request),
        .read_address     (monitor_address),
        .read_done        (monitor_done),
        .read_data        (monitor_data)
    );

    // registers and bridges
    logic        core_request;
    logic        core_done;
    logic [31:0] core_read_data;
    logic [1:0]  core_status;
    logic        tx_request;
    logic        tx_done;
    logic [31:0] tx_read_data;
    logic [1:0]  tx_status;

    register_router u_register_router (
        .clk            (eth_clk),
        .reset          (eth_reset),
        .bus_request    (bus_request),
        .bus_page       (bus_address[15:13]),
        .bus_done       (bus_done),
        .bus_read_data  (bus_read_data),
        .bus_status     (bus_status),
        .core_request   (core_request),
        .core_done      (core_done),
        .core_read_data (core_read_data),
        .core_status    (core_status),
        .tx_request     (tx_request),
        .tx_done        (tx_done),
        .tx_read_data   (tx_read_data),
        .tx_status      (tx_status)
    );

    logic        core_access_request;
    logic        core_access_write;
    logic [15:0] core_access_address;
    logic [31:0] core_access_write_data;
    logic        core_access_done;
    logic [31:0] core_access_read_data;
    logic [1:0]  core_access_status;

    register_bridge u_core_bridge (
        .eth_clk           (eth_clk),
        .eth_reset         (eth_reset),
        .request           (core_request),
        .write             (bus_write),
        .address           (bus_address),
        .write_data        (bus_write_data),
        .done              (core_done),
        .read_data         (core_read_data),
        .status            (core_status),
        .target_clk        (core_clk),
        .target_reset      (core_reset),
        .access_request    (core_access_request),
        .access_write      (core_access_write),
        .access_address    (core_access_address),
        .access_write_data (core_access_write_data),
        .access_done       (core_access_done),
        .access_read_data  (core_access_read_data),
        .access_status     (core_access_status)
    );

    core_registers u_core_registers (
        .clk               (core_clk),
        .reset             (core_reset),
        .settings_reset    (core_board_reset),
        .variant           (variant),
        .access_request    (core_access_request),
        .access_write      (core_access_write),
        .access_address    (core_access_address),
        .access_write_data (core_access_write_data),
        .access_done       (core_access_done),
        .access_read_data  (core_access_read_data),
        .access_status     (core_access_status),
        .image_boundary    (image_boundary),
        .epoch_running     (epoch_running),
        .epoch_position    (epoch_position),
        .epoch_image       (epoch_image),
        .epoch_clear       (epoch_clear),
        .live_bank         (live_bank),
        .seed_threshold    (next_seed_threshold),
        .time_window       (next_time_window),
        .strip_limit       (next_strip_limit),
        .pair_threshold    (next_pair_threshold),
        .readout_threshold (readout_threshold),
        .readout_enable    (readout_enable),
        .readout_mac       (readout_mac),
        .readout_ip        (readout_ip),
        .readout_port      (readout_port),
        .readout_dropped   (readout_dropped),
        .release_point     (release_point),
        .epoch_lanes       (epoch_lanes),
        .arrival_tolerance (arrival_tolerance),
        .map_write         (map_write),
        .map_slot          (map_slot),
        .map_write_data    (map_write_data),
        .map_lane          (map_lane),
        .map_chain_data    ({map_chain[16], map_chain[15]}),
        .monitor_request   (monitor_request),
        .monitor_address   (monitor_address),
        .monitor_done      (monitor_done),
        .monitor_data      (monitor_data)
    );

    logic        tx_access_request;
    logic        tx_access_write;
    logic [15:0] tx_access_address;
    logic [31:0] tx_access_write_data;
    logic        tx_access_done;
    logic [31:0] tx_access_read_data;
    logic [1:0]  tx_access_status;

    register_bridge u_tx_bridge (
        .eth_clk           (eth_clk),
        .eth_reset         (eth_reset),
        .request           (tx_request),
        .write             (bus_write),
        .address           (bus_address),
        .write_data        (bus_write_data),
        .done              (tx_done),
        .read_data         (tx_read_data),
        .status            (tx_status),
        .target_clk        (tx_clk),
        .target_reset      (tx_reset),
        .access_request    (tx_access_request),
        .access_write      (tx_access_write),
        .access_address    (tx_access_address),
        .access_write_data (tx_access_write_data),
        .access_done       (tx_access_done),
        .access_read_data  (tx_access_read_data),
        .access_status     (tx_access_status)
    );

    tx_registers u_tx_registers (
        .clk               (tx_clk),
        .reset             (tx_reset),
        .settings_reset    (tx_board_reset),
        .access_request    (tx_access_request),
        .access_write      (tx_access_write),
        .access_address    (tx_access_address),
        .access_write_data (tx_access_write_data),
        .access_done       (tx_access_done),
        .access_read_data  (tx_access_read_data),
        .access_status     (tx_access_status),
        .tx_word_offset    (tx_word_offset)
    );

endmodule
