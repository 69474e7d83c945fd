module lane_monitor (
    input  logic             clk,
    input  logic             reset,

    input  logic [31:0]      lane_aligned,
    input  logic [31:0]      code_error_event,
    input  logic [31:0]      crc_done,
    input  logic [31:0]      crc_error,
    input  logic [31:0]      realign_event,

    input  logic             header_valid,
    input  logic [31:0]      dead_lane_mask,
    input  logic [35:0]      late_write,
    input  logic [31:0]      arrival_error,
    output logic             status_request,
    output logic [4:0]       status_lane,
    input  logic             status_granted,
    input  logic [6:0]       arrival_value,
    input  logic [31:0]      arrival_stored,

    input  logic             read_request,
    input  logic [15:0]      read_address,
    output logic             read_done,
    output logic [31:0]      read_data
);

    // lane inputs
    logic [31:0] aligned_q, code_error_q, crc_failed_q, realign_q;
    logic [31:0] dead_last;

    always_ff @(posedge clk or posedge reset) begin
        if (reset) begin
            aligned_q    <= '0;
            code_error_q <= '0;
            crc_failed_q <= '0;
            realign_q    <= '0;
            dead_last    <= '0;
        end else begin
            aligned_q    <= lane_aligned;
            code_error_q <= code_error_event;
            crc_failed_q <= crc_done & crc_error;
            realign_q    <= realign_event;
            if (header_valid)
                dead_last <= dead_lane_mask;
        end
    end

    // per-lane counters
    logic [1:0]       bank_select;
    logic [2:0]       bank_request;
    logic [2:0]       bank_done;
    logic [2:0][15:0] bank_value;

    logic counter_read;

    assign bank_select = read_address[7:6];
    assign counter_read = read_request && read_address[15:8] == 8'h01;
    assign bank_request = {counter_read && bank_select == 2'd3, counter_read && bank_select == 2'd2,
                           counter_read && bank_select == 2'd1};

    lane_counter_bank u_code_errors (
        .clk (clk), .reset (reset), .count_event (code_error_q),
        .read_request (bank_request[0]), .read_lane (read_address[4:0]),
        .read_done (bank_done[0]), .read_value (bank_value[0])
    );

    lane_counter_bank u_crc_errors (
        .clk (clk), .reset (reset), .count_event (crc_failed_q),
        .read_request (bank_request[1]), .read_lane (read_address[4:0]),
        .read_done (bank_done[1]), .read_value (bank_value[1])
    );

    lane_counter_bank u_realigns (
        .clk (clk), .reset (reset), .count_event (realign_q),
        .read_request (bank_request[2]), .read_lane (read_address[4:0]),
        .read_done (bank_done[2]), .read_value (bank_value[2])
    );

    // late writes and arrival errors
    logic [5:0]  late_count;
    logic [5:0]  arrival_count;
    logic [15:0] late_writes;
    logic [15:0] arrival_errors;
    logic        read_late;
    logic        read_arrival;

    function automatic logic [15:0] counter_next(input logic [15:0] count, input logic [5:0] increment,
                                                 input logic clear);
        logic [16:0] sum;
        sum = (clear ? 17'd0 : {1'b0, count}) + {11'd0, increment};
        return sum[16] ? 16'hFFFF : sum[15:0];
    endfunction

    assign read_late    = read_request && read_address == 16'h0020;
    assign read_arrival = read_request && read_address == 16'h0021;

    always_ff @(posedge clk or posedge reset) begin
        if (reset) begin
            late_count     <= '0;
            arrival_count  <= '0;
            late_writes    <= '0;
            arrival_errors <= '0;
        end else begin
            late_count    <= 6'($countones(late_write));
            arrival_count <= 6'($countones(arrival_error));
            late_writes    <= counter_next(late_writes, late_count, read_late);
            arrival_errors <= counter_next(arrival_errors, arrival_count, read_arrival);
        end
    end

    // read data; a lane status waits for the arrival table's read port
    logic [4:0] lane;
    logic       status_wanted;

    assign lane = read_address[4:0];
    assign status_wanted = read_request && read_address[15:6] == 10'b0000_0001_00;

    always_ff @(posedge clk or posedge reset) begin
        if (reset) begin
            status_request <= 1'b0;
            status_lane    <= '0;
        end else if (status_wanted) begin
            status_request <= 1'b1;
            status_lane    <= lane;
        end else if (status_granted) begin
            status_request <= 1'b0;
        end
    end

    always_ff @(posedge clk or posedge reset) begin
        if (reset) begin
            read_done <= 1'b0;
            read_data <= '0;
        end else begin
            read_done <= 1'b0;
            if (read_late) begin
                read_done <= 1'b1;
                read_data <= {16'd0, late_writes};
            end else if (read_arrival) begin
                read_done <= 1'b1;
                read_data <= {16'd0, arrival_errors};
            end else if (status_granted) begin
                read_done <= 1'b1;
                read_data <= {16'd0, arrival_stored[status_lane], arrival_value, 6'd0, dead_last[status_lane],
                              aligned_q[status_lane]};
            end else if (|bank_done) begin
                read_done <= 1'b1;
                read_data <= {16'd0, bank_done[0] ? bank_value[0] : bank_done[1] ? bank_value[1] : bank_value[2]};
            end
        end
    end

endmodule
