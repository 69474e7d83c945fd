module lane_counter_bank (
    input  logic        clk,
    input  logic        reset,

    input  logic [31:0] count_event,

    input  logic        read_request,
    input  logic [4:0]  read_lane,
    output logic        read_done,
    output logic [15:0] read_value
);

    localparam logic [3:0] PENDING_MAX = 4'd15;

    // events wait in a small counter per lane until the round robin folds them
    // into the ram: a lane is chosen, then its pending count is taken and its
    // count read, then the count is registered, then the sum is written back
    logic [31:0][3:0] pending;
    logic [4:0]       pointer;
    logic             clearing;
    logic [4:0]       clear_lane;
    logic             read_waiting;
    logic [4:0]       waiting_lane;

    logic             take_valid;
    logic [4:0]       take_lane;
    logic             take_clear;
    logic             take_read;

    logic             hold_valid;
    logic [4:0]       hold_lane;
    logic [3:0]       hold_amount;
    logic             hold_clear;
    logic             hold_read;

    logic             add_valid;
    logic [4:0]       add_lane;
    logic [3:0]       add_amount;
    logic             add_clear;
    logic             add_read;

    // choice; a lane is never chosen while it is still on its way to the write
    // back, so a count is never read before its last sum is written
    logic       request_open;
    logic [4:0] request_lane;
    logic       choose_read;
    logic       choose_valid;
    logic [4:0] choose_lane;

    function automatic logic in_flight(input logic [4:0] lane);
        return (take_valid && take_lane == lane) || (hold_valid && hold_lane == lane)
            || (add_valid && add_lane == lane);
    endfunction

    always_comb begin
        request_open = read_request || read_waiting;
        request_lane = read_request ? read_lane : waiting_lane;
        choose_read = !clearing && request_open && !in_flight(request_lane);
        if (clearing)
            choose_lane = clear_lane;
        else if (choose_read)
            choose_lane = request_lane;
        else
            choose_lane = pointer;
        choose_valid = clearing || choose_read || !in_flight(pointer);
    end

    always_ff @(posedge clk or posedge reset) begin
        if (reset) begin
            pointer      <= '0;
            clearing     <= 1'b1;
            clear_lane   <= '0;
            read_waiting <= 1'b0;
            waiting_lane <= '0;
            take_valid   <= 1'b0;
            take_lane    <= '0;
            take_clear   <= 1'b0;
            take_read    <= 1'b0;
        end else begin
            if (clearing) begin
                clear_lane <= clear_lane + 5'd1;
                if (clear_lane == 5'd31)
                    clearing <= 1'b0;
            end else if (!choose_read) begin
                pointer <= pointer + 5'd1;
            end

            read_waiting <= request_open && !choose_read;
            if (read_request)
                waiting_lane <= read_lane;

            take_valid <= choose_valid;
            take_lane  <= choose_lane;
            take_clear <= clearing;
            take_read  <= choose_read;
        end
    end

    // take: the whole pending count leaves with the lane
    always_ff @(posedge clk or posedge reset) begin
        if (reset) begin
            pending     <= '0;
            hold_valid  <= 1'b0;
            hold_lane   <= '0;
            hold_amount <= '0;
            hold_clear  <= 1'b0;
            hold_read   <= 1'b0;
            add_valid   <= 1'b0;
            add_lane    <= '0;
            add_amount  <= '0;
            add_clear   <= 1'b0;
            add_read    <= 1'b0;
        end else begin
            for (int l = 0; l < 32; l++) begin
                if (take_valid && !take_clear && take_lane == 5'(l))
                    pending[l] <= {3'd0, count_event[l]};
                else if (count_event[l] && pending[l] != PENDING_MAX)
                    pending[l] <= pending[l] + 4'd1;
            end
            hold_valid  <= take_valid;
            hold_lane   <= take_lane;
            hold_amount <= take_clear ? 4'd0 : pending[take_lane];
            hold_clear  <= take_clear;
            hold_read   <= take_read;
            add_valid   <= hold_valid;
            add_lane    <= hold_lane;
            add_amount  <= hold_amount;
            add_clear   <= hold_clear;
            add_read    <= hold_read;
        end
    end

`ifndef SYNTHESIS
    always @(posedge clk) begin
        for (int l = 0; l < 32; l++)
            if (count_event[l] && pending[l] == PENDING_MAX && !(take_valid && !take_clear && take_lane == 5'(l)))
                $error("lane_counter_bank: pending count of lane %0d overflows", l);
    end
`endif

    // add and write back
    (* ram_style = "block", no_rw_check *) logic [15:0] counts [0:31];
    logic [15:0] count_read;
    logic [15:0] count_held;
    logic [16:0] sum;
    logic [15:0] updated;

    always_ff @(posedge clk) begin
        count_read <= counts[take_lane];
        count_held <= count_read;
    end

    assign sum = {1'b0, count_held} + {13'd0, add_amount};
    assign updated = sum[16] ? 16'hFFFF : sum[15:0];

    always_ff @(posedge clk) begin
        if (add_valid)
            counts[add_lane] <= (add_clear || add_read) ? 16'd0 : updated;
    end

    always_ff @(posedge clk or posedge reset) begin
        if (reset) begin
            read_done  <= 1'b0;
            read_value <= '0;
        end else begin
            read_done <= add_valid && add_read;
            if (add_valid && add_read)
                read_value <= updated;
        end
    end

endmodule
