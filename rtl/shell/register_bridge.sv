module register_bridge (
    input  logic        eth_clk,
    input  logic        eth_reset,
    input  logic        request,
    input  logic        write,
    input  logic [15:0] address,
    input  logic [31:0] write_data,
    output logic        done,
    output logic [31:0] read_data,
    output logic [1:0]  status,

    input  logic        target_clk,
    input  logic        target_reset,
    output logic        access_request,
    output logic        access_write,
    output logic [15:0] access_address,
    output logic [31:0] access_write_data,
    input  logic        access_done,
    input  logic [31:0] access_read_data,
    input  logic [1:0]  access_status
);

    localparam logic [1:0] STATUS_RESET = 2'd1;
    localparam logic [1:0] STATUS_TIME_OUT = 2'd2;
    localparam int TIME_OUT = 256;
    // the target reset is looked at only once the synchronizer shows its state at the request
    localparam int RESET_SETTLE = 5;

    // eth side
    typedef enum logic [1:0] {IDLE, CHECK, FORWARD} state_t;
    state_t      state;
    logic [8:0]  timer;
    logic        forward;
    logic        target_in_reset;
    logic        acknowledge_synced;

    logic        held_write;
    logic [15:0] held_address;
    logic [31:0] held_write_data;
    logic [31:0] target_read_data;
    logic [1:0]  target_status;

    logic target_ready;
    logic target_ready_synced;

    sync_level #(.WIDTH(1), .RESET_VALUE(1'b0)) u_ready_sync (
        .clk       (eth_clk),
        .reset     (eth_reset),
        .level_in  (target_ready),
        .level_out (target_ready_synced)
    );

    assign target_in_reset = !target_ready_synced;

    logic acknowledge;

    sync_level #(.WIDTH(1), .RESET_VALUE(1'b1)) u_acknowledge_sync (
        .clk       (eth_clk),
        .reset     (eth_reset),
        .level_in  (acknowledge),
        .level_out (acknowledge_synced)
    );

    // request fields are held, without reset, until the next request
    always_ff @(posedge eth_clk) begin
        if (request && state == IDLE) begin
            held_write      <= write;
            held_address    <= address;
            held_write_data <= write_data;
        end
    end

    always_ff @(posedge eth_clk or posedge eth_reset) begin
        if (eth_reset) begin
            state     <= IDLE;
            timer     <= '0;
            forward   <= 1'b0;
            done      <= 1'b0;
            read_data <= '0;
            status    <= '0;
        end else begin
            done <= 1'b0;
            if (state != IDLE)
                timer <= timer + 9'd1;

            case (state)
                IDLE: if (request) begin
                    state <= CHECK;
                    timer <= 9'd1;
                end

                CHECK: if (timer >= 9'(RESET_SETTLE)) begin
                    if (target_in_reset) begin
                        done   <= 1'b1;
                        status <= STATUS_RESET;
                        state  <= IDLE;
                    end else if (timer == 9'(TIME_OUT)) begin
                        done   <= 1'b1;
                        status <= STATUS_TIME_OUT;
                        state  <= IDLE;
                    end else if (!acknowledge_synced) begin
                        forward <= 1'b1;
                        state   <= FORWARD;
                    end
                end

                FORWARD: begin
                    if (target_in_reset) begin
                        done    <= 1'b1;
                        status  <= STATUS_RESET;
                        forward <= 1'b0;
                        state   <= IDLE;
                    end else if (acknowledge_synced) begin
                        done      <= 1'b1;
                        status    <= target_status;
                        read_data <= target_read_data;
                        forward   <= 1'b0;
                        state     <= IDLE;
                    end else if (timer == 9'(TIME_OUT)) begin
                        done    <= 1'b1;
                        status  <= STATUS_TIME_OUT;
                        forward <= 1'b0;
                        state   <= IDLE;
                    end
                end

                default: state <= IDLE;
            endcase
        end
    end

    // target side
    logic forward_synced;
    logic forward_last;
    logic busy;
    logic withdrawn;

    // both reset high, so a request still raised when the target leaves reset is never taken
    sync_level #(.WIDTH(1), .RESET_VALUE(1'b1)) u_forward_sync (
        .clk       (target_clk),
        .reset     (target_reset),
        .level_in  (forward),
        .level_out (forward_synced)
    );

    always_ff @(posedge target_clk or posedge target_reset) begin
        if (target_reset)
            target_ready <= 1'b0;
        else
            target_ready <= 1'b1;
    end

    always_ff @(posedge target_clk or posedge target_reset) begin
        if (target_reset) begin
            forward_last      <= 1'b1;
            busy              <= 1'b0;
            withdrawn         <= 1'b0;
            acknowledge       <= 1'b0;
            access_request    <= 1'b0;
            access_write      <= 1'b0;
            access_address    <= '0;
            access_write_data <= '0;
        end else begin
            forward_last   <= forward_synced;
            access_request <= 1'b0;

            if (forward_synced && !forward_last && !busy && !acknowledge) begin
                busy              <= 1'b1;
                withdrawn         <= 1'b0;
                access_request    <= 1'b1;
                access_write      <= held_write;
                access_address    <= held_address;
                access_write_data <= held_write_data;
            end else if (busy) begin
                if (!forward_synced)
                    withdrawn <= 1'b1;
                if (access_done) begin
                    busy        <= 1'b0;
                    acknowledge <= forward_synced && !withdrawn;
                end
            end

            if (!forward_synced)
                acknowledge <= 1'b0;
        end
    end

    // the answer is held, without reset, until the next one
    always_ff @(posedge target_clk) begin
        if (busy && access_done) begin
            target_read_data <= access_read_data;
            target_status    <= access_status;
        end
    end

endmodule
