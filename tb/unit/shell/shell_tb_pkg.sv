`timescale 1ps/1ps

package shell_tb_pkg;

    localparam int LANES = 32;
    localparam int COLUMNS = 36;
    localparam int ROWS = 30;
    localparam int SLOTS = 34;
    localparam int PERIOD = 120;
    localparam int IMAGE_BASE = 11;
    localparam logic [17:0] DEAD_ENTRY = 18'h10000;
    // reset value of tx_word_offset in the register map
    localparam logic [31:0] TX_WORD_OFFSET_RESET = 32'd44;

    // fixed cycle numbers of the schedule, counted from the slot-0 release
    localparam int WRITE_FIRST = 3;   // plus (side lane mod 3)
    localparam int READ_ISSUE = 6;
    localparam int ROW_LATENCY = 7;
    localparam int HEADER_CYCLE = 107;
    localparam int CRC_CYCLE = 119;

    function automatic int release_offset(input int slot);
        return 3 * slot + (slot + 7) / 8;
    endfunction

    function automatic int row_slot(input int row);
        return (2 * row + 1 < row + 4) ? 2 * row + 1 : row + 4;
    endfunction

    function automatic int row_cycle(input int row);
        if (row < ROWS)
            return release_offset(row_slot(row)) + ROW_LATENCY;
        return release_offset(33) + ROW_LATENCY + row - (ROWS - 1);
    endfunction

    function automatic int soi_word(input int image);
        return (192 * image + 4) / 5;
    endfunction

    function automatic int window_start(input int lane);
        return (34 * (lane % 16)) / 30;
    endfunction

    // standard map entry of lane l, slot j
    function automatic logic [17:0] standard_entry(input int lane, input int slot);
        int first;
        int count;
        int index;
        int rank;
        logic [17:0] entry;
        first = 34 * (lane % 16);
        count = (first + 34 <= 540) ? 34 : 540 - first;
        entry = '0;
        if (slot < count) begin
            // the slot-th crystal of the lane in (eta, column) order
            rank = 0;
            for (int eta = 0; eta < ROWS; eta++) begin
                for (int column = 0; column < 18; column++) begin
                    index = 30 * column + eta;
                    if (index >= first && index < first + count) begin
                        if (rank == slot)
                            entry = {1'b1, 2'(column - window_start(lane)), 5'(eta), 10'd256};
                        rank++;
                    end
                end
            end
        end
        return entry;
    endfunction

    // target crystal of a map entry, column -1 when the entry writes nowhere
    function automatic void entry_target(input int lane, input logic [17:0] entry, output int eta,
                                         output int column);
        int side_column;
        eta = int'(entry[14:10]);
        side_column = window_start(lane) + int'(entry[16:15]);
        column = -1;
        if (entry[17] && eta < ROWS && entry[16:15] != 2'd3 && side_column < 18)
            column = 18 * (lane / 16) + side_column;
    endfunction

    function automatic logic [17:0] corrected(input logic [15:0] word, input logic [9:0] gain);
        int product;
        int energy;
        logic saturated;
        product = (int'(word[12:0]) * int'(gain) + 128) / 256;
        saturated = word[12:0] == 13'h1FFF || product > 8191;
        energy = product > 8191 ? 8191 : product;
        return {saturated, 1'b0, word[15:13], 13'(energy)};
    endfunction

    // lane payload: a spread of energies, full scale now and then, one hot crystal
    function automatic logic [15:0] lane_word(input int image, input int lane, input int slot);
        int hash;
        hash = (image * 7919 + lane * 104729 + slot * 1299709) ^ (image * lane * 31 + slot * 17);
        hash = (hash ^ (hash >>> 13)) * 1103515245 + 12345;
        hash = hash ^ (hash >>> 16);
        if (lane == 5 && slot == 10)
            return {3'd2, 13'd7777};
        if ((hash & 63) == 0)
            return {3'(hash >>> 8), 13'h1FFF};
        if ((hash & 7) == 1)
            return {3'(hash >>> 8), 13'(hash >>> 3)};
        return {3'(hash >>> 8), 13'((hash >>> 3) & 1023)};
    endfunction

endpackage
