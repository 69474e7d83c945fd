// a lane with a training engine of its own, for builds that do not share one
module rx_lane #(
    parameter int TAPS    = 128,
    parameter int DWELL   = 512,
    parameter int SETTLE  = 16,
    parameter int MIN_EYE = 8
) (
    input  logic        rx_clk,
    input  logic        rx_reset,
    input  logic [3:0]  rx_bits,
    output logic        delay_load,
    output logic        delay_move,
    output logic        delay_direction,
    input  logic        delay_limit,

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

    logic train_request, train_grant, train_unlock, train_done, train_passed;
    logic measure_locked, measure_idle, measure_error;
    logic hunt_tick, hold_tick;

    rx_training_shared #(
        .LANES   (1),
        .TAPS    (TAPS),
        .DWELL   (DWELL),
        .SETTLE  (SETTLE),
        .MIN_EYE (MIN_EYE)
    ) u_training (
        .clk             (rx_clk),
        .reset           (rx_reset),
        .train_request   (train_request),
        .train_grant     (train_grant),
        .train_unlock    (train_unlock),
        .train_done      (train_done),
        .train_passed    (train_passed),
        .measure_locked  (measure_locked),
        .measure_idle    (measure_idle),
        .measure_error   (measure_error),
        .hunt_tick       (hunt_tick),
        .hold_tick       (hold_tick),
        .delay_load      (delay_load),
        .delay_move      (delay_move),
        .delay_direction (delay_direction),
        .delay_limit     (delay_limit)
    );

    rx_lane_core u_lane (
        .rx_clk           (rx_clk),
        .rx_reset         (rx_reset),
        .rx_bits          (rx_bits),
        .train_request    (train_request),
        .train_grant      (train_grant),
        .train_unlock     (train_unlock),
        .train_done       (train_done),
        .train_passed     (train_passed),
        .measure_locked   (measure_locked),
        .measure_idle     (measure_idle),
        .measure_error    (measure_error),
        .hunt_tick        (hunt_tick),
        .hold_tick        (hold_tick),
        .core_clk         (core_clk),
        .core_reset       (core_reset),
        .release_strobe   (release_strobe),
        .release_slot0    (release_slot0),
        .slot_valid       (slot_valid),
        .slot_word        (slot_word),
        .slot_error       (slot_error),
        .slot_dead        (slot_dead),
        .soi_seen         (soi_seen),
        .soi_position     (soi_position),
        .soi_image        (soi_image),
        .crc_done         (crc_done),
        .crc_error        (crc_error),
        .aligned          (aligned),
        .code_error_event (code_error_event),
        .realign_event    (realign_event)
    );

endmodule
