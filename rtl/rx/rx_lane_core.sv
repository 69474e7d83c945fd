module rx_lane_core (
    input  logic        rx_clk,
    input  logic        rx_reset,
    input  logic [3:0]  rx_bits,

    // side's training engine
    output logic        train_request,
    input  logic        train_grant,
    input  logic        train_unlock,
    input  logic        train_done,
    input  logic        train_passed,
    output logic        measure_locked,
    output logic        measure_idle,
    output logic        measure_error,
    input  logic        hunt_tick,
    input  logic        hold_tick,
    output logic        image_mark,

    // divider edge check of the side
    output logic [1:0]  word_offset,
    output logic        word_waiting,
    output logic        word_locked,
    input  logic        side_checked,
    input  logic        side_slipped,

    input  logic        core_clk,
    input  logic        core_reset,
    input  logic        release_strobe,
    input  logic        release_slot0,
    output logic        slot_valid,
    output logic [15:0] slot_word,
    output logic        slot_error,
    output logic        slot_dead,
    output logic        soi_seen,
    output logic [2:0]  soi_position,
    output logic [4:0]  soi_image,
    output logic        crc_done,
    output logic        crc_error,
    output logic        aligned,
    output logic        code_error_event,
    output logic        realign_event
);

    // rx domain

    logic       unlock;
    logic       locked;
    logic       symbol_strobe;
    logic       first_symbol;
    logic [9:0] symbol;
    logic       first_word;
    logic       lock_rd;

    rx_gearbox u_gearbox (
        .clk           (rx_clk),
        .reset         (rx_reset),
        .bits          (rx_bits),
        .unlock        (unlock),
        .locked        (locked),
        .symbol_strobe (symbol_strobe),
        .first_symbol  (first_symbol),
        .symbol        (symbol),
        .first_word    (first_word),
        .lock_rd       (lock_rd),
        .offset        (word_offset)
    );

    logic       decoded_strobe;
    logic [7:0] byte0;
    logic [7:0] byte1;
    logic       comma0, soi0, error0, error1, control1, idle1, position1;

    rx_word_decoder u_decoder (
        .clk            (rx_clk),
        .reset          (rx_reset),
        .symbol_strobe  (symbol_strobe),
        .first_symbol   (first_symbol),
        .symbol         (symbol),
        .first_word     (first_word),
        .lock_rd        (lock_rd),
        .decoded_strobe (decoded_strobe),
        .byte0          (byte0),
        .byte1          (byte1),
        .comma0         (comma0),
        .soi0           (soi0),
        .error0         (error0),
        .error1         (error1),
        .control1       (control1),
        .idle1          (idle1),
        .position1      (position1)
    );

    logic drop;
    logic lost;
    logic rx_aligned;

    rx_lane_control u_control (
        .clk            (rx_clk),
        .reset          (rx_reset),
        .train_request  (train_request),
        .train_grant    (train_grant),
        .train_unlock   (train_unlock),
        .train_done     (train_done),
        .train_passed   (train_passed),
        .measure_locked (measure_locked),
        .measure_idle   (measure_idle),
        .measure_error  (measure_error),
        .hunt_tick      (hunt_tick),
        .hold_tick      (hold_tick),
        .unlock         (unlock),
        .locked         (locked),
        .decoded_strobe (decoded_strobe),
        .word_idle      (comma0 && !error1 && !control1 && idle1),
        .word_error     (error0 || error1),
        .aligned        (rx_aligned),
        .drop           (drop),
        .lost           (lost),
        .side_checked   (side_checked),
        .side_slipped   (side_slipped),
        .word_waiting   (word_waiting),
        .word_locked    (word_locked)
    );

    logic        frame_start;
    logic        soi_event;
    logic [2:0]  rx_soi_position;
    logic [4:0]  rx_soi_image;
    logic        crc_event;
    logic        crc_bad;
    logic        code_error;
    logic        write_strobe;
    logic [17:0] write_entry;

    rx_framer u_framer (
        .clk            (rx_clk),
        .reset          (rx_reset),
        .word_locked    (word_locked),
        .decoded_strobe (decoded_strobe),
        .byte0          (byte0),
        .byte1          (byte1),
        .comma0         (comma0),
        .soi0           (soi0),
        .error0         (error0),
        .error1         (error1),
        .control1       (control1),
        .idle1          (idle1),
        .position1      (position1),
        .aligned        (rx_aligned),
        .drop           (drop),
        .lost           (lost),
        .frame_start    (frame_start),
        .soi_event      (soi_event),
        .soi_position   (rx_soi_position),
        .soi_image      (rx_soi_image),
        .crc_event      (crc_event),
        .crc_bad        (crc_bad),
        .code_error     (code_error),
        .write_strobe   (write_strobe),
        .write_entry    (write_entry)
    );

    // start of a position-0 image in the rx domain, a mark of the image grid for the clocks
    assign image_mark = soi_event && rx_soi_position == 3'd0;

    // elastic buffer, written in the rx domain and released in the core domain

    logic fresh_synced;

    rx_elastic_buffer u_buffer (
        .rx_clk          (rx_clk),
        .rx_reset        (rx_reset),
        .frame_start     (frame_start),
        .write_strobe    (write_strobe),
        .write_entry     (write_entry),
        .core_clk        (core_clk),
        .core_reset      (core_reset),
        .aligned_synced  (aligned),
        .release_slot    (release_strobe),
        .release_slot0   (release_slot0),
        .slot_valid      (slot_valid),
        .slot_word       (slot_word),
        .slot_error      (slot_error),
        .slot_dead       (slot_dead),
        .fresh_synced    (fresh_synced)
    );

    sync_level #(.WIDTH(1)) u_aligned_sync (
        .clk       (core_clk),
        .reset     (core_reset),
        .level_in  (rx_aligned),
        .level_out (aligned)
    );

    // event crossings

    logic [3:0] events_raw;
    logic [3:0] events_late;

    sync_pulse u_soi_crossing (
        .source_clk   (rx_clk),
        .source_reset (rx_reset),
        .pulse_in     (soi_event),
        .target_clk   (core_clk),
        .target_reset (core_reset),
        .pulse_out    (events_raw[0])
    );

    sync_pulse u_crc_crossing (
        .source_clk   (rx_clk),
        .source_reset (rx_reset),
        .pulse_in     (crc_event),
        .target_clk   (core_clk),
        .target_reset (core_reset),
        .pulse_out    (events_raw[1])
    );

    sync_pulse u_code_error_crossing (
        .source_clk   (rx_clk),
        .source_reset (rx_reset),
        .pulse_in     (code_error),
        .target_clk   (core_clk),
        .target_reset (core_reset),
        .pulse_out    (events_raw[2])
    );

    sync_pulse u_lost_crossing (
        .source_clk   (rx_clk),
        .source_reset (rx_reset),
        .pulse_in     (lost),
        .target_clk   (core_clk),
        .target_reset (core_reset),
        .pulse_out    (events_raw[3])
    );

    // a reset of either side can make a toggle crossing give one false pulse. the
    // pulses are delayed one cycle and dropped while the rx side is fresh from its
    // reset, which is seen no later than the false pulse, or for eight cycles after
    // a core reset.
    // the settling time is a chain of flops, which is cheaper than a counter in LUTs
    logic [7:0] settle;
    logic       mask;
    assign mask = fresh_synced || settle[7];

    always_ff @(posedge core_clk or posedge core_reset) begin
        if (core_reset) begin
            settle           <= '1;
            events_late      <= '0;
            soi_seen         <= 1'b0;
            soi_position     <= '0;
            soi_image        <= '0;
            crc_done         <= 1'b0;
            crc_error        <= 1'b0;
            code_error_event <= 1'b0;
            realign_event    <= 1'b0;
        end else begin
            settle           <= {settle[6:0], 1'b0};
            events_late      <= events_raw;
            soi_seen         <= events_late[0] && !mask;
            crc_done         <= events_late[1] && !mask;
            code_error_event <= events_late[2] && !mask;
            realign_event    <= events_late[3] && !mask;
            // held in the rx domain until the next event, so stable here
            if (events_late[0]) begin
                soi_position <= rx_soi_position;
                soi_image    <= rx_soi_image;
            end
            if (events_late[1])
                crc_error <= crc_bad;
        end
    end

endmodule
