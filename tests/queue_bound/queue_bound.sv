// Assembler with an abstract trunk parser and broadcast pipeline, for the write-queue bound.
module queue_bound #(
    parameter int STOP_DELAY = 2,      // af to first missing word at parser stage a (real loop: 2)
    parameter bit FULL_RATE = 1'b0,    // words every cycle, every datagram fully windowed, length >= 8
    parameter bit SLOT_GRANT = 1'b0,   // header writes withhold the grant of their own slot only
    parameter int MAX_LENGTH = 2047
) (
    input logic        clk,
    input logic        offer,
    input logic        walk_choice,
    input logic        tlast_choice,
    input logic        logical_choice,
    input logic        more_choice,
    input logic [10:0] length_choice,
    input logic [10:0] first_choice,
    input logic [10:0] final_choice,
    input logic        overlap_choice,
    input logic        enable_choice
);
    logic reset_n = 1'b0;
    always_ff @(posedge clk) reset_n <= 1'b1;

    logic af;
    logic [7:0] af_history;
    always_ff @(posedge clk) af_history <= reset_n ? {af_history[6:0], af} : '0;
    logic stop;   // af seen STOP_DELAY cycles ago
    assign stop = af_history[STOP_DELAY-2];

    // PARSER STAGE A
    localparam logic [1:0] NORMAL = 2'd0, FLUSH = 2'd1, FINISH = 2'd2;
    logic [1:0]  state;
    logic        frame_slot;
    logic        a_valid, a_virtual, a_first, a_last;
    logic [1:0]  word_number;
    logic        walk_active;
    logic [9:0]  header_wait;
    logic [2:0]  header_lane;
    logic        context_active;
    logic        context_wait;
    logic [8:0]  beats_left;
    logic        in_frame;

    logic a_real, a_real_last, hit, broadcast, bubble, emit, emit_last, context_active_next;
    logic take, inject;
    logic [12:0] next_end;
    logic [10:0] length;
    logic offer_now;

    assign length = length_choice;
    assign offer_now = FULL_RATE ? 1'b1 : offer;
    assign a_real = a_valid && !a_virtual;
    assign a_real_last = a_real && a_last;
    assign hit = a_real && walk_active && !a_first && header_wait == 0;
    assign broadcast = hit && (FULL_RATE ? 1'b1 : logical_choice) && length != 0;
    assign next_end = 13'(header_lane) + 13'(length) + 13'd12;
    assign bubble = hit && more_choice && next_end[12:3] == 10'd1;
    assign emit = a_valid && context_active && !context_wait;
    assign emit_last = emit && beats_left == 9'd1;
    assign context_active_next = (context_active && !emit_last) || broadcast;
    assign take = offer_now && state == NORMAL && !stop && !a_real_last && !bubble;
    assign inject = state == FLUSH && !stop && !emit_last;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            state <= NORMAL; frame_slot <= 1'b0; a_valid <= 1'b0; a_virtual <= 1'b0; a_first <= 1'b0; a_last <= 1'b0;
            word_number <= 2'd0; walk_active <= 1'b0; header_wait <= '0; header_lane <= '0;
            context_active <= 1'b0; context_wait <= 1'b0; beats_left <= '0; in_frame <= 1'b0;
        end else begin
            if (take) begin
                a_valid <= 1'b1; a_virtual <= 1'b0; a_first <= !in_frame; a_last <= tlast_choice; in_frame <= !tlast_choice;
            end else begin
                a_valid <= inject; a_virtual <= inject; a_first <= 1'b0; a_last <= 1'b0;
            end
            if (a_real) begin
                if (a_first) begin
                    walk_active <= 1'b0; word_number <= 2'd1;
                end else if (word_number == 2'd1) begin
                    walk_active <= walk_choice; header_wait <= 10'd1; header_lane <= 3'd1; word_number <= 2'd2;
                end else if (hit) begin
                    if (more_choice) begin
                        header_wait <= next_end[12:3] - 10'd1; header_lane <= next_end[2:0];
                    end else begin
                        walk_active <= 1'b0;
                    end
                end else if (walk_active) begin
                    header_wait <= header_wait - 10'd1;
                end
            end
            context_active <= context_active_next;
            if (broadcast) begin
                context_wait <= header_lane == 3'd7; beats_left <= 9'((12'(length) + 12'd7) >> 3);
            end else if (emit) begin
                beats_left <= beats_left - 9'd1;
            end else if (a_valid && context_active && context_wait) begin
                context_wait <= 1'b0;
            end
            case (state)
                NORMAL: if (a_real_last) state <= context_active_next ? FLUSH : FINISH;
                FLUSH: if (emit_last) state <= FINISH;
                default: begin state <= NORMAL; frame_slot <= !frame_slot; end
            endcase
        end
    end

    // BROADCAST AND RING INPUT PIPELINE
    logic [4:0] frame_line, beat_line, last_line, verdict_line, hdr_line;
    logic [4:0] frame_slot_line, verdict_slot_line;
    logic [10:0] first_line [4], final_line [4], length_line [4];
    logic [3:0] overlap_line, dslot_line;
    logic [10:0] first_pick, final_pick;
    assign first_pick = FULL_RATE ? 11'd0 : first_choice;
    assign final_pick = FULL_RATE ? length - 11'd1 : final_choice;
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            frame_line <= '0; beat_line <= '0; verdict_line <= '0; hdr_line <= '0;
        end else begin
            frame_line <= {frame_line[3:0], a_real && a_first};
            beat_line <= {beat_line[3:0], emit};
            verdict_line <= {verdict_line[3:0], state == FINISH};
            hdr_line <= {hdr_line[3:0], broadcast};
        end
        frame_slot_line <= {frame_slot_line[3:0], frame_slot};
        verdict_slot_line <= {verdict_slot_line[3:0], frame_slot};
        last_line <= {last_line[3:0], emit_last};
        first_line[0] <= first_pick; final_line[0] <= final_pick; length_line[0] <= length;
        overlap_line[0] <= FULL_RATE ? 1'b1 : overlap_choice; dslot_line[0] <= frame_slot;
        for (int i = 1; i < 4; i++) begin
            first_line[i] <= first_line[i-1]; final_line[i] <= final_line[i-1]; length_line[i] <= length_line[i-1];
            overlap_line[i] <= overlap_line[i-1]; dslot_line[i] <= dslot_line[i-1];
        end
    end

    // clip guarantee: a windowed span lies inside the datagram
    always_comb if (reset_n && broadcast && !FULL_RATE) assume (first_choice <= final_choice && final_choice < length);
    always_comb if (FULL_RATE) assume (length >= 11'd8);
    always_comb assume (length <= 11'(MAX_LENGTH));

    // ASSEMBLER
    logic queue_request, queue_slot, queue_grant, header_request, header_slot, header_grant;
    logic [7:0] queue_address, queue_byte_mask, header_address;
    logic [63:0] queue_data, header_data;
    logic [1:0] assembly_complete;
    logic [10:0] subframe_length [2];

    // Grant withheld only by the assembler's own Ethernet header writes (of either slot, which is
    // wider than the buffers' per-slot arbitration).
    assign header_grant = header_request;
    assign queue_grant = queue_request && !(header_request && (!SLOT_GRANT || header_slot == queue_slot));

    ring_assembler u_assembler (
        .clk (clk), .reset_n (reset_n), .control_enable (enable_choice),
        .frame_valid (frame_line[3]), .frame_slot (frame_slot_line[3]),
        .verdict_valid (verdict_line[4]), .verdict_slot (verdict_slot_line[4]),
        .descriptor_valid (hdr_line[3]), .descriptor_overlap (overlap_line[3]), .descriptor_slot (dslot_line[3]),
        .descriptor_cmd (2'b10), .descriptor_index (8'd0), .descriptor_address (32'd0),
        .descriptor_length (length_line[3]), .descriptor_first (first_line[3]), .descriptor_final (final_line[3]),
        .data_valid (beat_line[4]), .data (64'd0), .data_last (last_line[4]),
        .queue_request (queue_request), .queue_slot (queue_slot), .queue_address (queue_address),
        .queue_data (queue_data), .queue_byte_mask (queue_byte_mask), .queue_grant (queue_grant),
        .header_request (header_request), .header_slot (header_slot), .header_address (header_address),
        .header_data (header_data), .header_grant (header_grant),
        .assembly_complete (assembly_complete), .subframe_length (subframe_length), .almost_full (af)
    );

    always_comb if (reset_n && FULL_RATE) assert (!af);
endmodule

// LEVEL AND DESCRIPTOR BOUNDS
module queue_bound_check (
    input logic       clk,
    input logic       reset_n,
    input logic [4:0] level_kept,
    input logic       queue_pop,
    input logic [2:0] descriptor_count
);
    assert property (@(posedge clk) disable iff (!reset_n) (level_kept - 5'(queue_pop)) <= 5'(`LEVEL_BOUND));
    assert property (@(posedge clk) disable iff (!reset_n) descriptor_count <= 3'(`DESCRIPTOR_BOUND));
endmodule

bind ring_assembler queue_bound_check u_bound_check (
    .clk              (clk),
    .reset_n          (reset_n),
    .level_kept       (level_kept),
    .queue_pop        (queue_pop),
    .descriptor_count (descriptor_count)
);
