// edge clock start-up and source switch, in the eth domain: the ECLKSYNCB is
// stopped before the divider is reset or the bridge select moves, and started
// again only after the divider is released, so the edge clock and its divided
// clock always start together and no runt pulse reaches the I/O registers
module edge_clock_control #(
    parameter int STEP_CYCLES = 8
) (
    input  logic eth_clk,
    input  logic eth_reset,
    input  logic source_ok,
    input  logic select_request,
    input  logic divider_check,
    input  logic divider_wrong,
    input  logic slip_request,
    output logic eclk_stop,
    output logic divider_reset,
    output logic divider_align,
    output logic select,
    output logic domain_hold,
    output logic running,
    output logic slip_done
);

    typedef enum logic [2:0] {
        WAIT_SOURCE,
        STOP,
        DIVIDER_RESET,
        DIVIDER_RELEASE,
        START,
        CHECK,
        ALIGN,
        RUN
    } state_t;

    localparam int STEP_BITS = $clog2(STEP_CYCLES + 1);

    state_t state;
    logic [STEP_BITS-1:0] step;
    logic step_done;

    assign step_done = step == STEP_BITS'(STEP_CYCLES - 1);

    // a slip asked for by the running domain, a level that is held until slip_done answers it
    logic slip_requested;

    sync_level u_slip_sync (
        .clk       (eth_clk),
        .reset     (eth_reset),
        .level_in  (slip_request),
        .level_out (slip_requested)
    );

    always_ff @(posedge eth_clk or posedge eth_reset) begin
        if (eth_reset) begin
            state <= WAIT_SOURCE;
            step <= '0;
            select <= 1'b0;
            eclk_stop <= 1'b0;
            divider_reset <= 1'b0;
            divider_align <= 1'b0;
            domain_hold <= 1'b1;
            slip_done <= 1'b0;
        end else begin
            step <= step_done || state == WAIT_SOURCE || state == RUN ? '0 : step + 1'b1;
            if (!slip_requested)
                slip_done <= 1'b0;
            case (state)
                WAIT_SOURCE: begin
                    // the clock keeps running here, so that its monitor can see it return
                    eclk_stop <= 1'b0;
                    divider_reset <= 1'b0;
                    domain_hold <= 1'b1;
                    if (source_ok) begin
                        state <= STOP;
                        eclk_stop <= 1'b1;
                    end
                end
                STOP: begin
                    if (step_done) begin
                        state <= DIVIDER_RESET;
                        divider_reset <= 1'b1;
                    end
                end
                DIVIDER_RESET: begin
                    select <= select_request;
                    if (step_done) begin
                        state <= DIVIDER_RELEASE;
                        divider_reset <= 1'b0;
                    end
                end
                DIVIDER_RELEASE: begin
                    if (step_done) begin
                        state <= START;
                        eclk_stop <= 1'b0;
                    end
                end
                START, CHECK: begin
                    if (!source_ok) begin
                        state <= WAIT_SOURCE;
                    end else if (step_done && state == START) begin
                        state <= CHECK;
                    end else if (step_done && divider_check && divider_wrong) begin
                        state <= ALIGN;
                        divider_align <= 1'b1;
                    end else if (step_done) begin
                        state <= RUN;
                        domain_hold <= 1'b0;
                    end
                end
                // the divider slips one edge clock cycle. In a start the check runs again on the
                // new edge, and a slip asked for while running returns to run with the domain out
                // of reset.
                ALIGN: begin
                    if (!source_ok) begin
                        state <= WAIT_SOURCE;
                        divider_align <= 1'b0;
                        domain_hold <= 1'b1;
                    end else if (step_done && domain_hold) begin
                        state <= CHECK;
                        divider_align <= 1'b0;
                    end else if (step_done) begin
                        state <= RUN;
                        divider_align <= 1'b0;
                        slip_done <= 1'b1;
                    end
                end
                RUN: begin
                    if (!source_ok || select_request != select) begin
                        domain_hold <= 1'b1;
                        if (source_ok) begin
                            state <= STOP;
                            eclk_stop <= 1'b1;
                        end else begin
                            state <= WAIT_SOURCE;
                        end
                    end else if (slip_requested && !slip_done) begin
                        state <= ALIGN;
                        divider_align <= 1'b1;
                    end
                end
                default: state <= WAIT_SOURCE;
            endcase
        end
    end

    assign running = state == RUN;

endmodule
