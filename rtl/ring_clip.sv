// Window compare, clipped range and descriptor for every broadcast datagram header.
module ring_clip #(
    parameter int WINDOWS = 16
) (
    input  logic               clk,
    input  logic               reset_n,

    input  logic [31:0]        window_start [WINDOWS],
    input  logic [WINDOWS-1:0] window_usable,
    input  logic [32:0]        window_end [WINDOWS],
    input  logic [WINDOWS-1:0] window_start_write,
    input  logic [WINDOWS-1:0] window_end_write,
    input  logic [31:0]        write_data,

    input  logic               frame_valid,
    input  logic               frame_slot,
    input  logic [1:0]         slot_enable,

    input  logic               header_valid,
    input  logic               header_slot,
    input  logic [1:0]         header_cmd,
    input  logic [7:0]         header_index,
    input  logic [31:0]        header_address,
    input  logic [10:0]        header_length,
    input  logic [10:0]        header_offset,

    output logic               compare_valid,
    output logic               range_valid,

    output logic               descriptor_valid,
    output logic               descriptor_overlap,
    output logic               descriptor_slot,
    output logic [1:0]         descriptor_cmd,
    output logic [7:0]         descriptor_index,
    output logic [31:0]        descriptor_address,
    output logic [10:0]        descriptor_length,
    output logic [10:0]        descriptor_first,
    output logic [10:0]        descriptor_final,

    output logic               piece_valid,
    output logic               piece_slot,
    output logic [6:0]         piece_number,
    output logic [21:0]        piece_value,
    output logic [7:0]         piece_count [2]
);

    // Magnitude compare as a tree of (greater, equal) pairs, which keeps it to a few gate levels
    // where a carry chain would run through every bit.
    function automatic logic [1:0] magnitude(logic [31:0] a, logic [31:0] b);
        logic [31:0] greater;
        logic [31:0] equal;
        greater = a & ~b;
        equal = ~(a ^ b);
        for (int width = 1; width < 32; width = width * 2) begin
            for (int i = 0; i < 32; i = i + 2 * width) begin
                greater[i] = greater[i+width] | (equal[i+width] & greater[i]);
                equal[i] = equal[i+width] & equal[i];
            end
        end
        return {greater[0], equal[0]};
    endfunction

    // Running AND from bit 0 upwards in log steps, for the carry of an incrementer.
    function automatic logic [21:0] prefix_and(logic [21:0] value);
        logic [21:0] result;
        result = value;
        for (int step = 1; step < 22; step = step * 2) begin
            for (int i = 21; i >= step; i--) begin
                result[i] = result[i] & result[i-step];
            end
        end
        return result;
    endfunction

    // WINDOW ORDER
    // The windows are ranked by start address whenever a start is written, so that the first and
    // last overlapped window can be picked by a one-hot select instead of a min and max tree.
    // A written window ranks after every window with an equal start, which keeps the order total.
    // The written start is still held in the write data register in the cycle after the write,
    // and the ranking has its own compare there, apart from the header compare.
    logic [WINDOWS-1:0] order_write;             // start of window k written in the last cycle
    logic [WINDOWS-1:0] order_upper [WINDOWS];   // [i][j], i < j: window i ranks before window j
    logic [WINDOWS-1:0] write_below;             // write data < start of window j
    logic [WINDOWS-1:0] ranks_before [WINDOWS];  // [i][j]: window i ranks before window j

    for (genvar w = 0; w < WINDOWS; w++) begin : g_order
        logic [1:0] write_order;

        assign write_order = magnitude(window_start[w], write_data);
        assign write_below[w] = write_order[1];
    end

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            order_write <= '0;
            for (int i = 0; i < WINDOWS; i++) begin
                order_upper[i] <= '1;
            end
        end else begin
            order_write <= window_start_write;
            for (int i = 0; i < WINDOWS; i++) begin
                for (int j = i + 1; j < WINDOWS; j++) begin
                    if (order_write[i]) begin
                        order_upper[i][j] <= write_below[j];
                    end else if (order_write[j]) begin
                        order_upper[i][j] <= ~write_below[i];
                    end
                end
            end
        end
    end

    always_comb begin
        for (int i = 0; i < WINDOWS; i++) begin
            for (int j = 0; j < WINDOWS; j++) begin
                if (i < j) begin
                    ranks_before[i][j] = order_upper[i][j];
                end else if (i > j) begin
                    ranks_before[i][j] = ~order_upper[j][i];
                end else begin
                    ranks_before[i][j] = 1'b0;
                end
            end
        end
    end

    // WINDOW CONSTANTS
    // The high parts of start - 1 and end - 1 are registered after each table write, so that the
    // header compare needs no successor of the header address. The start constant comes from the
    // held write data, and the end constant a cycle later from the new end.
    logic [WINDOWS-1:0] end_ready;
    logic [21:0]        write_high_less;
    logic [21:0]        start_high_less [WINDOWS];
    logic [21:0]        end_high_less [WINDOWS];

    assign write_high_less = {1'b0, write_data[31:11]} - 22'd1;

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            end_ready <= '0;
            for (int w = 0; w < WINDOWS; w++) begin
                start_high_less[w] <= '1;
                end_high_less[w] <= '1;
            end
        end else begin
            end_ready <= window_end_write;
            for (int w = 0; w < WINDOWS; w++) begin
                if (order_write[w]) begin
                    start_high_less[w] <= write_high_less;
                end
                if (end_ready[w]) begin
                    end_high_less[w] <= window_end[w][32:11] - 22'd1;
                end
            end
        end
    end

    // STAGE 2: WINDOW COMPARE
    // The offsets are split at bit 11: the low parts are subtracted, the high parts only compared
    // with the header address, or through the constants above with its successor, which keeps
    // the carry chains short. The compare with the datagram length follows in the next stage.
    logic [21:0] address_high;

    assign address_high = {1'b0, header_address[31:11]};

    logic [WINDOWS-1:0] window_start_after;      // start at or above the address
    logic [WINDOWS-1:0] window_start_near;       // start less than 2048 bytes above
    logic [WINDOWS-1:0] window_end_after;        // end above the address
    logic [WINDOWS-1:0] window_end_near;         // end less than 2048 bytes above
    logic [10:0]        window_start_offset [WINDOWS];
    logic [10:0]        window_end_offset [WINDOWS];

    for (genvar w = 0; w < WINDOWS; w++) begin : g_compare
        logic [21:0] start_high;
        logic [21:0] end_high;
        logic [1:0]  start_high_order;
        logic [1:0]  end_high_order;
        logic [1:0]  start_low_order;
        logic [1:0]  end_low_order;
        logic        start_borrow;
        logic        end_borrow;

        assign start_high = {1'b0, window_start[w][31:11]};
        assign end_high = window_end[w][32:11];
        assign start_high_order = magnitude({10'b0, start_high}, {10'b0, address_high});
        assign end_high_order = magnitude({10'b0, end_high}, {10'b0, address_high});
        assign start_low_order = magnitude({21'b0, window_start[w][10:0]}, {21'b0, header_address[10:0]});
        assign end_low_order = magnitude({21'b0, window_end[w][10:0]}, {21'b0, header_address[10:0]});
        assign start_borrow = ~start_low_order[1] & ~start_low_order[0];
        assign end_borrow = ~end_low_order[1] & ~end_low_order[0];

        assign window_start_after[w] = start_high_order[1] | (start_high_order[0] & ~start_borrow);
        assign window_end_after[w] = end_high_order[1] | (end_high_order[0] & end_low_order[1]);
        assign window_start_near[w] = start_borrow ? (start_high_less[w] == address_high) : start_high_order[0];
        assign window_end_near[w] = end_borrow ? (end_high_less[w] == address_high) : end_high_order[0];
        assign window_start_offset[w] = window_start[w][10:0] - header_address[10:0];
        assign window_end_offset[w] = window_end[w][10:0] - header_address[10:0];
    end

    logic [WINDOWS-1:0] compare_usable;
    logic [WINDOWS-1:0] compare_start_after;
    logic [WINDOWS-1:0] compare_start_near;
    logic [WINDOWS-1:0] compare_end_after;
    logic [WINDOWS-1:0] compare_end_near;
    logic [10:0]        compare_start_offset [WINDOWS];
    logic [10:0]        compare_end_offset [WINDOWS];

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            compare_valid <= 1'b0;
            compare_usable <= '0;
        end else begin
            compare_valid <= header_valid;
            compare_usable <= header_valid ? window_usable : '0;
        end
    end

    // Pipeline registers of the clip are read only in the cycle after they load, so they need no enable.
    always_ff @(posedge clk) begin
        compare_start_after <= window_start_after;
        compare_start_near <= window_start_near;
        compare_end_after <= window_end_after;
        compare_end_near <= window_end_near;
        compare_start_offset <= window_start_offset;
        compare_end_offset <= window_end_offset;
    end

    // STAGE 3: CLIPPED RANGE
    // The header input register holds its fields for this stage too, because headers are at least two cycles apart.
    logic [WINDOWS-1:0] compare_overlap;
    logic [10:0]        compare_first [WINDOWS];
    logic [10:0]        compare_last [WINDOWS];

    always_comb begin
        for (int w = 0; w < WINDOWS; w++) begin
            logic start_inside;
            logic end_inside;
            start_inside = ~compare_start_after[w] | (compare_start_near[w] & (compare_start_offset[w] < header_length));
            end_inside = compare_end_near[w] & (compare_end_offset[w] < header_length);
            compare_overlap[w] = compare_usable[w] & start_inside & compare_end_after[w];
            compare_first[w] = compare_start_after[w] ? compare_start_offset[w] : 11'd0;
            compare_last[w] = end_inside ? compare_end_offset[w] : header_length;
        end
    end
    logic [WINDOWS-1:0] is_first;
    logic [WINDOWS-1:0] is_last;
    logic [10:0]        clipped_first;
    logic [10:0]        clipped_last;

    always_comb begin
        for (int i = 0; i < WINDOWS; i++) begin
            logic earlier_overlap;
            logic later_overlap;
            earlier_overlap = 1'b0;
            later_overlap = 1'b0;
            for (int j = 0; j < WINDOWS; j++) begin
                earlier_overlap = earlier_overlap | (compare_overlap[j] & ranks_before[j][i]);
                later_overlap = later_overlap | (compare_overlap[j] & ranks_before[i][j]);
            end
            is_first[i] = compare_overlap[i] & ~earlier_overlap;
            is_last[i] = compare_overlap[i] & ~later_overlap;
        end
    end

    always_comb begin
        clipped_first = '0;
        clipped_last = '0;
        for (int i = 0; i < WINDOWS; i++) begin
            clipped_first = clipped_first | ({11{is_first[i]}} & compare_first[i]);
            clipped_last = clipped_last | ({11{is_last[i]}} & compare_last[i]);
        end
    end

    logic        range_overlap;
    logic        range_slot;
    logic [1:0]  range_cmd;
    logic [7:0]  range_index;
    logic [31:0] range_address;
    logic [10:0] range_length;
    logic [10:0] range_offset;
    logic [10:0] range_first;
    logic [10:0] range_last;

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            range_valid <= 1'b0;
            range_overlap <= 1'b0;
        end else begin
            range_valid <= compare_valid;
            range_overlap <= compare_valid & (|compare_overlap);
        end
    end

    always_ff @(posedge clk) begin
        range_slot <= header_slot;
        range_cmd <= header_cmd;
        range_index <= header_index;
        range_address <= header_address;
        range_length <= header_length;
        range_offset <= header_offset;
        range_first <= clipped_first;
        range_last <= clipped_last;
    end

    // STAGE 4: DESCRIPTOR AND PIECE ENTRY
    // The descriptor goes straight into the assembler's queue at edge 4.
    logic range_work;

    assign range_work = range_valid & range_overlap & slot_enable[range_slot];
    assign descriptor_valid = range_valid;
    assign descriptor_overlap = range_work;
    assign descriptor_slot = range_slot;
    assign descriptor_cmd = range_cmd;
    assign descriptor_index = range_index;
    // The high address bits only take the carry, through an AND tree rather than a carry chain.
    logic [11:0] address_low_sum;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [21:0] address_high_ones;
    /* verilator lint_on UNUSEDSIGNAL */

    assign address_low_sum = {1'b0, range_address[10:0]} + {1'b0, range_first};
    assign address_high_ones = prefix_and({range_address[31:11], 1'b1});

    assign descriptor_address = {range_address[31:11] ^ ({21{address_low_sum[11]}} & address_high_ones[20:0]), address_low_sum[10:0]};
    assign descriptor_length = range_last - range_first;
    assign descriptor_first = range_first;
    assign descriptor_final = range_last - 11'd1;

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            piece_valid <= 1'b0;
            piece_count[0] <= '0;
            piece_count[1] <= '0;
        end else begin
            piece_valid <= range_work;
            for (int slot = 0; slot < 2; slot++) begin
                if (frame_valid && frame_slot == slot[0]) begin
                    piece_count[slot] <= '0;
                end else if (range_work && range_slot == slot[0]) begin
                    piece_count[slot] <= piece_count[slot] + 8'd1;
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        piece_slot <= range_slot;
        piece_number <= piece_count[range_slot][6:0];
        piece_value <= {range_offset + range_length, range_offset + range_first};
    end

    // CHECKS
    assert property (@(posedge clk) disable iff (!reset_n) !(header_valid && compare_valid))
        else $error("headers less than two cycles apart");

endmodule
