// Ring registers, window table, event counters and the register bus response.
module ring_config #(
    parameter int WINDOWS = 16
) (
    input  logic               clk,
    input  logic               reset_n,
    input  logic               scan_mode,

    input  logic               access_valid,
    input  logic               access_write,
    input  logic [8:2]         access_address,
    input  logic [31:0]        access_wdata,

    output logic               response_ready,
    output logic [31:0]        response_rdata,
    output logic               response_error,

    input  logic [1:0]         slot_in_use,
    input  logic [1:0]         slot_enable,
    input  logic               hold_active,

    input  logic               event_tx_frame,
    input  logic               event_rx_frame,
    input  logic               event_rx_fcs_error,
    input  logic               event_rx_tag_error,
    input  logic               event_rx_length_error,
    input  logic [1:0]         event_lost,

    output logic               control_enable,
    output logic [23:0]        watchdog_limit,
    output logic [31:0]        window_start [WINDOWS],
    output logic [WINDOWS-1:0] window_usable,
    output logic [32:0]        window_end [WINDOWS],
    output logic [WINDOWS-1:0] window_start_write,
    output logic [WINDOWS-1:0] window_end_write
);

    localparam logic [8:0] CONTROL_OFFSET = 9'h000;
    localparam logic [8:0] STATUS_OFFSET = 9'h004;
    localparam logic [8:0] WATCHDOG_OFFSET = 9'h008;
    localparam logic [8:0] TX_FRAMES_OFFSET = 9'h010;
    localparam logic [8:0] RX_FRAMES_OFFSET = 9'h014;
    localparam logic [8:0] RX_FCS_OFFSET = 9'h018;
    localparam logic [8:0] RX_TAG_OFFSET = 9'h01C;
    localparam logic [8:0] RX_LENGTH_OFFSET = 9'h020;
    localparam logic [8:0] LOST_OFFSET = 9'h024;

    // IDLE
    // The idle status is registered: it follows the enable and the slots one edge later. The slots sit in
    // another unit, and their status reached the window gates' enables through about 6 ns of logic and wire
    // (partition r24h, -0.308 ns at slow aged). Register accesses are at least two edges apart, so an access
    // after a change of the enable by the previous access already sees the new status; only a write in the
    // edge at which the last slot drains is refused where it would have been accepted, and software writes
    // the table only after it has read the ring idle.
    logic               idle;
    logic               busy;
    logic [15:0]        window_length [WINDOWS];
    logic [WINDOWS-1:0] window_enable;

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            busy <= 1'b0;
        end else begin
            busy <= control_enable | (slot_in_use[0] & slot_enable[0]) | (slot_in_use[1] & slot_enable[1]);
        end
    end

    assign idle = ~busy;

    // DECODE
    logic [8:0]  address;
    logic        window_access;
    logic [4:0]  window_number;
    logic        window_upper;
    logic        mapped;
    logic        writable;
    logic        refused;
    logic        write_accepted;
    logic [31:0] read_value;
    logic [31:0] tx_frames;
    logic [31:0] rx_frames;
    logic [31:0] rx_fcs_errors;
    logic [31:0] rx_tag_errors;
    logic [31:0] rx_length_errors;
    logic [31:0] lost;

    assign address = {access_address, 2'b00};
    assign window_number = address[7:3];
    assign window_upper = address[2];
    assign window_access = address[8] & ({27'b0, window_number} < WINDOWS);

    always_comb begin
        mapped = 1'b1;
        writable = 1'b0;
        read_value = '0;
        if (window_access) begin
            writable = idle;
            for (int w = 0; w < WINDOWS; w++) begin
                if (window_number == w[4:0]) begin
                    read_value = window_upper ? {window_enable[w], 15'b0, window_length[w]} : window_start[w];
                end
            end
        end else begin
            case (address)
                CONTROL_OFFSET: begin
                    writable = 1'b1;
                    read_value = {31'b0, control_enable};
                end
                STATUS_OFFSET: read_value = {28'b0, hold_active, slot_in_use, idle};
                WATCHDOG_OFFSET: begin
                    writable = 1'b1;
                    read_value = {8'b0, watchdog_limit};
                end
                TX_FRAMES_OFFSET: read_value = tx_frames;
                RX_FRAMES_OFFSET: read_value = rx_frames;
                RX_FCS_OFFSET: read_value = rx_fcs_errors;
                RX_TAG_OFFSET: read_value = rx_tag_errors;
                RX_LENGTH_OFFSET: read_value = rx_length_errors;
                LOST_OFFSET: read_value = lost;
                default: mapped = 1'b0;
            endcase
        end
    end

    assign refused = ~mapped | (access_write & ~writable);
    assign write_accepted = access_valid & access_write & ~refused;

    // RESPONSE, TWO EDGES AFTER THE REQUEST REGISTER
    logic        stage_valid;
    logic        stage_error;
    logic [31:0] stage_rdata;

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            stage_valid <= 1'b0;
            stage_error <= 1'b0;
            stage_rdata <= '0;
            response_ready <= 1'b0;
            response_error <= 1'b0;
            response_rdata <= '0;
        end else begin
            stage_valid <= access_valid;
            stage_error <= access_valid & refused;
            stage_rdata <= (access_valid & ~access_write & ~refused) ? read_value : '0;
            response_ready <= stage_valid;
            response_error <= stage_error;
            response_rdata <= stage_rdata;
        end
    end

    // CONTROL AND WATCHDOG
    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            control_enable <= 1'b0;
            watchdog_limit <= 24'h00_8000;
        end else if (write_accepted && !window_access) begin
            if (address == CONTROL_OFFSET) begin
                control_enable <= access_wdata[0];
            end
            if (address == WATCHDOG_OFFSET) begin
                watchdog_limit <= access_wdata[23:0];
            end
        end
    end

    // WINDOW TABLE
    // Each register group has its own clock gate, because the table is written only while the ring is idle.
    // The gates also open during reset, so that the table is cleared even if the reset has no falling edge.
    // The window end is taken in two edges after a start or length write: the first takes the low half's sum
    // with its carry and the start's high half, the second adds the carry into the high half. In one edge the
    // sum was 26 gates deep and missed the period at slow aged (partition r23e, -0.197 ns). The low half's sum
    // takes its carries in four log steps (a Kogge-Stone prefix), each step's carries and propagates kept as
    // signals: as a plain add, and as the same prefix without them, synthesis mapped it into a chain of 20 gates
    // from the start register (-0.249 ns at slow aged in release 1.4's partition, -0.592 ns in r30 before repair).
    logic [WINDOWS-1:0] window_length_write;
    logic [WINDOWS-1:0] window_end_update;
    logic [WINDOWS-1:0] window_end_finish;

    assign window_end_write = window_end_finish;

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            window_end_update <= '0;
            window_end_finish <= '0;
        end else begin
            window_end_update <= window_start_write | window_length_write;
            window_end_finish <= window_end_update;
        end
    end

    // Running AND from bit 0 upwards in log steps, for the carry of an incrementer.
    function automatic logic [16:0] prefix_and(logic [16:0] value);
        logic [16:0] result;
        result = value;
        for (int step = 1; step < 17; step = step * 2) begin
            for (int i = 16; i >= step; i--) begin
                result[i] = result[i] & result[i-step];
            end
        end
        return result;
    endfunction

    for (genvar w = 0; w < WINDOWS; w++) begin : g_window
        logic        start_clock;
        logic        length_clock;
        logic        end_clock;
        logic [31:0] start_value;
        logic [15:0] length_value;
        logic        enable_value;
        logic        usable_value;   // enabled with a nonzero length
        logic [32:0] end_value;

        assign window_start[w] = start_value;
        assign window_length[w] = length_value;
        assign window_enable[w] = enable_value;
        assign window_usable[w] = usable_value;
        assign window_end[w] = end_value;

        // The write strobes are registered, so that the gates' enables come straight from a flop: decoded in
        // the same edge they ran 3 ns of decode into a 1x gate driving the 150 to 320 um to the clock gates,
        // which the trunk clocks 1.15 ns before the decode's registers (partition r25, -0.800 ns before the
        // repair stage). The table registers take the write data one edge later, while the access is still
        // held (a new access comes only after this one's response).
        always_ff @(posedge clk or negedge reset_n) begin
            if (!reset_n) begin
                window_start_write[w] <= 1'b0;
                window_length_write[w] <= 1'b0;
            end else begin
                window_start_write[w] <= write_accepted & window_access & ~window_upper & (window_number == w);
                window_length_write[w] <= write_accepted & window_access & window_upper & (window_number == w);
            end
        end

        brc_clock_gate u_start_gate (
            .clk       (clk),
            .enable    (window_start_write[w] | ~reset_n),
            .scan_mode (scan_mode),
            .gated_clk (start_clock)
        );

        brc_clock_gate u_length_gate (
            .clk       (clk),
            .enable    (window_length_write[w] | ~reset_n),
            .scan_mode (scan_mode),
            .gated_clk (length_clock)
        );

        brc_clock_gate u_end_gate (
            .clk       (clk),
            .enable    (window_end_update[w] | window_end_finish[w] | ~reset_n),
            .scan_mode (scan_mode),
            .gated_clk (end_clock)
        );

        always_ff @(posedge start_clock or negedge reset_n) begin
            if (!reset_n) begin
                start_value <= '0;
            end else begin
                start_value <= access_wdata;
            end
        end

        always_ff @(posedge length_clock or negedge reset_n) begin
            if (!reset_n) begin
                length_value <= '0;
                enable_value <= 1'b0;
                usable_value <= 1'b0;
            end else begin
                length_value <= access_wdata[15:0];
                enable_value <= access_wdata[31];
                usable_value <= access_wdata[31] & (access_wdata[15:0] != '0);
            end
        end

        // The high bits only take the carry, through an AND tree rather than a carry chain. A new write's first
        // edge takes precedence over an earlier write's second.
        logic [16:0] end_low_sum;
        logic        end_carry;
        logic [16:0] end_high_ones;
        (* keep *) logic [15:0] sum_carry [0:4];
        (* keep *) logic [15:0] sum_propagate [0:4];

        // sum_carry[step][i] is the carry out of bit i over bits i - 2^step + 1 to i, and sum_propagate[step][i]
        // whether those bits pass a carry in. A propagate that no later step reads (bits below 2^step at step
        // 1 to 3, all of step 4) is the step before's, so that no gate is left without a load.
        assign sum_carry[0] = start_value[15:0] & length_value;
        assign sum_propagate[0] = start_value[15:0] ^ length_value;
        for (genvar step = 0; step < 4; step++) begin : g_step
            for (genvar i = 0; i < 16; i++) begin : g_bit
                if (i >= (1 << step)) begin : g_carry
                    assign sum_carry[step+1][i] = sum_carry[step][i]
                                                  | (sum_propagate[step][i] & sum_carry[step][i-(1<<step)]);
                end else begin : g_carry_pass
                    assign sum_carry[step+1][i] = sum_carry[step][i];
                end
                if (i >= (2 << step)) begin : g_propagate
                    assign sum_propagate[step+1][i] = sum_propagate[step][i] & sum_propagate[step][i-(1<<step)];
                end else begin : g_propagate_pass
                    assign sum_propagate[step+1][i] = sum_propagate[step][i];
                end
            end
        end
        assign end_low_sum = {sum_carry[4][15], sum_propagate[0] ^ {sum_carry[4][14:0], 1'b0}};

        assign end_high_ones = prefix_and({end_value[31:16], 1'b1});

        always_ff @(posedge end_clock or negedge reset_n) begin
            if (!reset_n) begin
                end_value <= '0;
                end_carry <= 1'b0;
            end else if (window_end_update[w]) begin
                end_value <= {1'b0, start_value[31:16], end_low_sum[15:0]};
                end_carry <= end_low_sum[16];
            end else begin
                end_value[32:16] <= end_value[32:16] ^ ({17{end_carry}} & end_high_ones);
                end_carry <= 1'b0;
            end
        end
    end

    // EVENT COUNTERS
    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            tx_frames <= '0;
            rx_frames <= '0;
            rx_fcs_errors <= '0;
            rx_tag_errors <= '0;
            rx_length_errors <= '0;
            lost <= '0;
        end else begin
            if (event_tx_frame) begin
                tx_frames <= tx_frames + 32'd1;
            end
            if (event_rx_frame) begin
                rx_frames <= rx_frames + 32'd1;
            end
            if (event_rx_fcs_error) begin
                rx_fcs_errors <= rx_fcs_errors + 32'd1;
            end
            if (event_rx_tag_error) begin
                rx_tag_errors <= rx_tag_errors + 32'd1;
            end
            if (event_rx_length_error) begin
                rx_length_errors <= rx_length_errors + 32'd1;
            end
            if (event_lost != 2'd0) begin
                lost <= lost + 32'(event_lost);
            end
        end
    end

endmodule
