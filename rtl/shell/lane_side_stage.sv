// one register stage between the 16 lanes of a side and the centre, both ways, so
// that no core-clock path has to reach across the device from the control in one cycle
module lane_side_stage (
    input  logic              clk,
    input  logic              reset,

    // broadcasts from the epoch control
    input  logic              lane_release,
    input  logic              lane_release_slot0,
    input  logic              map_release,
    input  logic [5:0]        map_release_index,
    output logic              release_strobe,
    output logic              release_slot0,
    output logic              side_map_release,
    output logic [5:0]        side_map_index,

    // lane outputs
    input  logic [15:0]       slot_valid,
    input  logic [15:0][15:0] slot_word,
    input  logic [15:0]       slot_error,
    input  logic [15:0]       slot_dead,
    input  logic [15:0]       soi_seen,
    input  logic [15:0][2:0]  soi_position,
    input  logic [15:0][4:0]  soi_image,
    input  logic [15:0]       crc_done,
    input  logic [15:0]       crc_error,
    input  logic [15:0]       aligned,
    input  logic [15:0]       code_error_event,
    input  logic [15:0]       realign_event,

    // the same, registered once more
    output logic [15:0]       side_slot_valid,
    output logic [15:0][15:0] side_slot_word,
    output logic [15:0]       side_slot_error,
    output logic [15:0]       side_slot_dead,
    output logic [15:0]       side_soi_start,
    output logic [15:0][4:0]  side_soi_image,
    output logic [15:0]       side_crc_done,
    output logic [15:0]       side_crc_error,
    output logic [15:0]       side_aligned,
    output logic [15:0]       side_code_error,
    output logic [15:0]       side_realign
);

    always_ff @(posedge clk or posedge reset) begin
        if (reset) begin
            release_strobe   <= 1'b0;
            release_slot0    <= 1'b0;
            side_map_release <= 1'b0;
            side_map_index   <= '0;
        end else begin
            release_strobe   <= lane_release;
            release_slot0    <= lane_release_slot0;
            side_map_release <= map_release;
            side_map_index   <= map_release_index;
        end
    end

    always_ff @(posedge clk or posedge reset) begin
        if (reset) begin
            side_slot_valid <= '0;
            side_slot_word  <= '0;
            side_slot_error <= '0;
            side_slot_dead  <= '0;
            side_soi_start  <= '0;
            side_soi_image  <= '0;
            side_crc_done   <= '0;
            side_crc_error  <= '0;
            side_aligned    <= '0;
            side_code_error <= '0;
            side_realign    <= '0;
        end else begin
            side_slot_valid <= slot_valid;
            side_slot_word  <= slot_word;
            side_slot_error <= slot_error;
            side_slot_dead  <= slot_dead;
            for (int l = 0; l < 16; l++)
                side_soi_start[l] <= soi_seen[l] && soi_position[l] == 3'd0;
            side_soi_image  <= soi_image;
            side_crc_done   <= crc_done;
            side_crc_error  <= crc_error;
            side_aligned    <= aligned;
            side_code_error <= code_error_event;
            side_realign    <= realign_event;
        end
    end

endmodule
