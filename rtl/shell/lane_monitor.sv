module lane_monitor (
    input  logic             clk,
    input  logic             reset,

    // lane inputs, from the side registers
    input  logic [31:0]      lane_aligned,
    input  logic [31:0]      code_error_event,
    input  logic [31:0]      crc_done,
    input  logic [31:0]      crc_error,
    input  logic [31:0]      realign_event,

    input  logic             header_valid,
    input  logic [31:0]      dead_lane_mask,
    input  logic [35:0]      late_write,
    input  logic             arrival_error,

    // lane scan, shared with the epoch control
    output logic [31:0]      scan_select,
    output logic [4:0]       scan_lane,
    input  logic [6:0]       scan_arrival,
    input  logic             scan_stored,

    input  logic             read_request,
    input  logic [15:0]      read_address,
    output logic             read_done,
    output logic [31:0]      read_data
);

    localparam int KINDS = 3;

    // lane inputs, registered once more in the centre
    logic [31:0]            aligned_q;
    logic [KINDS-1:0][31:0] event_q;
    logic [31:0]            crc_error_q;
    logic [31:0]            dead_last;

    always_ff @(posedge clk or posedge reset) begin
        if (reset) begin
            aligned_q <= '0;
            event_q     <= '0;
            crc_error_q <= '0;
            dead_last   <= '0;
        end else begin
            aligned_q <= lane_aligned;
            event_q     <= {realign_event, crc_done, code_error_event};
            crc_error_q <= crc_error;
            if (header_valid)
                dead_last <= dead_lane_mask;
        end
    end

    // the scan visits one lane a cycle, every lane once in 32 cycles
    always_ff @(posedge clk or posedge reset) begin
        if (reset) begin
            scan_select <= 32'd1;
            scan_lane   <= '0;
        end else begin
            scan_select <= {scan_select[30:0], scan_select[31]};
            scan_lane   <= scan_lane + 5'd1;
        end
    end

    // events wait in a small count per lane until the scan takes it, 32 cycles
    // apart. Code errors come at most one a word, 3.125 cycles apart, so at most 11
    // wait, and 8 on a link that keeps its word grid (4 before a loss, a retry that
    // aligns on the next soi, and 4 more). A frame fails its crc at most once in 32
    // cycles, and a lane loses alignment at most twice, since its second loss in a
    // row trains again.
    logic [31:0][3:0] code_pending;
    logic [31:0]      crc_pending;
    logic [31:0][1:0] realign_pending;

    // written out bit by bit, so that synthesis packs each count into a few LUTs instead of a carry chain
    function automatic logic [3:0] count_up(input logic [3:0] count, input logic count_event);
        logic [3:0] carry;
        carry[0] = count_event;
        for (int b = 1; b < 4; b++)
            carry[b] = carry[b - 1] && count[b - 1];
        return count ^ carry;
    endfunction

    always_ff @(posedge clk or posedge reset) begin
        if (reset) begin
            code_pending    <= '0;
            crc_pending     <= '0;
            realign_pending <= '0;
        end else begin
            for (int l = 0; l < 32; l++) begin
                if (scan_select[l]) begin
                    code_pending[l]    <= {3'd0, event_q[0][l]};
                    crc_pending[l]     <= event_q[1][l] && crc_error_q[l];
                    realign_pending[l] <= {1'b0, event_q[2][l]};
                end else begin
                    code_pending[l]    <= count_up(code_pending[l], event_q[0][l]);
                    crc_pending[l]     <= crc_pending[l] || (event_q[1][l] && crc_error_q[l]);
                    realign_pending[l] <= 2'(count_up({2'd0, realign_pending[l]}, event_q[2][l]));
                end
            end
        end
    end

