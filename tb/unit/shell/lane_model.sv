`timescale 1ps/1ps
// core side of a receive lane, fed from its own copy of the word grid
module lane_model
    import shell_tb_pkg::*;
#(
    parameter int LANE = 0
) (
    input  logic        clk,
    input  logic        reset,
    input  longint      now,
    input  longint      grid_origin,
    input  int          skew_eighths,
    input  logic        link_up,
    input  int          crc_bad_image,
    input  int          error_image,
    input  int          error_slot,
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
    output logic        realign_event,
    output int          slot_image,
    output longint      soi_arrival
);

    localparam int DEPTH = 16;

    typedef struct packed {
        logic        mark;
        logic        error;
        logic [15:0] word;
        logic [31:0] image;
    } entry_t;

    entry_t buffer [$];
    longint word_index;
    int     image;
    logic   live;
    logic   discard;
    logic   link_was_up;

    function automatic longint arrival(input longint word);
        return grid_origin + (25 * word + longint'(skew_eighths)) / 8;
    endfunction

    initial begin
        word_index = 0;
        image = 0;
    end

    always @(posedge clk) begin
        longint next_word;
        int offset;

        // word arrivals
        soi_seen <= 1'b0;
        crc_done <= 1'b0;
        crc_error <= 1'b0;
        code_error_event <= 1'b0;
        realign_event <= 1'b0;
        aligned <= link_up && !reset;
        link_was_up <= link_up;
        if (link_was_up && !link_up)
            realign_event <= 1'b1;

        while (arrival(word_index) <= now) begin
            if (longint'(soi_word(image + 1)) <= word_index)
                image++;
            offset = int'(word_index) - soi_word(image);

            if (arrival(word_index) == now && link_up && !reset) begin
                if (offset == 0) begin
                    soi_seen <= 1'b1;
                    soi_position <= 3'(image % 5);
                    soi_image <= 5'((image + IMAGE_BASE) % 32);
                    soi_arrival <= now + 1;
                end else if (offset >= 1 && offset <= SLOTS) begin
                    entry_t entry;
                    entry.mark = offset == 1;
                    entry.error = image == error_image && offset - 1 == error_slot;
                    entry.word = entry.error ? 16'd0 : lane_word(image, LANE, offset - 1);
                    entry.image = image;
                    if (entry.error)
                        code_error_event <= 1'b1;
                    if (entry.mark)
                        discard = 1'b0;
                    if (!discard) begin
                        if (buffer.size() >= DEPTH) begin
                            buffer.delete();
                            discard = 1'b1;
                            live = 1'b0;
                        end else begin
                            buffer.push_back(entry);
                        end
                    end
                end else if (offset == SLOTS + 1) begin
                    crc_done <= 1'b1;
                    crc_error <= image == crc_bad_image;
                end
            end
            next_word = word_index + 1;
            word_index = next_word;
        end

        // pops
        slot_valid <= 1'b0;
        slot_error <= 1'b0;
        slot_dead <= 1'b0;
        slot_word <= '0;
        if (reset) begin
            buffer.delete();
            live = 1'b0;
            discard = 1'b1;
        end else if (release_strobe) begin
            slot_valid <= 1'b1;
            if (!link_up) begin
                buffer.delete();
                live = 1'b0;
                discard = 1'b1;
            end else if (release_slot0) begin
                live = buffer.size() > 0 && buffer[0].mark;
                if (!live) begin
                    buffer.delete();
                    discard = 1'b1;
                end
            end else if (live && buffer.size() == 0) begin
                live = 1'b0;
                discard = 1'b1;
            end
            if (live) begin
                entry_t entry;
                entry = buffer.pop_front();
                slot_word <= entry.word;
                slot_error <= entry.error;
                if (release_slot0)
                    slot_image <= int'(entry.image);
            end else begin
                slot_dead <= 1'b1;
                if (release_slot0)
                    slot_image <= -1;
            end
        end
    end

endmodule
