module eth_tx #(
    parameter logic [15:0] REGISTER_PORT = 16'd50001,
    parameter logic [15:0] READOUT_PORT = 16'd50002
) (
    input  logic        clk,
    input  logic        reset,

    input  logic [47:0] board_mac,
    input  logic [31:0] board_ip,

    input  logic        arp_valid,
    input  logic [47:0] arp_mac,
    input  logic [47:0] arp_sender_mac,
    input  logic [31:0] arp_sender_ip,
    output logic        arp_take,

    input  logic        response_valid,
    input  logic [47:0] response_mac,
    input  logic [31:0] response_ip,
    input  logic [15:0] response_port,
    input  logic [7:0]  response_opcode,
    input  logic [6:0]  response_count,
    input  logic [31:0] response_tag,
    input  logic [31:0] response_sequence,
    input  logic [31:0] response_expected,
    input  logic [7:0]  response_status,
    input  logic        response_index,
    output logic        response_take,

    input  logic        echo_valid,
    input  logic [47:0] echo_mac,
    input  logic [31:0] echo_ip,
    input  logic [10:0] echo_length,
    input  logic [15:0] echo_checksum,
    output logic        echo_take,
    output logic        echo_reading,

    // second UDP source; the readout builder attaches here
    input  logic        readout_valid,
    input  logic [47:0] readout_mac,
    input  logic [31:0] readout_ip,
    input  logic [15:0] readout_port,
    input  logic [10:0] readout_length,
    output logic        readout_take,
    output logic        readout_reading,

    output logic [8:0]  read_address,
    input  logic [31:0] response_read_data,
    input  logic [31:0] echo_read_data,
    input  logic [31:0] readout_read_data,

    output logic        byte_valid,
    output logic [7:0]  byte_data
);

    localparam int PREAMBLE_BYTES = 8;
    localparam int MINIMUM_DATA = 60;
    localparam int GAP_BYTES = 12;
    localparam int RESPONSE_HEADER_WORDS = 5;

    typedef enum logic [1:0] {KIND_ARP, KIND_RESPONSE, KIND_ECHO, KIND_READOUT} kind_t;
    typedef enum logic [2:0] {IDLE, PREAMBLE, HEADER, PAYLOAD, PAD, FCS, GAP} state_t;

    state_t      state;
    kind_t       kind;
    logic [10:0] offset;
    logic [10:0] header_last;
    logic [10:0] data_last;
    logic        has_payload;
    logic        needs_pad;
    logic [10:0] data_last_previous;
    logic        header_ending, data_ending, pad_ending;
    logic [3:0]  count;

    logic [47:0] destination_mac;
    logic [47:0] target_mac;
    logic [31:0] destination_ip;
    logic [15:0] source_port, destination_port;
    logic [15:0] ip_length, udp_length;
    logic [10:0] payload_length, data_base, ip_base;
    logic [16:0] sum_fixed, sum_source, sum_target;
    logic [7:0]  protocol;
    logic [15:0] ip_checksum;
    logic [19:0] ip_sum;
    logic [2:0]  setup_step;
    logic [31:0] header_words [0:RESPONSE_HEADER_WORDS-1];

    logic [23:0] payload_word;
    logic [1:0]  lane;
    logic [2:0]  header_left;
    logic        from_header;

    // a frame starts in the cycle after the last gap byte. The source is granted
    // a cycle ahead, from registered requests, because the register engine
    // completes in the cycle of its take; a source holds its request until taken.
    // open is the state test of ready_next, registered from the cycle before.
    // Without a start, IDLE and the last gap cycles lead only to IDLE.
    logic start, ready_next, open, open_next;
    logic grant_arp, grant_response, grant_echo, grant_readout;

    assign start = grant_arp || grant_response || grant_echo || grant_readout;
    assign ready_next = !start && open;
    assign open_next = !start && (state == IDLE || (state == GAP && count >= 4'(GAP_BYTES - 3)));
    assign arp_take = grant_arp;
    assign response_take = grant_response;
    assign echo_take = grant_echo;
    assign readout_take = grant_readout;
    assign echo_reading = kind == KIND_ECHO && state != IDLE;
    assign readout_reading = kind == KIND_READOUT && state != IDLE;

    // header bytes of the frame, looked up a byte ahead of their turn
    logic [7:0] header_byte, header_byte_ahead;
    logic [5:0] ahead;

    // ARP or IPv4 with don't-fragment, identification 0 and TTL 64; UDP checksum 0.
    // Each entry holds the ARP byte above the IPv4 byte.
    logic [15:0] header_pair [0:47];
    logic [7:0]  arp_table [0:47];
    logic [7:0]  ip_table [0:47];

    always_comb begin
        for (int entry = 42; entry < 48; entry++)
            header_pair[entry] = 16'h0000;
        for (int octet = 0; octet < 6; octet++) begin
            header_pair[octet]     = {2{destination_mac[8 * (5 - octet) +: 8]}};
            header_pair[6 + octet] = {2{board_mac[8 * (5 - octet) +: 8]}};
        end
        header_pair[12] = 16'h0808;
        header_pair[13] = {8'h06, 8'h00};
        header_pair[14] = {8'h00, 8'h45};
        header_pair[15] = {8'h01, 8'h00};
        header_pair[16] = {8'h08, ip_length[15:8]};
        header_pair[17] = {8'h00, ip_length[7:0]};
        header_pair[18] = {8'h06, 8'h00};
        header_pair[19] = {8'h04, 8'h00};
        header_pair[20] = {8'h00, 8'h40};
        header_pair[21] = {8'h02, 8'h00};
        header_pair[22] = {board_mac[47:40], 8'h40};
        header_pair[23] = {board_mac[39:32], protocol};
        header_pair[24] = {board_mac[31:24], ip_checksum[15:8]};
        header_pair[25] = {board_mac[23:16], ip_checksum[7:0]};
        header_pair[26] = {board_mac[15:8], board_ip[31:24]};
        header_pair[27] = {board_mac[7:0], board_ip[23:16]};
        header_pair[28] = {board_ip[31:24], board_ip[15:8]};
        header_pair[29] = {board_ip[23:16], board_ip[7:0]};
        header_pair[30] = {board_ip[15:8], destination_ip[31:24]};
        header_pair[31] = {board_ip[7:0], destination_ip[23:16]};
        header_pair[32] = {target_mac[47:40], destination_ip[15:8]};
        header_pair[33] = {target_mac[39:32], destination_ip[7:0]};
        header_pair[34] = {target_mac[31:24], source_port[15:8]};
        header_pair[35] = {target_mac[23:16], source_port[7:0]};
        header_pair[36] = {target_mac[15:8], destination_port[15:8]};
        header_pair[37] = {target_mac[7:0], destination_port[7:0]};
        header_pair[38] = {destination_ip[31:24], udp_length[15:8]};
        header_pair[39] = {destination_ip[23:16], udp_length[7:0]};
        header_pair[40] = {destination_ip[15:8], 8'h00};
        header_pair[41] = {destination_ip[7:0], 8'h00};
        for (int entry = 0; entry < 48; entry++)
            {arp_table[entry], ip_table[entry]} = header_pair[entry];
    end

    // the table is read in two registered steps: one byte of each group of eight,
    // by one-hot selects that already hold the low bits of the next ahead and the
    // frame kind, then the group by ahead itself. The fields only change at the
    // start and during the preamble, long before they are read, so reading them a
    // cycle early is safe.
    logic       advance_next;
    logic [7:0] arp_select, ip_select;
    logic [7:0] group_next [0:5];
    logic [7:0] group_byte [0:5];

    assign advance_next = !start && ((state == PREAMBLE && count[3:1] == 3'(PREAMBLE_BYTES / 2 - 1))
                                     || (state == HEADER && !header_ending));

    always_comb begin
        for (int group = 0; group < 6; group++) begin
            group_next[group] = 8'h00;
            for (int entry = 0; entry < 8; entry++)
                group_next[group] = group_next[group]
                                    | ({8{arp_select[entry]}} & arp_table[8 * group + entry])
                                    | ({8{ip_select[entry]}} & ip_table[8 * group + entry]);
        end
    end

    always_ff @(posedge clk) begin
        if (start) begin
            arp_select <= {7'd0, grant_arp};
            ip_select  <= {7'd0, !grant_arp};
        end else if (advance_next) begin
            arp_select <= {arp_select[6:0], arp_select[7]};
            ip_select  <= {ip_select[6:0], ip_select[7]};
        end
        for (int group = 0; group < 6; group++)
            group_byte[group] <= group_next[group];
    end

    assign header_byte_ahead = ahead[5:3] < 3'd6 ? group_byte[ahead[5:3]] : 8'h00;

    // payload words: the response header from registers, then a buffer. The read
    // address runs a word ahead, so a word is ready when the previous one is sent.
    logic [31:0] next_word;

    always_comb begin
        case (kind)
            KIND_RESPONSE: next_word = response_read_data;
            KIND_ECHO:     next_word = echo_read_data;
            default:       next_word = readout_read_data;
        endcase
        if (from_header)
            next_word = header_words[0];
    end

    // frame sequencing
    logic [7:0] frame_byte;
    logic       frame_byte_valid;
    logic       frame_byte_in_crc;
    logic [1:0] fcs_byte;
    logic       fcs_slot;

    // sequencing state; the fields below it are loaded at the start of a frame and
    // read only while one is sent, so they have no reset
    always_ff @(posedge clk or posedge reset) begin
        if (reset) begin
            state             <= IDLE;
            kind              <= KIND_ARP;
            count             <= '0;
            setup_step        <= '0;
            grant_arp         <= 1'b0;
            grant_response    <= 1'b0;
            grant_echo        <= 1'b0;
            grant_readout     <= 1'b0;
            open              <= 1'b1;
            frame_byte_valid  <= 1'b0;
            frame_byte_in_crc <= 1'b0;
            fcs_slot          <= 1'b0;
        end else begin
            frame_byte_valid  <= 1'b0;
            frame_byte_in_crc <= 1'b0;
            fcs_slot          <= 1'b0;

            open           <= open_next;
            grant_arp      <= ready_next && arp_valid;
            grant_response <= ready_next && !arp_valid && response_valid;
            grant_echo     <= ready_next && !arp_valid && !response_valid && echo_valid;
            grant_readout  <= ready_next && !arp_valid && !response_valid && !echo_valid && readout_valid;

            if (setup_step != 3'd0)
                setup_step <= setup_step == 3'd5 ? 3'd0 : setup_step + 3'd1;

            case (state)
                PREAMBLE: begin
                    frame_byte_valid <= 1'b1;
                    count            <= count + 4'd1;
                    if (count == 4'(PREAMBLE_BYTES - 1))
                        state <= HEADER;
                end

                HEADER: begin
                    frame_byte_valid  <= 1'b1;
                    frame_byte_in_crc <= 1'b1;
                    count             <= '0;
                    if (header_ending) begin
                        if (has_payload)
                            state <= PAYLOAD;
                        else if (needs_pad)
                            state <= PAD;
                        else
                            state <= FCS;
                    end
                end

                PAYLOAD: begin
                    frame_byte_valid  <= 1'b1;
                    frame_byte_in_crc <= 1'b1;
                    if (data_ending) begin
                        if (needs_pad)
                            state <= PAD;
                        else
                            state <= FCS;
                    end
                    count <= '0;
                end

                PAD: begin
                    frame_byte_valid  <= 1'b1;
                    frame_byte_in_crc <= 1'b1;
                    if (pad_ending)
                        state <= FCS;
                    count <= '0;
                end

                FCS: begin
                    frame_byte_valid <= 1'b1;
                    fcs_slot         <= 1'b1;
                    count            <= count + 4'd1;
                    if (count == 4'd3) begin
                        state <= GAP;
                        count <= '0;
                    end
                end

                GAP: begin
                    count <= count + 4'd1;
                    if (count == 4'(GAP_BYTES - 1))
                        state <= IDLE;
                end

                default: ;
            endcase

            // a new frame is taken in the last gap cycle or when idle
            if (start) begin
                state      <= PREAMBLE;
                count      <= '0;
                setup_step <= 3'd1;
                if (grant_arp)
                    kind <= KIND_ARP;
                else if (grant_response)
                    kind <= KIND_RESPONSE;
                else if (grant_echo)
                    kind <= KIND_ECHO;
                else
                    kind <= KIND_READOUT;
            end
        end
    end

    // frame fields
    always_ff @(posedge clk) begin
        header_byte <= header_byte_ahead;

        // the last byte of each part is flagged a cycle ahead
        header_ending <= {5'd0, ahead} == header_last;
        data_ending   <= offset == data_last_previous;
        pad_ending    <= offset == 11'(MINIMUM_DATA - 2);

        // lengths and the IP header checksum, worked out during the preamble
        case (setup_step)
            3'd1: begin
                data_last  <= data_base + payload_length;
                ip_length  <= {5'd0, ip_base + payload_length};
                udp_length <= {5'd0, payload_length + 11'd8};
            end
            3'd2: begin
                needs_pad          <= data_last < 11'(MINIMUM_DATA - 1);
                data_last_previous <= data_last - 11'd1;
                sum_fixed          <= {1'b0, ip_length} + {9'd0, protocol} + 17'h0C500;
                sum_source         <= {1'b0, board_ip[31:16]} + {1'b0, board_ip[15:0]};
                sum_target         <= {1'b0, destination_ip[31:16]} + {1'b0, destination_ip[15:0]};
            end
            3'd3: ip_sum <= {3'd0, sum_fixed} + {3'd0, sum_source} + {3'd0, sum_target};
            3'd4: ip_sum <= {4'd0, ip_sum[15:0]} + {16'd0, ip_sum[19:16]};
            3'd5: ip_checksum <= ~(ip_sum[15:0] + {15'd0, ip_sum[16]});
            default: ;
        endcase

        case (state)
            PREAMBLE: begin
                frame_byte <= count == 4'(PREAMBLE_BYTES - 1) ? 8'hD5 : 8'h55;
                if (count == 4'(PREAMBLE_BYTES - 1))
                    ahead <= 6'd1;
            end

            HEADER: begin
                frame_byte <= header_byte;
                offset     <= offset + 11'd1;
                ahead      <= ahead + 6'd1;
            end

            PAYLOAD: begin
                offset <= offset + 11'd1;
                lane   <= lane + 2'd1;
                if (lane == 2'd0) begin
                    frame_byte   <= next_word[31:24];
                    payload_word <= next_word[23:0];
                    if (!from_header)
                        read_address <= read_address + 9'd1;
                    // header words are shifted out from word 0
                    if (from_header) begin
                        header_left <= header_left - 3'd1;
                        from_header <= header_left != 3'd1;
                        for (int word_number = 0; word_number < RESPONSE_HEADER_WORDS - 1; word_number++)
                            header_words[word_number] <= header_words[word_number + 1];
                    end
                end else begin
                    frame_byte <= lane == 2'd1 ? payload_word[23:16]
                                : lane == 2'd2 ? payload_word[15:8] : payload_word[7:0];
                end
            end

            PAD: begin
                frame_byte <= 8'd0;
                offset     <= offset + 11'd1;
            end

            FCS: fcs_byte <= count[1:0];

            default: ;
        endcase

        if (start) begin
            offset      <= '0;
            ahead       <= '0;
            lane        <= '0;
            header_left <= '0;
            source_port <= REGISTER_PORT;
            header_last <= 11'd41;
            data_base   <= 11'd41;
            ip_base     <= 11'd28;
            has_payload <= 1'b1;
            if (grant_arp) begin
                destination_mac <= arp_mac;
                target_mac      <= arp_sender_mac;
                destination_ip  <= arp_sender_ip;
                payload_length  <= '0;
                has_payload     <= 1'b0;
            end else if (grant_response) begin
                destination_mac  <= response_mac;
                destination_ip   <= response_ip;
                destination_port <= response_port;
                protocol         <= 8'd17;
                payload_length   <= {1'b0, response_count, 3'd0} + 11'd20;
                header_words[0]  <= {8'd1, response_opcode, 9'd0, response_count};
                header_words[1]  <= response_tag;
                header_words[2]  <= response_sequence;
                header_words[3]  <= response_expected;
                header_words[4]  <= {response_status, 24'd0};
                header_left      <= 3'(RESPONSE_HEADER_WORDS);
                from_header      <= 1'b1;
                read_address     <= {1'b0, response_index, 7'd0};
            end else if (grant_echo) begin
                destination_mac <= echo_mac;
                destination_ip  <= echo_ip;
                protocol        <= 8'd1;
                payload_length  <= echo_length;
                header_last     <= 11'd33;
                data_base       <= 11'd33;
                ip_base         <= 11'd20;
                header_words[0] <= {16'd0, echo_checksum};
                header_left     <= 3'd1;
                from_header     <= 1'b1;
                read_address    <= 9'd1;
            end else begin
                destination_mac  <= readout_mac;
                destination_ip   <= readout_ip;
                destination_port <= readout_port;
                source_port      <= READOUT_PORT;
                protocol         <= 8'd17;
                payload_length   <= readout_length;
                has_payload      <= readout_length != 11'd0;
                from_header      <= 1'b0;
                read_address     <= 9'd0;
            end
        end
    end

    // crc over the frame bytes, then its complement, low byte first
    logic [31:0] crc, crc_next;

    eth_crc32 u_crc (.crc_in(crc), .data(frame_byte), .crc_out(crc_next));

    // the crc starts again in every cycle without a frame byte, so it needs no reset
    always_ff @(posedge clk or posedge reset) begin
        if (reset)
            byte_valid <= 1'b0;
        else
            byte_valid <= frame_byte_valid;
    end

    always_ff @(posedge clk) begin
        byte_data <= frame_byte;
        if (frame_byte_in_crc)
            crc <= crc_next;
        else if (!fcs_slot && !frame_byte_valid)
            crc <= 32'hFFFFFFFF;
        if (fcs_slot) begin
            case (fcs_byte)
                2'd0: byte_data <= ~crc[7:0];
                2'd1: byte_data <= ~crc[15:8];
                2'd2: byte_data <= ~crc[23:16];
                default: byte_data <= ~crc[31:24];
            endcase
        end
    end

endmodule