`ifndef SYNTHESIS
    always @(posedge clk) begin
        for (int l = 0; l < 32; l++) begin
            if (!scan_select[l] && event_q[0][l] && code_pending[l] == 4'd15)
                $error("lane_monitor: code error count of lane %0d overflows", l);
            if (!scan_select[l] && event_q[1][l] && crc_error_q[l] && crc_pending[l])
                $error("lane_monitor: crc error count of lane %0d overflows", l);
            if (!scan_select[l] && event_q[2][l] && realign_pending[l] == 2'd3)
                $error("lane_monitor: realign count of lane %0d overflows", l);
        end
    end
`endif

    // gather of the visited lane
    logic [KINDS-1:0][3:0] taken;
    logic                  visited_aligned;
    logic                  visited_dead;

    always_comb begin
        taken = '0;
        visited_aligned = 1'b0;
        visited_dead = 1'b0;
        for (int l = 0; l < 32; l++) begin
            taken[0] = taken[0] | (code_pending[l] & {4{scan_select[l]}});
            taken[1] = taken[1] | {3'd0, crc_pending[l] && scan_select[l]};
            taken[2] = taken[2] | {2'd0, realign_pending[l] & {2{scan_select[l]}}};
            visited_aligned = visited_aligned | (aligned_q[l] && scan_select[l]);
            visited_dead = visited_dead | (dead_last[l] && scan_select[l]);
        end
    end

    // register reads: lane registers wait for the visit of their lane
    logic       read_late;
    logic       read_arrival;
    logic       read_waiting;
    logic [1:0] read_kind;
    logic [4:0] read_lane;
    logic       read_hit;

    assign read_late    = read_request && read_address == 16'h0020;
    assign read_arrival = read_request && read_address == 16'h0021;
    assign read_hit     = read_waiting && scan_lane == read_lane;

    always_ff @(posedge clk or posedge reset) begin
        if (reset) begin
            read_waiting <= 1'b0;
            read_kind    <= '0;
            read_lane    <= '0;
        end else if (read_request && !read_late && !read_arrival) begin
            read_waiting <= 1'b1;
            read_kind    <= read_address[7:6];
            read_lane    <= read_address[4:0];
        end else if (read_hit) begin
            read_waiting <= 1'b0;
        end
    end

    // counts in block ram: read at the visit, registered, then the sum written back.
    // A lane comes round again 32 cycles later, long after its write. The first
    // round after a reset takes the ram as zero.
    (* ram_style = "block", no_rw_check *) logic [15:0] code_counts [0:31];
    (* ram_style = "block", no_rw_check *) logic [15:0] crc_counts [0:31];
    (* ram_style = "block", no_rw_check *) logic [15:0] realign_counts [0:31];

    logic [KINDS-1:0][15:0] count_read;
    logic [KINDS-1:0][15:0] count_held;
    logic [KINDS-1:0][3:0]  taken_q;
    logic [KINDS-1:0][3:0]  taken_held;
    logic [4:0]             lane_q;
    logic [4:0]             lane_held;
    logic                   clearing;
    logic                   clearing_q;
    logic                   clearing_held;
    logic [KINDS-1:0]       read_q;
    logic [KINDS-1:0]       read_held;

    always_ff @(posedge clk) begin
        count_read[0] <= code_counts[scan_lane];
        count_read[1] <= crc_counts[scan_lane];
        count_read[2] <= realign_counts[scan_lane];
        count_held    <= count_read;
    end

    always_ff @(posedge clk or posedge reset) begin
        if (reset) begin
            clearing      <= 1'b1;
            clearing_q    <= 1'b1;
            clearing_held <= 1'b1;
            taken_q       <= '0;
            taken_held    <= '0;
            lane_q        <= '0;
            lane_held     <= '0;
            read_q        <= '0;
            read_held     <= '0;
        end else begin
            if (scan_lane == 5'd31)
                clearing <= 1'b0;
            clearing_q    <= clearing;
            clearing_held <= clearing_q;
            taken_q       <= taken;
            taken_held    <= taken_q;
            lane_q        <= scan_lane;
            lane_held     <= lane_q;
            for (int k = 0; k < KINDS; k++)
                read_q[k] <= read_hit && read_kind == 2'(k + 1);
            read_held <= read_q;
        end
    end

    logic [KINDS-1:0][15:0] updated;
    logic [KINDS-1:0][15:0] written;

    // the choices come after the adder, where each bit needs only one LUT
    always_comb begin
        for (int k = 0; k < KINDS; k++) begin
            logic [16:0] sum;
            sum = {1'b0, count_held[k]} + {13'd0, taken_held[k]};
            updated[k] = clearing_held ? {12'd0, taken_held[k]} : (sum[15:0] | {16{sum[16]}});
            written[k] = read_held[k] ? 16'd0 : updated[k];
        end
    end

    always_ff @(posedge clk) begin
        code_counts[lane_held]    <= written[0];
        crc_counts[lane_held]     <= written[1];
        realign_counts[lane_held] <= written[2];
    end

    // late writes and arrival errors
    logic [5:0]  late_count;
    logic        arrival_seen;
    logic [15:0] late_writes;
    logic [15:0] arrival_errors;

    // saturating count; a read returns the count and restarts it from this cycle's increment
    function automatic logic [15:0] counter_next(input logic [15:0] count, input logic [5:0] increment,
                                                 input logic clear);
        logic [16:0] sum;
        sum = {1'b0, count} + {11'd0, increment};
        return clear ? {10'd0, increment} : (sum[15:0] | {16{sum[16]}});
    endfunction

    always_ff @(posedge clk or posedge reset) begin
        if (reset) begin
            late_count     <= '0;
            arrival_seen   <= 1'b0;
            late_writes    <= '0;
            arrival_errors <= '0;
        end else begin
            late_count     <= 6'($countones(late_write));
            arrival_seen   <= arrival_error;
            late_writes    <= counter_next(late_writes, late_count, read_late);
            arrival_errors <= counter_next(arrival_errors, {5'd0, arrival_seen}, read_arrival);
        end
    end

    // read data
    logic status_hit;
    assign status_hit = read_hit && read_kind == 2'd0;

    always_ff @(posedge clk or posedge reset) begin
        if (reset) begin
            read_done <= 1'b0;
            read_data <= '0;
        end else begin
            read_done <= read_late || read_arrival || status_hit || |read_held;
            read_data <= {16'd0, ({16{read_late}} & late_writes) | ({16{read_arrival}} & arrival_errors)
                | ({16{status_hit}} & {scan_stored, scan_arrival, 6'd0, visited_dead, visited_aligned})
                | ({16{read_held[0]}} & updated[0]) | ({16{read_held[1]}} & updated[1])
                | ({16{read_held[2]}} & updated[2])};
        end
    end

endmodule
