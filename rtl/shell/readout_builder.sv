module readout_builder (
    input  logic              core_clk,
    // the eth reset also empties the core side of the buffer, through a reset_sync
    /* verilator lint_off SYNCASYNCNET */
    input  logic              core_reset,
    /* verilator lint_on SYNCASYNCNET */
    input  logic              variant,

    input  logic              epoch_running,
    input  logic              header_valid,
    input  logic [15:0]       image_number,
    input  logic              record_valid,
    input  logic [2:0]        record_index,
    input  logic [63:0]       record,
    input  logic              results_done,

    input  logic [15:0]       readout_threshold,
    input  logic              readout_enable,
    input  logic [47:0]       readout_mac,
    input  logic [31:0]       readout_ip,
    input  logic [15:0]       readout_port,
    output logic [31:0]       readout_dropped,

    output logic [9:0]        readout_address,
    input  logic [36*18-1:0]  readout_data,

    input  logic              eth_clk,
    input  logic              eth_reset,
    output logic              datagram_valid,
    output logic [47:0]       datagram_mac,
    output logic [31:0]       datagram_ip,
    output logic [15:0]       datagram_port,
    output logic [10:0]       datagram_length,
    input  logic              datagram_take,
    input  logic              datagram_reading,
    input  logic [8:0]        datagram_read_address,
    output logic [31:0]       datagram_read_data
);

    localparam int ROWS = 30;
    localparam logic [4:0] ZERO_ROW = 5'd30;
    localparam int ARRAY_CYCLES = 51;

    function automatic logic [1:0] to_gray(input logic [1:0] value);
        return value ^ (value >> 1);
    endfunction

    function automatic logic [1:0] from_gray(input logic [1:0] value);
        return {value[1], value[1] ^ value[0]};
    endfunction

    // resets of the core side
    logic buffer_reset;
    logic side_reset;

    reset_sync u_buffer_reset (
        .clk       (core_clk),
        .reset_in  (eth_reset),
        .reset_out (buffer_reset)
    );

    assign side_reset = core_reset || buffer_reset;

    // datagram counts: committed on the core side, released on the eth side
    logic [1:0] committed, committed_gray;
    logic [1:0] released_gray_core, released_core;
    logic [1:0] pending;
    logic [1:0] accepted;
    logic [1:0] held;
    logic       commit;
    logic [1:0] released_gray;

    sync_level #(.WIDTH(2)) u_released_sync (
        .clk       (core_clk),
        .reset     (buffer_reset),
        .level_in  (released_gray),
        .level_out (released_gray_core)
    );

    assign released_core = from_gray(released_gray_core);
    assign accepted = committed + pending;
    assign held = accepted - released_core;

    always_ff @(posedge core_clk or posedge buffer_reset) begin
        if (buffer_reset) begin
            committed      <= '0;
            committed_gray <= '0;
        end else if (commit) begin
            committed      <= committed + 2'd1;
            committed_gray <= to_gray(committed + 2'd1);
        end
    end

    // selection of the image's clusters
    logic        collecting;
    logic [15:0] collect_image;
    logic [15:0] collect_threshold;
    logic        collect_enable;
    logic [3:0]  collect_count;
    logic        cluster_selected;
    logic        image_selected;
    logic        accept;
    logic        abandon;

    (* ram_style = "distributed" *) logic [13:0] cluster_list [0:31];

    assign cluster_selected = collecting && record_valid && record[63:48] >= collect_threshold;
    assign image_selected = collecting && results_done && epoch_running && collect_enable
        && (collect_count != 4'd0 || collect_threshold == 16'd0);
    assign accept = image_selected && held < 2'd2;
    assign abandon = !epoch_running && pending != 2'd0;

    always_ff @(posedge core_clk) begin
        if (cluster_selected)
            cluster_list[{accepted, collect_count[2:0]}] <= {record_index, record[28:24], record[23:18]};
    end

    always_ff @(posedge core_clk or posedge side_reset) begin
        if (side_reset) begin
            collecting        <= 1'b0;
            collect_image     <= '0;
            collect_threshold <= '0;
            collect_enable    <= 1'b0;
            collect_count     <= '0;
        end else begin
            if (cluster_selected)
                collect_count <= collect_count + 4'd1;
            if (results_done)
                collecting <= 1'b0;
            if (header_valid && epoch_running) begin
                collecting        <= 1'b1;
                collect_image     <= image_number;
                collect_threshold <= readout_threshold;
                collect_enable    <= readout_enable;
                collect_count     <= '0;
            end
            if (!epoch_running)
                collecting <= 1'b0;
        end
    end

    // images dropped since configuration; no reset, so that every reset keeps the count
    initial readout_dropped = '0;

    always_ff @(posedge core_clk) begin
        if (abandon || (image_selected && !accept))
            readout_dropped <= readout_dropped + 32'(abandon ? pending : 2'd1);
    end

    // fields of each slot, copied at acceptance and read by the eth side once committed
    logic [1:0][15:0] slot_image;
    logic [1:0][3:0]  slot_count;
    logic [1:0][31:0] slot_dropped;
    logic [1:0][47:0] slot_mac;
    logic [1:0][31:0] slot_ip;
    logic [1:0][15:0] slot_port;

    always_ff @(posedge core_clk) begin
        if (accept) begin
            slot_image[accepted[0]]   <= collect_image;
            slot_count[accepted[0]]   <= collect_count;
            slot_dropped[accepted[0]] <= readout_dropped;
            slot_mac[accepted[0]]     <= readout_mac;
            slot_ip[accepted[0]]      <= readout_ip;
            slot_port[accepted[0]]    <= readout_port;
        end
    end

    always_ff @(posedge core_clk or posedge side_reset) begin
        if (side_reset)
            pending <= '0;
        else if (abandon)
            pending <= '0;
        else
            pending <= pending + 2'(accept) - 2'(commit);
    end

    // assembly, one 16-bit word a cycle: header, then per array a load cycle,
    // two header words and 49 crystals
    typedef enum logic [2:0] {IDLE, HEADER, LOAD, ARRAY, DRAIN, COMMIT} state_t;

    state_t      state;
    logic        slot;
    logic [4:0]  image_slot;
    logic [3:0]  array_count;
    logic [2:0]  array;
    logic [5:0]  step;
    logic [2:0]  phase;
    logic [2:0]  crystal;
    logic [13:0] cluster;
    logic [2:0]  cluster_index;
    logic [4:0]  cluster_eta;
    logic [5:0]  cluster_phi;
    logic [5:0]  fetch_row;
    logic [2:0]  start_group, start_member;
    logic [2:0]  group, member;
    logic        last_array;

    assign cluster = cluster_list[{committed, array}];
    assign last_array = 4'(array) + 4'd1 >= array_count;

    function automatic logic [9:0] row_address(input logic [4:0] image, input logic [5:0] row);
        // rows outside the image read row 30, which is zero
        return {image, (row[5] || row > 6'(ROWS - 1)) ? ZERO_ROW : row[4:0]};
    endfunction

    // First column of an array, phi - 3 modulo 36, as group and member of six. A table of
    // the 64 phi codes keeps the division off the path from the cluster list.
    function automatic logic [63:0][5:0] start_table();
        logic [5:0] column;
        for (int phi = 0; phi < 64; phi++) begin
            column = phi >= 3 ? 6'(phi - 3) : 6'(phi + 33);
            start_table[phi] = {3'(column / 6), 3'(column % 6)};
        end
    endfunction

    localparam logic [63:0][5:0] START_TABLE = start_table();

    logic [5:0] start_place;

    assign start_place = START_TABLE[cluster[5:0]];

    // the half-word stream: literals, or crystals selected in two stages
    logic        word_valid;
    logic        word_crystal;
    logic [15:0] word_literal;

    always_comb begin
        word_valid   = 1'b0;
        word_crystal = 1'b0;
        word_literal = '0;
        case (state)
            HEADER: begin
                word_valid = 1'b1;
                case (step[2:0])
                    3'd0: word_literal = {8'd1, variant ? 8'h4E : 8'h45};
                    3'd1: word_literal = {12'd0, array_count};
                    3'd2: word_literal = 16'd0;
                    3'd3: word_literal = slot_image[slot];
                    3'd4: word_literal = slot_dropped[slot][31:16];
                    default: word_literal = slot_dropped[slot][15:0];
                endcase
            end
            ARRAY: begin
                word_valid   = 1'b1;
                word_crystal = step >= 6'd2;
                if (step == 6'd0)
                    word_literal = {5'd0, cluster_index, 3'd0, cluster_eta};
                else if (step == 6'd1)
                    word_literal = {2'd0, cluster_phi, 8'd0};
            end
            default: ;
        endcase
    end

    always_ff @(posedge core_clk or posedge side_reset) begin
        if (side_reset) begin
            state           <= IDLE;
            slot            <= 1'b0;
            image_slot      <= '0;
            array_count     <= '0;
            array           <= '0;
            step            <= '0;
            phase           <= '0;
            crystal         <= '0;
            cluster_index   <= '0;
            cluster_eta     <= '0;
            cluster_phi     <= '0;
            fetch_row       <= '0;
            start_group     <= '0;
            start_member    <= '0;
            group           <= '0;
            member          <= '0;
            readout_address <= {5'd0, ZERO_ROW};
        end else begin
            step <= step + 6'd1;

            case (state)
                IDLE: if (pending != 2'd0) begin
                    state       <= HEADER;
                    slot        <= committed[0];
                    image_slot  <= slot_image[committed[0]][4:0];
                    array_count <= slot_count[committed[0]];
                    array       <= '0;
                    step        <= '0;
                end

                HEADER: if (step == 6'd5) begin
                    state <= array_count == 4'd0 ? DRAIN : LOAD;
                    step  <= '0;
                end

                // the first row is presented two cycles before the first crystal is selected
                LOAD: begin
                    state           <= ARRAY;
                    step            <= '0;
                    phase           <= '0;
                    crystal         <= '0;
                    cluster_index   <= cluster[13:11];
                    cluster_eta     <= cluster[10:6];
                    cluster_phi     <= cluster[5:0];
                    fetch_row       <= {1'b0, cluster[10:6]} - 6'd3;
                    readout_address <= row_address(image_slot, {1'b0, cluster[10:6]} - 6'd3);
                    start_group     <= start_place[5:3];
                    start_member    <= start_place[2:0];
                end

                ARRAY: begin
                    // fetch: the next row's address goes out after every seventh cycle
                    phase <= phase == 3'd6 ? 3'd0 : phase + 3'd1;
                    if (phase == 3'd6) begin
                        fetch_row       <= fetch_row + 6'd1;
                        readout_address <= row_address(image_slot, fetch_row + 6'd1);
                    end

                    // select: seven columns from phi - 3 on, then back to the first
                    if (step == 6'd1 || (step >= 6'd2 && crystal == 3'd6)) begin
                        crystal <= '0;
                        group   <= start_group;
                        member  <= start_member;
                    end else if (step >= 6'd2) begin
                        crystal <= crystal + 3'd1;
                        if (member == 3'd5) begin
                            member <= '0;
                            group  <= group == 3'd5 ? 3'd0 : group + 3'd1;
                        end else begin
                            member <= member + 3'd1;
                        end
                    end

                    if (step == 6'(ARRAY_CYCLES - 1)) begin
                        array <= array + 3'd1;
                        step  <= '0;
                        state <= last_array ? DRAIN : LOAD;
                    end
                end

                // the last words pass the selection stages and the packer
                DRAIN: if (step == 6'd2)
                    state <= COMMIT;

                COMMIT: state <= IDLE;

                default: state <= IDLE;
            endcase

            if (abandon)
                state <= IDLE;
        end
    end

    assign commit = state == COMMIT && !abandon;

    // crystal selection, stage 1: the six columns of the group
    logic [5:0][16:0] group_columns;
    logic             stage_valid, stage_crystal;
    logic [15:0]      stage_literal;
    logic [2:0]       stage_member;

    always_ff @(posedge core_clk) begin
        for (int m = 0; m < 6; m++) begin
            group_columns[m] <= '0;
            for (int g = 0; g < 6; g++)
                if (group == 3'(g))
                    group_columns[m] <= readout_data[18 * (6 * g + m) +: 17];
        end
    end

    always_ff @(posedge core_clk or posedge side_reset) begin
        if (side_reset) begin
            stage_valid   <= 1'b0;
            stage_crystal <= 1'b0;
            stage_literal <= '0;
            stage_member  <= '0;
        end else begin
            stage_valid   <= word_valid;
            stage_crystal <= word_crystal;
            stage_literal <= word_literal;
            stage_member  <= member;
        end
    end

    // stage 2: the column, as {energy, time}, zero when dead
    logic [16:0] entry;
    logic [15:0] half_word;

    always_comb begin
        entry = '0;
        for (int m = 0; m < 6; m++)
            if (stage_member == 3'(m))
                entry = group_columns[m];
    end

    assign half_word = !stage_crystal ? stage_literal : entry[16] ? 16'd0 : {entry[12:0], entry[15:13]};

    // packer: two 16-bit words to one buffer word, the first in the high half
    logic        buffer_write;
    logic [8:0]  buffer_write_address;
    logic [31:0] buffer_write_data;
    logic        high_held;
    logic [15:0] high_word;
    logic [7:0]  word_address;

    always_ff @(posedge core_clk or posedge side_reset) begin
        if (side_reset) begin
            buffer_write         <= 1'b0;
            buffer_write_address <= '0;
            buffer_write_data    <= '0;
            high_held            <= 1'b0;
            high_word            <= '0;
            word_address         <= '0;
        end else begin
            buffer_write <= 1'b0;
            if (state == IDLE) begin
                high_held    <= 1'b0;
                word_address <= '0;
            end else if (stage_valid) begin
                if (high_held) begin
                    buffer_write         <= 1'b1;
                    buffer_write_address <= {slot, word_address};
                    buffer_write_data    <= {high_word, half_word};
                    word_address         <= word_address + 8'd1;
                end else begin
                    high_word <= half_word;
                end
                high_held <= !high_held;
            end else if (state == DRAIN && step == 6'd1 && high_held) begin
                buffer_write         <= 1'b1;
                buffer_write_address <= {slot, word_address};
                buffer_write_data    <= {high_word, 16'd0};
                high_held            <= 1'b0;
            end
        end
    end

    // buffer, written in the core domain and read in the eth domain
    (* ram_style = "block", no_rw_check *) logic [31:0] buffer [0:511];
    logic [31:0] buffer_read;
    logic [8:0]  read_address;

    always_ff @(posedge core_clk) begin
        if (buffer_write)
            buffer[buffer_write_address] <= buffer_write_data;
    end

    always_ff @(posedge eth_clk) begin
        buffer_read        <= buffer[read_address];
        datagram_read_data <= buffer_read;
    end

    // eth side: offer the next committed datagram, release a slot when its frame is left
    logic [1:0] committed_gray_eth, committed_eth;
    logic [1:0] released;
    logic       in_flight;
    logic [1:0] offered;
    logic [1:0] released_next;

    sync_level #(.WIDTH(2)) u_committed_sync (
        .clk       (eth_clk),
        .reset     (eth_reset),
        .level_in  (committed_gray),
        .level_out (committed_gray_eth)
    );

    assign committed_eth = from_gray(committed_gray_eth);
    assign offered = released + 2'(in_flight);
    assign datagram_valid = committed_eth != offered;
    assign datagram_mac = slot_mac[offered[0]];
    assign datagram_ip = slot_ip[offered[0]];
    assign datagram_port = slot_port[offered[0]];
    // 12 + 102 n from a table, so that neither a multiplier nor an adder is built
    always_comb begin
        datagram_length = 11'd12;
        for (int n = 1; n <= 8; n++)
            if (slot_count[offered[0]] == 4'(n))
                datagram_length = 11'(12 + 102 * n);
    end
    assign read_address = {released[0], datagram_read_address[7:0]};

    // the transmitter takes a readout frame only from its last gap cycle on, so
    // the previous readout frame is finished when the next one is taken
    always_comb begin
        released_next = released;
        if (in_flight && (datagram_take || !datagram_reading))
            released_next = released + 2'd1;
    end

    always_ff @(posedge eth_clk or posedge eth_reset) begin
        if (eth_reset) begin
            released      <= '0;
            released_gray <= '0;
            in_flight     <= 1'b0;
        end else begin
            released      <= released_next;
            released_gray <= to_gray(released_next);
            if (datagram_take)
                in_flight <= 1'b1;
            else if (!datagram_reading)
                in_flight <= 1'b0;
        end
    end

    /* verilator lint_off UNUSEDSIGNAL */
    logic unused;
    assign unused = datagram_read_address[8] ^ ^record[47:29] ^ ^record[17:0];
    /* verilator lint_on UNUSEDSIGNAL */

endmodule
