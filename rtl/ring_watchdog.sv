// Round-trip watchdog for each slot and the hold that follows a core reset.
module ring_watchdog (
    input  logic        clk,
    input  logic        reset_n,

    input  logic [23:0] limit,
    input  logic [1:0]  start,
    input  logic [1:0]  stop,

    output logic [1:0]  expired,
    output logic        hold_active
);

    localparam logic [15:0] HOLD_CYCLES = 16'h8000;

    logic [1:0]  running;
    logic [23:0] count [2];
    logic [15:0] hold_count;

    for (genvar slot = 0; slot < 2; slot++) begin : g_slot
        always_ff @(posedge clk or negedge reset_n) begin
            if (!reset_n) begin
                running[slot] <= 1'b0;
                count[slot] <= '0;
                expired[slot] <= 1'b0;
            end else begin
                expired[slot] <= 1'b0;
                if (start[slot]) begin
                    running[slot] <= 1'b1;
                    count[slot] <= 24'd1;
                end else if (stop[slot]) begin
                    running[slot] <= 1'b0;
                end else if (running[slot]) begin
                    count[slot] <= count[slot] + 24'd1;
                    if (count[slot] >= limit) begin
                        running[slot] <= 1'b0;
                        expired[slot] <= 1'b1;
                    end
                end
            end
        end
    end

    // POST-RESET HOLD
    // Sub-frames sent before the reset may still be on the ring and would match the new tags. hold_active is
    // registered as the next count's nonzero flag (the count above 1, or still reset), so it equals
    // hold_count != 0 in every cycle without the count's compare behind it: as a compare it shared the
    // decrement's borrow chain and reached the transmitter's counters through the slots, 14 gates from
    // hold_count (partition r31 at global route, -0.291 ns).
    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            hold_count <= HOLD_CYCLES;
            hold_active <= 1'b1;
        end else begin
            if (hold_count != '0) begin
                hold_count <= hold_count - 16'd1;
            end
            hold_active <= hold_count[15:1] != '0;
        end
    end

    // CHECKS
    assert property (@(posedge clk) disable iff (!reset_n) hold_active == (hold_count != '0))
        else $error("hold_active differs from the hold count");

endmodule
