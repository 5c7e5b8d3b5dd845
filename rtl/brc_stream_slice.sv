// Two-entry AXI4-Stream register slice, with optional ready latency of one on either side.
module brc_stream_slice #(
    parameter int WIDTH          = 8,
    parameter bit INPUT_LATENCY  = 1'b0,
    parameter bit OUTPUT_LATENCY = 1'b0
) (
    input  logic             clk,
    input  logic             reset_n,

    input  logic             in_valid,
    input  logic [WIDTH-1:0] in_data,
    output logic             in_ready,

    output logic             out_valid,
    output logic [WIDTH-1:0] out_data,
    input  logic             out_ready
);

    logic             head_valid;
    logic [WIDTH-1:0] head_data;
    logic             tail_valid;
    logic [WIDTH-1:0] tail_data;
    logic             ready_q;
    logic             ready_previous;
    logic             push;
    logic             pop;
    logic             head_load;
    logic             tail_load;
    logic             head_valid_next;
    logic             tail_valid_next;

    // INPUT SIDE
    // A partition registers ready on its way in and valid on its way out, so a beat can still arrive two
    // cycles after ready fell. Every valid beat is taken, and ready counts both beats that may be in flight.
    assign push = INPUT_LATENCY ? in_valid : (in_valid && ready_q);
    assign in_ready = ready_q;

    // STORAGE
    assign pop = head_valid && out_ready;

    always_comb begin
        head_valid_next = head_valid;
        tail_valid_next = tail_valid;
        if (pop) begin
            head_valid_next = tail_valid || push;
            tail_valid_next = tail_valid && push;
        end else if (push) begin
            head_valid_next = 1'b1;
            tail_valid_next = head_valid;
        end
    end

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            head_valid <= 1'b0;
            tail_valid <= 1'b0;
        end else begin
            head_valid <= head_valid_next;
            tail_valid <= tail_valid_next;
        end
    end

    // The sink's ready only enables the loads. The head takes the tail, or the input while the tail is empty,
    // and an empty tail takes the input in every cycle, so both data selects come from registers.
    // Without input latency an empty head takes the input in every cycle too, so that the input valid, which
    // comes from a port up to 3.5 mm away, reaches only the valid flags and ready.
    assign head_load = head_valid ? out_ready : (INPUT_LATENCY ? push : 1'b1);
    assign tail_load = !tail_valid || out_ready;

    // Data registers are cleared too, so that the port's last and data bits are never unknown after reset
    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            head_data <= '0;
        end else if (head_load) begin
            if (tail_valid) begin
                head_data <= tail_data;
            end else begin
                head_data <= in_data;
            end
        end
    end

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            tail_data <= '0;
        end else if (tail_load) begin
            tail_data <= in_data;
        end
    end

    // Ready is a register: low in reset and in the first cycle after
    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            ready_q <= 1'b0;
            ready_previous <= 1'b0;
        end else if (INPUT_LATENCY) begin
            ready_q <= (3'(head_valid_next) + 3'(tail_valid_next) + 3'(ready_q) + 3'(ready_previous)) <= 3'd1;
            ready_previous <= ready_q;
        end else begin
            ready_q <= !tail_valid_next;
        end
    end

    // OUTPUT SIDE
    generate
        if (OUTPUT_LATENCY) begin : g_latency_output
            logic             output_valid_q;
            logic [WIDTH-1:0] output_data_q;

            // A beat leaves only when the sink was ready in the cycle before
            always_ff @(posedge clk or negedge reset_n) begin
                if (!reset_n) begin
                    output_valid_q <= 1'b0;
                end else begin
                    output_valid_q <= pop;
                end
            end

            always_ff @(posedge clk or negedge reset_n) begin
                if (!reset_n) begin
                    output_data_q <= '0;
                end else if (pop) begin
                    output_data_q <= head_data;
                end
            end

            assign out_valid = output_valid_q;
            assign out_data = output_data_q;
        end else begin : g_plain_output
            assign out_valid = head_valid;
            assign out_data = head_data;
        end
    endgenerate

endmodule
