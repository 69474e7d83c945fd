// one insertion list of the best eight per builder pair, filled a cluster a cycle through a skid
// for the odd builder; after the last cluster the lists are copied and merged, best first
module cluster_sort #(
    parameter int BUILDERS    = 18,
    parameter bit COUNT_PAIRS = 1'b0
) (
    input  logic                          clk,
    input  logic                          reset,

    // from each builder: key and record fields, numerators from the next cycle on
    input  logic [BUILDERS-1:0]           cluster_valid,
    input  logic [BUILDERS-1:0][18:0]     cluster_energy,
    input  logic [BUILDERS-1:0][4:0]      cluster_row,
    input  logic [BUILDERS-1:0][5:0]      cluster_column,
    input  logic [BUILDERS-1:0][17:0]     cluster_tail,
    input  logic [BUILDERS-1:0][17:0]     cluster_eta,
    input  logic [BUILDERS-1:0][19:0]     cluster_phi,
    input  logic [15:0]                   pair_threshold,

    // the cycle of the image's last insertion; the merge starts on the next
    input  logic                          finish,

    output logic                          result_start,
    output logic                          record_valid,
    output logic [2:0]                    record_index,
    output logic [63:0]                   record,
    output logic                          results_done,
    output logic [3:0]                    record_count,
    output logic [7:0]                    found_count,
    output logic [7:0]                    pair_count
);

    localparam int LISTS = BUILDERS / 2;
    localparam int DEPTH = 8;
    localparam int TABLES = (LISTS + 1) / 2;

    // an entry holds the sort energy and the slot of its other fields
    typedef struct packed {
        logic        valid;
        logic [15:0] energy;
        logic [2:0]  slot;
    } entry_t;

    typedef struct packed {
        logic        valid;
        logic [15:0] energy;
        logic [4:0]  row;
        logic [5:0]  column;
        logic [2:0]  slot;
    } head_t;

    function automatic logic [15:0] saturate(input logic [18:0] energy);
        return (energy > 19'd65535) ? 16'hFFFF : energy[15:0];
    endfunction

    // energy first, then the lower crystal index 36 e + p; the slot takes no part in the order
    /* verilator lint_off UNUSEDSIGNAL */
    function automatic logic ahead(input head_t a, input head_t b);
        logic [26:0] key_a, key_b;
        key_a = {a.energy, ~a.row, ~a.column};
        key_b = {b.energy, ~b.row, ~b.column};
        return a.valid && (!b.valid || key_a > key_b);
    endfunction
    /* verilator lint_on UNUSEDSIGNAL */

    logic image_parity;
    logic start;

    always_ff @(posedge clk or posedge reset) begin
        if (reset) begin
            image_parity <= 1'b0;
            start        <= 1'b0;
        end else begin
            start <= finish;
            if (finish)
                image_parity <= ~image_parity;
        end
    end

    // lists, their dividers and payload tables
    entry_t [LISTS-1:0][DEPTH-1:0] list_next;
    entry_t [LISTS-1:0][DEPTH-1:0] merge_entry;
    entry_t [LISTS-1:0]            list_first;
    logic [LISTS-1:0][8:0]         table_address;
    logic [LISTS-1:0][9:0]         table_data;
    logic [LISTS-1:0][36:0]        payload_read, list_payload;
    logic [LISTS-1:0]              list_done;
    logic [LISTS-1:0][3:0]         read_address;
    logic [LISTS-1:0][10:0]        index_read;
    logic [LISTS-1:0][3:0]         index_address;

    for (genvar list = 0; list < LISTS; list++) begin : g_list
        localparam int EVEN = 2 * list;
        localparam int ODD  = 2 * list + 1;

        entry_t [DEPTH-1:0] entries;
        logic [DEPTH-1:0]   occupied;
        logic [3:0]         count;
        logic               skid;
        logic [18:0]        skid_energy;
        logic [4:0]         skid_row;
        logic [5:0]         skid_column;
        logic [17:0]        skid_tail;

        // the two builders of a list finish together at most once per two cycles
        always_ff @(posedge clk or posedge reset) begin
            if (reset)
                skid <= 1'b0;
            else
                skid <= cluster_valid[EVEN] && cluster_valid[ODD];
        end

        always_ff @(posedge clk) begin
            if (cluster_valid[EVEN] && cluster_valid[ODD]) begin
                skid_energy <= cluster_energy[ODD];
                skid_row    <= cluster_row[ODD];
                skid_column <= cluster_column[ODD];
                skid_tail   <= cluster_tail[ODD];
            end
        end

        logic        take;
        logic        take_odd;
        logic [18:0] take_energy;
        logic [4:0]  take_row;
        logic [5:0]  take_column;
        logic [17:0] take_tail;
        entry_t      incoming;
        logic [DEPTH-1:0] displaces;
        logic [2:0]  slot;

        always_comb begin
            take     = cluster_valid[EVEN] || cluster_valid[ODD] || skid;
            take_odd = !cluster_valid[EVEN];
            if (cluster_valid[EVEN]) begin
                take_energy = cluster_energy[EVEN];
                take_row    = cluster_row[EVEN];
                take_column = cluster_column[EVEN];
                take_tail   = cluster_tail[EVEN];
            end else if (skid) begin
                take_energy = skid_energy;
                take_row    = skid_row;
                take_column = skid_column;
                take_tail   = skid_tail;
            end else begin
                take_energy = cluster_energy[ODD];
                take_row    = cluster_row[ODD];
                take_column = cluster_column[ODD];
                take_tail   = cluster_tail[ODD];
            end
            slot = occupied[DEPTH - 1] ? entries[DEPTH - 1].slot : count[2:0];
            incoming.valid  = 1'b1;
            incoming.energy = saturate(take_energy);
            incoming.slot   = slot;
            // clusters come in index order, so an equal energy goes behind
            for (int i = 0; i < DEPTH; i++)
                displaces[i] = take && (!occupied[i] || incoming.energy > entries[i].energy);
            for (int i = 0; i < DEPTH; i++) begin
                if (!displaces[i])
                    list_next[list][i] = {occupied[i], entries[i].energy, entries[i].slot};
                else if (i > 0 && displaces[i - 1])
                    list_next[list][i] = {occupied[i - 1], entries[i - 1].energy, entries[i - 1].slot};
                else
                    list_next[list][i] = incoming;
            end
        end

        always_ff @(posedge clk or posedge reset) begin
            if (reset) begin
                count    <= '0;
                occupied <= '0;
            end else if (start) begin
                count    <= '0;
                occupied <= '0;
            end else begin
                if (displaces[DEPTH - 1] && count != 4'(DEPTH))
                    count <= count + 4'd1;
                for (int i = 0; i < DEPTH; i++)
                    occupied[i] <= list_next[list][i].valid;
            end
        end

        // the valid field of entries is not used; occupied holds it with a reset
        always_ff @(posedge clk) begin
            for (int i = 0; i < DEPTH; i++) begin
                if (displaces[i])
                    entries[i] <= list_next[list][i];
                if (start)
                    merge_entry[list][i] <= {occupied[i], entries[i].energy, entries[i].slot};
            end
        end

        assign list_first[list] = {occupied[0], entries[0].energy, entries[0].slot};

        // crystal index of every slot, for the merge's ties and the record
        logic [10:0] index_table [0:15];

        always_ff @(posedge clk)
            if (displaces[DEPTH - 1])
                index_table[{image_parity, slot}] <= {take_row, take_column};

        assign index_read[list] = index_table[index_address[list]];

        // positions of every inserted cluster; an evicted cluster's late write is overwritten by
        // the cluster that took its slot, which the divider reaches later
        logic [1:0]  numerator_odd;
        logic        done;
        logic [3:0]  done_tag;
        logic [36:0] done_payload;

        always_ff @(posedge clk)
            numerator_odd <= {numerator_odd[0], take_odd};

        position_divider u_divider (
            .clk           (clk),
            .reset         (reset),
            .start         (displaces[DEPTH - 1]),
            .energy        (take_energy),
            .row           (take_row),
            .column        (take_column),
            .payload_in    (take_tail),
            .tag_in        ({image_parity, slot}),
            .eta_numerator (numerator_odd[0] ? cluster_eta[ODD] : cluster_eta[EVEN]),
            .phi_numerator (numerator_odd[1] ? cluster_phi[ODD] : cluster_phi[EVEN]),
            .table_address (table_address[list]),
            .table_data    (table_data[list]),
            .done          (done),
            .tag           (done_tag),
            .payload       (done_payload)
        );

        logic [36:0] payload_table [0:15];

        always_ff @(posedge clk)
            if (done)
                payload_table[done_tag] <= done_payload;

        assign payload_read[list] = payload_table[read_address[list]];
        assign list_done[list]    = done && done_tag == read_address[list];
        assign list_payload[list] = done_payload;
    end

    for (genvar t = 0; t < TABLES; t++) begin : g_table
        localparam int SECOND = (2 * t + 1 < LISTS) ? 2 * t + 1 : 2 * t;
        logic [9:0] unused_data;

        reciprocal_rom u_table (
            .clk       (clk),
            .address_a (table_address[2 * t]),
            .address_b (table_address[SECOND]),
            .data_a    (table_data[2 * t]),
            .data_b    (unused_data)
        );

        if (SECOND != 2 * t) begin : g_second
            assign table_data[SECOND] = unused_data;
        end
    end

    // clusters found in the image
    logic [8:0] found_total, pair_total;
    logic [4:0] found_now, pair_now;

    always_comb begin
        found_now = '0;
        pair_now  = '0;
        for (int b = 0; b < BUILDERS; b++) begin
            found_now = found_now + 5'(cluster_valid[b]);
            pair_now  = pair_now + 5'(cluster_valid[b] && COUNT_PAIRS
                && saturate(cluster_energy[b]) >= pair_threshold);
        end
    end

    logic [7:0] found_image, pair_image;

    always_ff @(posedge clk or posedge reset) begin
        if (reset) begin
            found_total <= '0;
            pair_total  <= '0;
            found_image <= '0;
            pair_image  <= '0;
        end else if (finish) begin
            found_total <= '0;
            pair_total  <= '0;
            found_image <= (found_total + 9'(found_now) > 9'd255) ? 8'd255 : 8'(found_total + 9'(found_now));
            pair_image  <= (pair_total + 9'(pair_now) > 9'd255) ? 8'd255 : 8'(pair_total + 9'(pair_now));
        end else begin
            found_total <= (found_total + 9'(found_now) > 9'd255) ? 9'd255 : found_total + 9'(found_now);
            pair_total  <= (pair_total + 9'(pair_now) > 9'd255) ? 9'd255 : pair_total + 9'(pair_now);
        end
    end

    // merge: four cycles a record: the heads, every pair of heads compared at once, the winner,
    // then the pop and the record while the next heads are taken
    logic                  merging;
    logic [1:0]            phase;
    logic [3:0]            round;
    logic [3:0]            wanted;
    logic                  read_parity;
    logic [LISTS-1:0][3:0] pointer;
    head_t [LISTS-1:0]     head_q;
    logic [LISTS-1:0]      first, first_q;
    head_t                 best;
    logic [3:0]            best_list;
    head_t                 win_q;
    logic [3:0]            win_list_q;
    logic                  emit;
    logic [3:0]            emit_round;
    logic                  done_next;

    always_comb begin
        // keys differ, so each pair is compared once and read both ways
        for (int i = 0; i < LISTS; i++) begin
            first[i] = head_q[i].valid;
            for (int j = 0; j < LISTS; j++)
                if ((j > i && !ahead(head_q[i], head_q[j])) || (j < i && ahead(head_q[j], head_q[i])))
                    first[i] = 1'b0;
        end
        best = '0;
        best_list = '0;
        for (int i = 0; i < LISTS; i++)
            if (first_q[i]) begin
                best = best | head_q[i];
                best_list = best_list | 4'(i);
            end
    end

    logic [3:0] rounds;

    assign wanted = (found_image > 8'd8) ? 4'd8 : found_image[3:0];
    assign rounds = (wanted == 4'd0) ? 4'd1 : wanted;

    always_ff @(posedge clk or posedge reset) begin
        if (reset) begin
            merging     <= 1'b0;
            phase       <= '0;
            round       <= '0;
            read_parity <= 1'b0;
            emit        <= 1'b0;
            emit_round  <= '0;
            pointer     <= '0;
        end else begin
            emit <= 1'b0;
            if (finish) begin
                merging     <= 1'b1;
                phase       <= '0;
                round       <= '0;
                read_parity <= image_parity;
                pointer     <= '0;
            end else if (merging) begin
                phase <= phase + 2'd1;
                if (phase == 2'd2) begin
                    emit       <= 1'b1;
                    emit_round <= round;
                end
                if (phase == 2'd3) begin
                    if (win_q.valid)
                        pointer[win_list_q] <= pointer[win_list_q] + 4'd1;
                    round <= round + 4'd1;
                    if (round + 4'd1 == rounds)
                        merging <= 1'b0;
                end
            end
        end
    end

    entry_t [LISTS-1:0] head;

    always_comb
        for (int l = 0; l < LISTS; l++) begin
            // the first heads come from the lists themselves, copied in the same cycle
            if (start)
                head[l] = list_first[l];
            else
                head[l] = pointer[l][3] ? '0 : merge_entry[l][pointer[l][2:0]];
            index_address[l] = {read_parity, head[l].slot};
        end

    always_ff @(posedge clk) begin
        for (int l = 0; l < LISTS; l++)
            head_q[l] <= {head[l].valid, head[l].energy, index_read[l], head[l].slot};
        first_q     <= first;
        win_q       <= best;
        win_list_q  <= best_list;
    end

    always_comb
        for (int l = 0; l < LISTS; l++)
            read_address[l] = {read_parity, win_q.slot};

    // record layout of the output link
    logic [36:0] win_payload;

    // the skid's cluster finishes its division in the cycle its record is assembled
    assign win_payload = list_done[win_list_q] ? list_payload[win_list_q] : payload_read[win_list_q];

    always_ff @(posedge clk or posedge reset) begin
        if (reset) begin
            result_start <= 1'b0;
            record_valid <= 1'b0;
            results_done <= 1'b0;
            done_next    <= 1'b0;
            record_index <= '0;
            record_count <= '0;
            found_count  <= '0;
            pair_count   <= '0;
        end else begin
            result_start <= emit && emit_round == 4'd0;
            record_valid <= emit && emit_round < wanted && win_q.valid;
            results_done <= done_next || (emit && wanted == 4'd0);
            done_next    <= emit && wanted != 4'd0 && emit_round + 4'd1 == wanted;
            if (emit)
                record_index <= emit_round[2:0];
            if (emit && emit_round == 4'd0) begin
                record_count <= wanted;
                found_count  <= found_image;
                pair_count   <= pair_image;
            end
        end
    end

    always_ff @(posedge clk)
        record <= {win_q.energy, win_payload[36:28], win_payload[27:18], win_q.row, win_q.column,
                   win_payload[17:0]};

endmodule
