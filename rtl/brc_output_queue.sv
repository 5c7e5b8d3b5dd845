// Trunk transmit queue with the port register at its head and a credit for every read in flight.
module brc_output_queue #(
    parameter int WIDTH   = 73,
    parameter int ENTRIES = 9
) (
    input  logic             clk,
    input  logic             reset_n,
    input  logic             scan_mode,

    // credit, taken when the merge issues a read
    input  logic             reserve,
    output logic             space_available,

    input  logic             push_valid,
    input  logic [WIDTH-1:0] push_data,

    output logic             out_valid,
    output logic [WIDTH-1:0] out_data,
    input  logic             out_ready,

    output logic             sent_last
);

    localparam int POINTER_WIDTH = $clog2(ENTRIES);
    localparam int COUNT_WIDTH = $clog2(ENTRIES + 2);
    localparam int CREDITS = ENTRIES + 1;
    localparam int LANE = 8;
    localparam int LANES = (WIDTH + LANE - 1) / LANE;

    logic [WIDTH-1:0]         storage [ENTRIES];
    logic [POINTER_WIDTH-1:0] write_pointer;
    logic [POINTER_WIDTH-1:0] read_pointer;
    logic [POINTER_WIDTH-1:0] read_pointer_next;
    (* keep *) logic [ENTRIES-1:0] lane_select [LANES];   // read_pointer one-hot, a copy for each byte lane
    logic [COUNT_WIDTH-1:0]   storage_count;
    logic [COUNT_WIDTH-1:0]   credit_count;
    logic                     storage_empty;
    logic                     pop;
    logic                     head_free;
    logic                     take_from_storage;
    logic                     push_to_storage;
    logic                     next_valid;
    logic [WIDTH-1:0]         next_data;

    assign storage_empty = (storage_count == '0);

    // Only these few terms and the port register's load enable see out_ready, which arrives late in the cycle
    assign pop = out_valid && out_ready;
    assign head_free = !out_valid || out_ready;
    assign take_from_storage = head_free && !storage_empty;
    assign push_to_storage = push_valid && !(head_free && storage_empty);

    // CREDITS
    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            credit_count <= '0;
        end else begin
            credit_count <= credit_count + COUNT_WIDTH'(reserve) - COUNT_WIDTH'(pop);
        end
    end

    assign space_available = (credit_count < COUNT_WIDTH'(CREDITS));

    // STORAGE
    // Every push writes the entry at the write pointer, which is always free. The entry only counts when the port
    // register cannot take the word, so the clock-gate enables come from registers alone.
    generate
        for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
            logic entry_clock;
            logic [WIDTH-1:0] entry_data;

            brc_clock_gate u_gate (
                .clk       (clk),
                .enable    (push_valid && (write_pointer == POINTER_WIDTH'(entry))),
                .scan_mode (scan_mode),
                .gated_clk (entry_clock)
            );

            always_ff @(posedge entry_clock) begin
                entry_data <= push_data;
            end

            assign storage[entry] = entry_data;
        end
    endgenerate

    assign read_pointer_next = (read_pointer == POINTER_WIDTH'(ENTRIES - 1)) ? '0 : read_pointer + POINTER_WIDTH'(1);

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            write_pointer <= '0;
            read_pointer <= '0;
            storage_count <= '0;
        end else begin
            if (push_to_storage) begin
                write_pointer <= (write_pointer == POINTER_WIDTH'(ENTRIES - 1)) ? '0 : write_pointer + POINTER_WIDTH'(1);
            end
            if (take_from_storage) begin
                read_pointer <= read_pointer_next;
            end
            storage_count <= storage_count + COUNT_WIDTH'(push_to_storage) - COUNT_WIDTH'(take_from_storage);
        end
    end

    // Each byte lane selects its head bits with a one-hot copy of read_pointer of its own, so that a select bit
    // drives only the eight bits of its entry in the lane. One binary pointer for all 73 bits took 4.4 ns in its
    // fanout tree (t26), and a binary copy for each lane still 4.2 ns (t27).
    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            for (int lane = 0; lane < LANES; lane++) begin
                lane_select[lane] <= ENTRIES'(1);
            end
        end else if (take_from_storage) begin
            for (int lane = 0; lane < LANES; lane++) begin
                lane_select[lane] <= {lane_select[lane][ENTRIES-2:0], lane_select[lane][ENTRIES-1]};
            end
        end
    end

    // PORT REGISTER
    // The next head word is chosen from registers only, and the port register reloads whenever the head is
    // free, so its load enable is head_free alone.
    assign next_valid = !storage_empty || push_valid;

    always_comb begin
        for (int bit_index = 0; bit_index < WIDTH; bit_index++) begin
            next_data[bit_index] = 1'b0;
            for (int entry = 0; entry < ENTRIES; entry++) begin
                next_data[bit_index] |= lane_select[bit_index / LANE][entry] & storage[entry][bit_index];
            end
            if (storage_empty) begin
                next_data[bit_index] = push_data[bit_index];
            end
        end
    end

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            out_valid <= 1'b0;
            sent_last <= 1'b0;
        end else begin
            if (head_free) begin
                out_valid <= next_valid;
            end
            sent_last <= pop && out_data[WIDTH-1];
        end
    end

    // Zero while no word is due, so that the port never shows the merge's unknown idle data
    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            out_data <= '0;
        end else if (head_free) begin
            out_data <= next_valid ? next_data : '0;
        end
    end

    // ASSERTIONS
    logic in_reset;

    assign in_reset = !reset_n;

    no_push_without_room: assert property (@(posedge clk) disable iff (in_reset)
        push_valid |-> (storage_count < COUNT_WIDTH'(ENTRIES)) || head_free);

    empty_queue_passes_in_one_edge: assert property (@(posedge clk) disable iff (in_reset)
        (push_valid && head_free && storage_empty) |=> (out_valid && (out_data == $past(push_data))));

    one_word_per_cycle_out: assert property (@(posedge clk) disable iff (in_reset)
        (pop && !storage_empty) |=> out_valid);

    port_holds_while_not_ready: assert property (@(posedge clk) disable iff (in_reset)
        (out_valid && !out_ready) |=> (out_valid && (out_data == $past(out_data))));

    credits_cover_storage: assert property (@(posedge clk) disable iff (in_reset)
        credit_count <= COUNT_WIDTH'(CREDITS));

    generate
        for (genvar lane = 0; lane < LANES; lane++) begin : g_lane_check
            lane_select_follows: assert property (@(posedge clk) disable iff (in_reset)
                lane_select[lane] == (ENTRIES'(1) << read_pointer));
        end
    endgenerate

endmodule
