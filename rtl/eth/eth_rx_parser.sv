module eth_rx_parser #(
    parameter logic [15:0] REGISTER_PORT = 16'd50001
) (
    input  logic        clk,
    input  logic        reset,
    input  logic        abort,

    input  logic        entry_valid,
    input  logic [10:0] entry,

    input  logic [47:0] board_mac,
    input  logic [31:0] board_ip,

    output logic        echo_write,
    output logic [8:0]  echo_address,
    output logic [31:0] echo_write_data,
    input  logic        echo_reading,
    output logic        echo_valid,
    output logic [47:0] echo_mac,
    output logic [31:0] echo_ip,
    output logic [10:0] echo_length,
    output logic [15:0] echo_checksum,
    input  logic        echo_take,

    output logic        arp_valid,
    output logic [47:0] arp_mac,
    output logic [47:0] arp_sender_mac,
    output logic [31:0] arp_sender_ip,
    input  logic        arp_take,

    input  logic [1:0]  request_slot,
    output logic        request_write,
    output logic [8:0]  request_address,
    output logic [31:0] request_write_data,
    output logic        request_commit,
    output logic        request_malformed,
    output logic [7:0]  request_opcode,
    output logic [6:0]  request_count,
    output logic [31:0] request_tag,
    output logic [31:0] request_sequence,
    output logic [47:0] request_mac,
    output logic [31:0] request_ip,
    output logic [15:0] request_port,

    output logic        frame_good,
    output logic        frame_error,
    output logic        frame_dropped,
    output logic        echo_dropped
);

    localparam logic [31:0] CRC_RESIDUE = 32'hDEBB20E3;
    localparam int MAXIMUM_FRAME = 1518;
    localparam int MINIMUM_FRAME = 64;
    // ICMP header and 1,472 data bytes
    localparam int MAXIMUM_ECHO = 1480;
    localparam int REQUEST_HEADER = 12;
    localparam int MAXIMUM_ACCESSES = 64;
    localparam int IP_PAYLOAD_AT = 34;
    localparam int ACCESSES_AT = 54;

    // input stage; everything that depends only on the byte position is worked
    // out here from the position counter, one cycle ahead of its use
    logic        valid0, first0, last0, bad0;
    logic [7:0]  data0;
    logic [10:0] index0;
    logic [10:0] next_index;
    logic        index_full, in_access_list;
    logic [8:0]  ip_word;
    logic [6:0]  access_word;
    logic        in_ip_payload, at_ip_end;
    logic [16:0] ip_end;
    logic [7:0]  board_mac_byte;
    logic        arp_check, ip_check, fragment_check, icmp_check, port_check;
    logic [7:0]  arp_expected, ip_expected, icmp_expected, port_expected;
    logic        at_ip_end_field, at_protocol, at_version, at_opcode, at_length_check, at_count_check;
    logic [15:0] ip_term;
    logic [16:0] udp_term;
    logic        entry_first;
    logic [7:0]  entry_data;
    logic [15:0] entry_term;
    logic        next_in_payload;
    logic        at_destination_rest, at_source_mac, at_ethertype, at_sender_mac, at_sender_ip;
    logic        at_ip_length, at_source_ip, at_icmp_checksum, at_source_port, at_udp_length;
    logic        at_udp_checksum, at_count, at_tag, at_sequence;

    assign entry_first = entry[10];
    assign entry_data = entry[7:0];
    assign entry_term = next_index[0] ? {8'd0, entry_data} : {entry_data, 8'd0};
    assign next_in_payload = next_index >= 11'(IP_PAYLOAD_AT) && {6'd0, next_index} <= ip_end;

    always_ff @(posedge clk or posedge reset) begin
        if (reset) begin
            valid0         <= 1'b0;
            first0         <= 1'b0;
            last0          <= 1'b0;
            bad0           <= 1'b0;
            data0          <= '0;
            index0         <= '0;
            next_index     <= '0;
            in_ip_payload  <= 1'b0;
            at_ip_end      <= 1'b0;
            index_full     <= 1'b0;
            in_access_list <= 1'b0;
            ip_word        <= '0;
            access_word    <= '0;
            board_mac_byte <= '0;
            arp_check      <= 1'b0;
            ip_check       <= 1'b0;
            fragment_check <= 1'b0;
            icmp_check     <= 1'b0;
            port_check     <= 1'b0;
            arp_expected   <= '0;
            ip_expected    <= '0;
            icmp_expected  <= '0;
            port_expected  <= '0;
            at_ip_end_field <= 1'b0;
            at_protocol    <= 1'b0;
            at_version     <= 1'b0;
            at_opcode      <= 1'b0;
            at_length_check <= 1'b0;
            at_count_check <= 1'b0;
            ip_term        <= '0;
            udp_term       <= '0;
            at_destination_rest <= 1'b0;
            at_source_mac       <= 1'b0;
            at_ethertype        <= 1'b0;
            at_sender_mac       <= 1'b0;
            at_sender_ip        <= 1'b0;
            at_ip_length        <= 1'b0;
            at_source_ip        <= 1'b0;
            at_icmp_checksum    <= 1'b0;
            at_source_port      <= 1'b0;
            at_udp_length       <= 1'b0;
            at_udp_checksum     <= 1'b0;
            at_count            <= 1'b0;
            at_tag              <= 1'b0;
            at_sequence         <= 1'b0;
        end else begin
            valid0 <= entry_valid && !abort;
            if (entry_valid) begin
                {first0, last0, bad0, data0} <= entry;
                index0        <= entry_first ? 11'd0 : next_index;
                in_ip_payload <= !entry_first && next_in_payload;
                at_ip_end     <= !entry_first && {6'd0, next_index} == ip_end;
                index_full    <= !entry_first && next_index == '1;

                // buffer words: the echo from the ICMP header on, a request from its
                // first access, at most 64 accesses
                ip_word        <= 9'((next_index - 11'(IP_PAYLOAD_AT)) >> 2);
                access_word    <= 7'((next_index - 11'(ACCESSES_AT)) >> 2);
                in_access_list <= !entry_first && next_index >= 11'(ACCESSES_AT)
                                  && next_index < 11'(ACCESSES_AT + 8 * MAXIMUM_ACCESSES);
                if (entry_first)
                    next_index <= 11'd1;
                else if (next_index != '1)
                    next_index <= next_index + 11'd1;

                case (entry_first ? 11'd0 : next_index)
                    11'd0:   board_mac_byte <= board_mac[47:40];
                    11'd1:   board_mac_byte <= board_mac[39:32];
                    11'd2:   board_mac_byte <= board_mac[31:24];
                    11'd3:   board_mac_byte <= board_mac[23:16];
                    11'd4:   board_mac_byte <= board_mac[15:8];
                    default: board_mac_byte <= board_mac[7:0];
                endcase

                // expected bytes of the ARP request, the IPv4 header, the ICMP echo
                // request and the UDP destination port
                arp_check <= !entry_first && ((next_index >= 11'd14 && next_index <= 11'd21)
                                              || (next_index >= 11'd38 && next_index <= 11'd41));
                case (next_index)
                    11'd15, 11'd21: arp_expected <= 8'h01;
                    11'd16:         arp_expected <= 8'h08;
                    11'd18:         arp_expected <= 8'h06;
                    11'd19:         arp_expected <= 8'h04;
                    11'd38:         arp_expected <= board_ip[31:24];
                    11'd39:         arp_expected <= board_ip[23:16];
                    11'd40:         arp_expected <= board_ip[15:8];
                    11'd41:         arp_expected <= board_ip[7:0];
                    default:        arp_expected <= 8'h00;
                endcase
                ip_check <= !entry_first && (next_index == 11'd14 || next_index == 11'd21
                                             || (next_index >= 11'd30 && next_index <= 11'd33));
                case (next_index)
                    11'd14:  ip_expected <= 8'h45;
                    11'd30:  ip_expected <= board_ip[31:24];
                    11'd31:  ip_expected <= board_ip[23:16];
                    11'd32:  ip_expected <= board_ip[15:8];
                    11'd33:  ip_expected <= board_ip[7:0];
                    default: ip_expected <= 8'h00;
                endcase
                fragment_check <= !entry_first && next_index == 11'd20;
                icmp_check     <= !entry_first && (next_index == 11'd34 || next_index == 11'd35);
                icmp_expected  <= next_index == 11'd34 ? 8'h08 : 8'h00;
                port_check     <= !entry_first && (next_index == 11'd36 || next_index == 11'd37);
                port_expected  <= next_index == 11'd36 ? REGISTER_PORT[15:8] : REGISTER_PORT[7:0];

                at_ip_end_field <= !entry_first && next_index == 11'd18;
                at_protocol     <= !entry_first && next_index == 11'd23;
                at_length_check <= !entry_first && next_index == 11'd40;
                at_version      <= !entry_first && next_index == 11'd42;
                at_opcode       <= !entry_first && next_index == 11'd43;
                at_count_check  <= !entry_first && next_index == 11'd46;

                // the fields that wide registers capture
                at_destination_rest <= !entry_first && next_index >= 11'd1 && next_index <= 11'd5;
                at_source_mac       <= !entry_first && next_index >= 11'd6 && next_index <= 11'd11;
                at_ethertype        <= !entry_first && next_index >= 11'd12 && next_index <= 11'd13;
                at_sender_mac       <= !entry_first && next_index >= 11'd22 && next_index <= 11'd27;
                at_sender_ip        <= !entry_first && next_index >= 11'd28 && next_index <= 11'd31;
                at_ip_length        <= !entry_first && next_index >= 11'd16 && next_index <= 11'd17;
                at_source_ip        <= !entry_first && next_index >= 11'd26 && next_index <= 11'd29;
                at_icmp_checksum    <= !entry_first && next_index >= 11'd36 && next_index <= 11'd37;
                at_source_port      <= !entry_first && next_index >= 11'd34 && next_index <= 11'd35;
                at_udp_length       <= !entry_first && next_index >= 11'd38 && next_index <= 11'd39;
                at_udp_checksum     <= !entry_first && next_index >= 11'd40 && next_index <= 11'd41;
                at_count            <= !entry_first && next_index >= 11'd44 && next_index <= 11'd45;
                at_tag              <= !entry_first && next_index >= 11'd46 && next_index <= 11'd49;
                at_sequence         <= !entry_first && next_index >= 11'd50 && next_index <= 11'd53;

                // checksum terms: the IP header, and for UDP the pseudo-header
                // addresses, the datagram, and its length a second time
                ip_term  <= !entry_first && next_index >= 11'd14 && next_index <= 11'd33 ? entry_term : 16'd0;
                if (entry_first)
                    udp_term <= '0;
                else if (next_index == 11'd38 || next_index == 11'd39)
                    udp_term <= {entry_term, 1'b0};
                else if ((next_index >= 11'd26 && next_index <= 11'd33) || next_in_payload)
                    udp_term <= {1'b0, entry_term};
                else
                    udp_term <= '0;
            end
        end
    end

    // frame state and checks
    logic        active;
    logic        byte_taken;
    logic [31:0] crc, crc_next;
    logic        not_mine, not_broadcast;
    logic [15:0] ethertype;
    logic        arp_bad, ip_bad, icmp_bad, udp_bad;
    logic [7:0]  protocol;
    logic [15:0] ip_length, ip_payload_length, udp_length, udp_checksum, icmp_checksum, source_port;
    logic [16:0] ip_frame_length;
    logic [15:0] request_length;
    logic [18:0] request_length_expected;
    logic [31:0] ip_sum, udp_sum;
    logic [47:0] source_mac, sender_mac;
    logic [31:0] source_ip, sender_ip;
    logic [7:0]  version, opcode;
    logic [15:0] count;
    logic [31:0] tag, sequence_number;
    logic        echo_writable;
    logic [31:0] word;
    logic [1:0]  lane;
    logic        word_end;

    assign byte_taken = valid0 && (first0 || active);
    assign lane = index0[1:0] + 2'd2;
    assign word_end = lane == 2'd3 || at_ip_end;

    eth_crc32 u_crc (.crc_in(first0 ? 32'hFFFFFFFF : crc), .data(data0), .crc_out(crc_next));

    always_ff @(posedge clk or posedge reset) begin
        if (reset) begin
            active          <= 1'b0;
            crc             <= '0;
            not_mine        <= 1'b0;
            not_broadcast   <= 1'b0;
            ethertype       <= '0;
            arp_bad         <= 1'b0;
            ip_bad          <= 1'b0;
            icmp_bad        <= 1'b0;
            udp_bad         <= 1'b0;
            protocol        <= '0;
            ip_length       <= '0;
            ip_payload_length <= '0;
            ip_frame_length <= '0;
            request_length  <= '0;
            request_length_expected <= '0;
            udp_length      <= '0;
            udp_checksum    <= '0;
            icmp_checksum   <= '0;
            source_port     <= '0;
            ip_end          <= '0;
            ip_sum          <= '0;
            udp_sum         <= '0;
            source_mac      <= '0;
            sender_mac      <= '0;
            source_ip       <= '0;
            sender_ip       <= '0;
            version         <= '0;
            opcode          <= '0;
            count           <= '0;
            tag             <= '0;
            sequence_number <= '0;
            echo_writable   <= 1'b0;
            word            <= '0;
        end else if (abort) begin
            active <= 1'b0;
        end else if (byte_taken) begin
            active  <= !last0;
            crc     <= crc_next;
            ip_sum  <= first0 ? 32'd0 : ip_sum + {16'd0, ip_term};
            udp_sum <= first0 ? 32'd17 : udp_sum + {15'd0, udp_term};

            // a new frame starts every check afresh
            if (first0) begin
                not_mine      <= data0 != board_mac_byte;
                not_broadcast <= data0 != 8'hFF;
                arp_bad       <= 1'b0;
                ip_bad        <= 1'b0;
                icmp_bad      <= 1'b0;
                udp_bad       <= 1'b0;
                ip_end        <= '0;
                version       <= '0;
                opcode        <= '0;
                count         <= '0;
                tag           <= '0;
                sequence_number <= '0;
                echo_writable <= !echo_valid && !echo_reading;
            end

            // ethernet header
            if (at_destination_rest) begin
                if (data0 != board_mac_byte)
                    not_mine <= 1'b1;
                if (data0 != 8'hFF)
                    not_broadcast <= 1'b1;
            end
            if (at_source_mac)
                source_mac <= {source_mac[39:0], data0};
            if (at_ethertype)
                ethertype <= {ethertype[7:0], data0};

            // ARP request for the board's address
            if (arp_check && data0 != arp_expected)
                arp_bad <= 1'b1;
            if (at_sender_mac)
                sender_mac <= {sender_mac[39:0], data0};
            if (at_sender_ip)
                sender_ip <= {sender_ip[23:0], data0};

            // IPv4 header: version 4, no options, no fragments, to the board
            if ((ip_check && data0 != ip_expected) || (fragment_check && data0[5:0] != 6'd0))
                ip_bad <= 1'b1;
            if (at_ip_length)
                ip_length <= {ip_length[7:0], data0};
            if (at_ip_end_field) begin
                ip_end            <= {1'b0, ip_length} + 17'd13;
                ip_payload_length <= ip_length - 16'd20;
                ip_frame_length   <= {1'b0, ip_length} + 17'd18;
            end
            if (at_protocol)
                protocol <= data0;
            if (at_source_ip)
                source_ip <= {source_ip[23:0], data0};

            // ICMP echo request
            if (icmp_check && data0 != icmp_expected)
                icmp_bad <= 1'b1;
            if (at_icmp_checksum)
                icmp_checksum <= {icmp_checksum[7:0], data0};

            // UDP to the register port
            if (at_source_port)
                source_port <= {source_port[7:0], data0};
            if (port_check && data0 != port_expected)
                udp_bad <= 1'b1;
            if (at_udp_length)
                udp_length <= {udp_length[7:0], data0};
            if (at_udp_checksum)
                udp_checksum <= {udp_checksum[7:0], data0};

            // register request header
            if (at_version)
                version <= data0;
            if (at_opcode)
                opcode <= data0;
            if (at_count)
                count <= {count[7:0], data0};
            if (at_tag)
                tag <= {tag[23:0], data0};
            if (at_sequence)
                sequence_number <= {sequence_number[23:0], data0};

            // request length against its access count, worked out as the fields pass
            if (at_length_check)
                request_length <= udp_length - 16'd8;
            if (at_count_check)
                request_length_expected <= {count, 3'd0} + 19'(REQUEST_HEADER);

            // big-endian words of the IP payload
            case (lane)
                2'd0: word <= {data0, 24'd0};
                2'd1: word[23:16] <= data0;
                2'd2: word[15:8] <= data0;
                default: word[7:0] <= data0;
            endcase
        end
    end

    // payload words into the echo and request buffers
    logic [31:0] word_complete;

    always_comb begin
        word_complete = word;
        case (lane)
            2'd0: word_complete = {data0, 24'd0};
            2'd1: word_complete[23:16] = data0;
            2'd2: word_complete[15:8] = data0;
            default: word_complete[7:0] = data0;
        endcase
    end

    always_ff @(posedge clk or posedge reset) begin
        if (reset) begin
            echo_write    <= 1'b0;
            request_write <= 1'b0;
        end else begin
            echo_write    <= byte_taken && !abort && in_ip_payload && word_end && echo_writable
                             && !index_full;
            request_write <= byte_taken && !abort && in_ip_payload && word_end
                             && in_access_list;
        end
    end

    // addresses and data go with the write strobes above
    always_ff @(posedge clk) begin
        echo_address       <= ip_word;
        echo_write_data    <= word_complete;
        request_address    <= {request_slot, access_word};
        request_write_data <= word_complete;
    end

    // verdict in three steps after the last byte: sizes and crc, checksums, decision
    logic        ending, folding, deciding;
    logic        frame_bad;
    logic [11:0] frame_length;
    logic        crc_ok, length_ok, to_board, is_arp, is_ip, ip_header_ok, ip_fits, is_icmp, is_udp;
    logic        icmp_long_enough, echo_fits, udp_length_ok, udp_unchecked;
    logic        bad_version, bad_opcode, bad_count, tag_zero, length_mismatch;
    logic        ip_checksum_ok, udp_checksum_ok;
    logic [16:0] ip_fold, udp_fold;
    logic [16:0] echo_sum;

    always_ff @(posedge clk or posedge reset) begin
        if (reset) begin
            ending           <= 1'b0;
            folding          <= 1'b0;
            deciding         <= 1'b0;
            frame_bad        <= 1'b0;
            frame_length     <= '0;
            crc_ok           <= 1'b0;
            length_ok        <= 1'b0;
            to_board         <= 1'b0;
            is_arp           <= 1'b0;
            is_ip            <= 1'b0;
            ip_header_ok     <= 1'b0;
            ip_fits          <= 1'b0;
            is_icmp          <= 1'b0;
            is_udp           <= 1'b0;
            icmp_long_enough <= 1'b0;
            echo_fits        <= 1'b0;
            udp_length_ok    <= 1'b0;
            udp_unchecked    <= 1'b0;
            bad_version      <= 1'b0;
            bad_opcode       <= 1'b0;
            bad_count        <= 1'b0;
            tag_zero         <= 1'b0;
            length_mismatch  <= 1'b0;
            ip_checksum_ok   <= 1'b0;
            udp_checksum_ok  <= 1'b0;
            ip_fold          <= '0;
            udp_fold         <= '0;
            echo_sum         <= '0;
        end else begin
            ending   <= byte_taken && last0 && !abort;
            folding  <= ending && !abort;
            deciding <= folding && !abort;
            if (byte_taken && last0) begin
                frame_bad    <= bad0 || index_full;
                frame_length <= {1'b0, index0} + 12'd1;
            end
            if (ending) begin
                crc_ok           <= crc == CRC_RESIDUE;
                length_ok        <= frame_length >= 12'(MINIMUM_FRAME) && frame_length <= 12'(MAXIMUM_FRAME);
                to_board         <= !not_mine || !not_broadcast;
                is_arp           <= ethertype == 16'h0806;
                is_ip            <= ethertype == 16'h0800;
                ip_header_ok     <= !ip_bad && ip_length >= 16'd20;
                ip_fits          <= ip_frame_length <= {5'd0, frame_length};
                is_icmp          <= protocol == 8'd1;
                is_udp           <= protocol == 8'd17;
                icmp_long_enough <= ip_length >= 16'd28;
                echo_fits        <= ip_length <= 16'(MAXIMUM_ECHO + 20);
                udp_length_ok    <= udp_length >= 16'd8 && udp_length == ip_payload_length;
                udp_unchecked    <= udp_checksum == 16'd0;
                bad_version      <= version != 8'd1;
                bad_opcode       <= opcode != 8'd1 && opcode != 8'd2;
                bad_count        <= count > 16'(MAXIMUM_ACCESSES) || (opcode == 8'd2 && count != 16'd0);
                tag_zero         <= tag == 32'd0;
                length_mismatch  <= {3'd0, request_length} != request_length_expected;
                ip_fold          <= {1'b0, ip_sum[15:0]} + {1'b0, ip_sum[31:16]};
                udp_fold         <= {1'b0, udp_sum[15:0]} + {1'b0, udp_sum[31:16]};
                // the type goes from 8 to 0: checksum' = ~(~checksum + ~0x0800 + 0)
                echo_sum         <= {1'b0, ~icmp_checksum} + 17'h0F7FF;
            end
            if (folding) begin
                ip_checksum_ok  <= ip_fold[15:0] + {15'd0, ip_fold[16]} == 16'hFFFF;
                udp_checksum_ok <= udp_fold[15:0] + {15'd0, udp_fold[16]} == 16'hFFFF;
                echo_sum        <= {1'b0, ~(echo_sum[15:0] + {15'd0, echo_sum[16]})};
            end
        end
    end

    logic good, ip_ok, icmp_echo, udp_ok, arp_accept, echo_accept;

    assign good        = crc_ok && !frame_bad;
    assign ip_ok       = is_ip && ip_header_ok && ip_fits && ip_checksum_ok;
    assign icmp_echo   = ip_ok && is_icmp && !icmp_bad && icmp_long_enough;
    assign udp_ok      = ip_ok && is_udp && !udp_bad && udp_length_ok && (udp_unchecked || udp_checksum_ok);
    assign arp_accept  = is_arp && !arp_bad && !arp_valid;
    assign echo_accept = icmp_echo && echo_fits && length_ok && echo_writable;

    // pending ARP reply and echo reply, cleared when the transmitter takes them
    always_ff @(posedge clk or posedge reset) begin
        if (reset) begin
            arp_valid         <= 1'b0;
            echo_valid        <= 1'b0;
            request_commit    <= 1'b0;
            request_malformed <= 1'b0;
            frame_good        <= 1'b0;
            frame_error       <= 1'b0;
            frame_dropped     <= 1'b0;
            echo_dropped      <= 1'b0;
        end else begin
            request_commit <= 1'b0;
            frame_good     <= 1'b0;
            frame_error    <= 1'b0;
            frame_dropped  <= 1'b0;
            echo_dropped   <= 1'b0;

            if (arp_take)
                arp_valid <= 1'b0;
            if (echo_take)
                echo_valid <= 1'b0;

            // a frame cut short by a receive reset, or by the first byte of another
            if ((abort && active) || (valid0 && first0 && active))
                frame_dropped <= 1'b1;

            if (deciding && !abort) begin
                frame_good  <= good;
                frame_error <= !good;
                if (good && length_ok && to_board && arp_accept)
                    arp_valid <= 1'b1;
                else if (good && to_board && echo_accept)
                    echo_valid <= 1'b1;
                else if (good && length_ok && to_board && udp_ok) begin
                    request_commit    <= 1'b1;
                    request_malformed <= bad_version || bad_opcode || bad_count || tag_zero || length_mismatch;
                end else if (good) begin
                    frame_dropped <= 1'b1;
                end
                if (good && to_board && icmp_echo && !echo_accept)
                    echo_dropped <= 1'b1;
            end
        end
    end

    // the echo fields load from one term, most of it registered while folding,
    // because their enable reaches more than a hundred flip-flops. An ARP frame is
    // never IPv4, so the ARP reply that takes precedence cannot meet an accepted echo.
    logic echo_candidate, echo_load;

    always_ff @(posedge clk or posedge reset) begin
        if (reset)
            echo_candidate <= 1'b0;
        else
            echo_candidate <= good && to_board && is_ip && ip_header_ok && ip_fits && is_icmp && !icmp_bad
                              && icmp_long_enough && echo_fits && length_ok;
    end

    assign echo_load = deciding && !abort && echo_candidate && ip_checksum_ok && echo_writable;

    // reply fields, read only while their valid flag is set
    always_ff @(posedge clk) begin
        if (deciding && !abort && good && length_ok && to_board && arp_accept) begin
            arp_mac        <= source_mac;
            arp_sender_mac <= sender_mac;
            arp_sender_ip  <= sender_ip;
        end
        if (echo_load) begin
            echo_mac      <= source_mac;
            echo_ip       <= source_ip;
            echo_length   <= ip_payload_length[10:0];
            echo_checksum <= echo_sum[15:0];
        end
    end

    assign request_opcode   = opcode;
    assign request_count    = count[6:0];
    assign request_tag      = tag;
    assign request_sequence = sequence_number;
    assign request_mac      = source_mac;
    assign request_ip       = source_ip;
    assign request_port     = source_port;

endmodule
