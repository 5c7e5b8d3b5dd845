// Merge: reads held frames in slot order, overlays returned data and counters, recomputes the FCS.
module brc_merge (
    input  logic         clk,
    input  logic         reset_n,
    input  logic         scan_mode,

    // frame verdicts from the parser
    input  logic         verdict_valid,
    input  logic         verdict_slot,
    input  logic         verdict_good,
    input  logic [10:0]  verdict_length,

    // slot status of the ring engines, ring n slot s at bit 2n+s
    input  logic [7:0]   ring_done,
    input  logic [7:0]   ring_ok,

    // merge read requests and responses, ring n at bits 64n+63:64n
    output logic         mr_valid,
    output logic         mr_slot,
    output logic [7:0]   mr_word,
    input  logic [255:0] rr_data,
    input  logic [255:0] rr_mask,
    output logic         sl_release,
    output logic         sl_release_slot,

    // holding buffer reads
    output logic         read_valid,
    output logic         read_slot,
    output logic [7:0]   read_address,
    input  logic [63:0]  read_data_0,
    input  logic [63:0]  read_data_1,

    // trunk transmit port
    output logic [63:0]  trunk_tx_tdata,
    output logic [7:0]   trunk_tx_tkeep,
    output logic         trunk_tx_tlast,
    output logic         trunk_tx_tvalid,
    input  logic         trunk_tx_tready,

    output logic         count_tx_frame
);

    // Control travelling with every issued word
    typedef struct packed {
        logic       slot;
        logic [7:0] word;
        logic       first;
        logic       last;
        logic       crc_include;
        logic       fcs_word;
        logic       fcs_next;
        logic [2:0] shift;
        logic [7:0] keep;
        logic [3:0] ok;
    } control_t;

    // SLOT STATE
    logic [1:0]  slot_known;
    logic [1:0]  slot_good;
    logic [10:0] slot_length [2];
    logic [7:0]  done_q;
    logic [7:0]  ok_q;

    // ISSUE STAGE
    logic        current_slot;
    logic        issuing;
    logic [7:0]  issue_word;
    logic [7:0]  frame_last_word;
    logic [7:0]  frame_fcs_word;
    logic [2:0]  frame_shift;
    logic [7:0]  frame_keep;
    logic [3:0]  frame_ok;
    logic        all_done;
    logic        start;
    logic        discard;
    logic        issue;
    logic        space_available;
    logic        last_in_flight;
    logic [10:0] length;
    logic [3:0]  current_ok;
    logic [2:0]  last_lanes;

    control_t    control [9];
    logic [8:0]  control_valid;

    always_comb begin
        for (int ring = 0; ring < 4; ring++) begin
            current_ok[ring] = ok_q[2*ring + int'(current_slot)];
        end
    end

    assign all_done = done_q[0 + int'(current_slot)] && done_q[2 + int'(current_slot)] && done_q[4 + int'(current_slot)] && done_q[6 + int'(current_slot)];
    assign last_in_flight = |(control_valid[4:0] & {control[4].last, control[3].last, control[2].last, control[1].last, control[0].last});
    assign start = !issuing && slot_known[current_slot] && all_done && slot_good[current_slot];

    // A bad frame waits until no good frame's release is in flight, so the two never meet
    assign discard = !issuing && slot_known[current_slot] && all_done && !slot_good[current_slot] && !last_in_flight;
    assign issue = issuing && space_available;
    assign length = slot_length[current_slot];
    assign last_lanes = length[2:0];

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            slot_known <= 2'b00;
            slot_good <= 2'b00;
            done_q <= 8'd0;
            ok_q <= 8'd0;
            current_slot <= 1'b0;
            issuing <= 1'b0;
            issue_word <= 8'd0;
        end else begin
            done_q <= ring_done;
            ok_q <= ring_ok;

            if (verdict_valid) begin
                slot_known[verdict_slot] <= 1'b1;
                slot_good[verdict_slot] <= verdict_good;
            end

            if (start) begin
                issuing <= 1'b1;
                issue_word <= 8'd0;
                slot_known[current_slot] <= 1'b0;
            end else if (discard) begin
                slot_known[current_slot] <= 1'b0;
                current_slot <= !current_slot;
            end else if (issue) begin
                issue_word <= issue_word + 8'd1;
                if (issue_word == frame_last_word) begin
                    issuing <= 1'b0;
                    current_slot <= !current_slot;
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        if (verdict_valid) begin
            slot_length[verdict_slot] <= verdict_length;
        end
        if (start) begin
            frame_last_word <= 8'((length - 11'd1) >> 3);
            frame_fcs_word <= 8'((length - 11'd5) >> 3);
            frame_shift <= 3'(11'd4 - length);
            frame_keep <= (last_lanes == 3'd0) ? 8'hFF : 8'((9'd1 << last_lanes) - 9'd1);
            frame_ok <= current_ok;
        end
    end

    // READ PIPELINE CONTROL
    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            control_valid <= 9'd0;
        end else begin
            control_valid <= {control_valid[7:0], issue};
        end
    end

    always_ff @(posedge clk) begin
        if (issue) begin
            control[0].slot <= current_slot;
            control[0].word <= issue_word;
            control[0].first <= (issue_word == 8'd0);
            control[0].last <= (issue_word == frame_last_word);
            control[0].crc_include <= (issue_word <= frame_fcs_word);
            control[0].fcs_word <= (issue_word == frame_fcs_word);
            control[0].fcs_next <= (issue_word == frame_fcs_word + 8'd1);
            control[0].shift <= frame_shift;
            control[0].keep <= (issue_word == frame_last_word) ? frame_keep : 8'hFF;
            control[0].ok <= frame_ok;
        end
        for (int stage = 1; stage < 9; stage++) begin
            control[stage] <= control[stage-1];
        end
    end

    // Edge 0: the issue register drives every ring engine
    assign mr_valid = control_valid[0];
    assign mr_slot = control[0].slot;
    assign mr_word = control[0].word;

    // The holding buffer read leaves with the ring read. Its data registers capture at edge 3, one edge early,
    // so that the slot select gets its own stage and the long route from the buffers stays out of the adders.
    assign read_valid = control_valid[0];
    assign read_slot = control[0].slot;
    assign read_address = control[0].word;

    // Edge 5: the slot is released once its last word is in the merge input registers
    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            sl_release <= 1'b0;
            sl_release_slot <= 1'b0;
        end else begin
            sl_release <= (control_valid[4] && control[4].last) || discard;
            sl_release_slot <= (control_valid[4] && control[4].last) ? control[4].slot : current_slot;
        end
    end

    // MASK QUARTER SELECTS (edge 3)
    // Each ring's mask quarter is picked by a one-hot select of its own, registered beside control[3] with the
    // ring's ok folded in, because the two word bits fanned out to all 64 selects through eight buffers. The
    // ok keeps the four copies apart in synthesis, and a ring that is not ok returns an empty mask.
    logic [3:0] quarter_select [4];

    always_ff @(posedge clk) begin
        for (int ring = 0; ring < 4; ring++) begin
            for (int quarter = 0; quarter < 4; quarter++) begin
                quarter_select[ring][quarter] <= control[2].ok[ring] && (control[2].word[1:0] == 2'(quarter));
            end
        end
    end

    // MERGE INPUT REGISTERS (edge 4)
    logic [63:0] returned_data [4];
    logic [15:0] returned_mask [4];
    logic [63:0] held;

    always_ff @(posedge clk) begin
        held <= control[3].slot ? read_data_1 : read_data_0;
        for (int ring = 0; ring < 4; ring++) begin
            returned_data[ring] <= rr_data[64*ring +: 64];
            returned_mask[ring] <= (rr_mask[64*ring +: 16] & {16{quarter_select[ring][0]}})
                                 | (rr_mask[64*ring + 16 +: 16] & {16{quarter_select[ring][1]}})
                                 | (rr_mask[64*ring + 32 +: 16] & {16{quarter_select[ring][2]}})
                                 | (rr_mask[64*ring + 48 +: 16] & {16{quarter_select[ring][3]}});
        end
    end

    // LANE SELECT AND COUNTER SUMS (edge 5)
    // Each lane's counter sum is registered with its carry out, and the carry from the lane below is added in
    // the next stage, so the two adds of a split counter never share a cycle.
    logic [7:0]  counter_lane;
    logic [10:0] lane_sum [8];
    logic [63:0] lane_data;
    logic [63:0] m5_data;
    logic [23:0] m5_carry;
    logic [7:0]  m5_counter;

    always_comb begin
        for (int lane = 0; lane < 8; lane++) begin
            logic       selected;
            logic [7:0] lane_byte;
            logic [7:0] increment [4];
            counter_lane[lane] = 1'b0;
            selected = 1'b0;
            lane_byte = held[8*lane +: 8];
            for (int ring = 0; ring < 4; ring++) begin
                increment[ring] = 8'h00;
                if (returned_mask[ring][8 + lane]) begin
                    counter_lane[lane] = 1'b1;
                    increment[ring] = returned_data[ring][8*lane +: 8];
                end
            end

            // one adder tree for the held byte and the four increments
            lane_sum[lane] = 11'(held[8*lane +: 8]) + 11'(increment[0]) + 11'(increment[1]) + 11'(increment[2]) + 11'(increment[3]);

            // lowest-numbered ring wins
            for (int ring = 3; ring >= 0; ring--) begin
                if (returned_mask[ring][lane]) begin
                    selected = 1'b1;
                    lane_byte = returned_data[ring][8*lane +: 8];
                end
            end

            if (counter_lane[lane]) begin
                lane_data[8*lane +: 8] = lane_sum[lane][7:0];
            end else if (selected) begin
                lane_data[8*lane +: 8] = lane_byte;
            end else begin
                lane_data[8*lane +: 8] = held[8*lane +: 8];
            end
        end
    end

    always_ff @(posedge clk) begin
        m5_data <= lane_data;
        m5_counter <= counter_lane;
        for (int lane = 0; lane < 8; lane++) begin
            m5_carry[3*lane +: 3] <= lane_sum[lane][10:8];
        end
    end

    // COUNTER CARRY (edge 6)
    logic [7:0]  counter_high;
    logic [2:0]  carry_in [8];
    logic [63:0] merged;
    logic        carry_pending;
    logic [2:0]  carry_value;

    always_comb begin
        for (int lane = 0; lane < 8; lane++) begin
            if (lane == 0) begin
                counter_high[lane] = m5_counter[lane] && carry_pending && !control[5].first;
                carry_in[lane] = carry_value;
            end else begin
                counter_high[lane] = m5_counter[lane] && m5_counter[lane-1];
                carry_in[lane] = m5_carry[3*(lane-1) +: 3];
            end
            if (counter_high[lane]) begin
                merged[8*lane +: 8] = m5_data[8*lane +: 8] + 8'(carry_in[lane]);
            end else begin
                merged[8*lane +: 8] = m5_data[8*lane +: 8];
            end
        end
    end

    // A counter whose low byte is in lane 7 carries into lane 0 of the next word
    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            carry_pending <= 1'b0;
            carry_value <= 3'd0;
        end else if (control_valid[5]) begin
            carry_pending <= m5_counter[7] && !counter_high[7];
            carry_value <= m5_carry[21 +: 3];
        end
    end

    // BYTE ALIGNMENT (edge 6)
    // The CRC runs over the frame shifted up by enough zero bytes that its last byte ends a word.
    logic [63:0] m6_data;
    logic [63:0] shifted;
    logic [63:0] m6_shifted;

    // The shift is decoded a stage early, so each byte lane is a plain AND-OR of eight bytes
    logic [7:0] take_current;
    logic [7:0] take_previous;

    always_ff @(posedge clk) begin
        for (int shift = 0; shift < 8; shift++) begin
            take_current[shift] <= (control[4].shift == 3'(shift));
            take_previous[shift] <= (control[4].shift == 3'(shift)) && !control[4].first;
        end
    end

    // Lane l takes byte l - shift of this word, or byte l + 8 - shift of the word before
    always_comb begin
        for (int lane = 0; lane < 8; lane++) begin
            logic [7:0] lane_byte;
            lane_byte = 8'h00;
            for (int shift = 0; shift < 8; shift++) begin
                if (shift <= lane) begin
                    lane_byte = lane_byte | (merged[8*(lane - shift) +: 8] & {8{take_current[shift]}});
                end else begin
                    lane_byte = lane_byte | (m6_data[8*(lane + 8 - shift) +: 8] & {8{take_previous[shift]}});
                end
            end
            shifted[8*lane +: 8] = lane_byte;
        end
    end

    // The word before stays here through gaps in the issue, for the shift of the next word
    always_ff @(posedge clk) begin
        if (control_valid[5]) begin
            m6_data <= merged;
        end
    end

    // The aligned word is registered ahead of the CRC, because the carry add, the alignment and the CRC's XOR
    // trees together are too long for one cycle at the slow aged corner.
    always_ff @(posedge clk) begin
        if (control_valid[5]) begin
            m6_shifted <= shifted;
        end
    end

    // CRC DATA TERM (edge 7)
    // The CRC is split by linearity into a term of the held state and a term of the aligned word. The word's
    // term is registered here, because its XOR tree, the state's XOR and the FCS insertion together were 1.8 ns
    // too long for one cycle at the slow aged corner in the routed top t18. The word itself waits beside it.
    logic [31:0] data_term;
    logic [31:0] m7_data_term;
    logic [63:0] m7_word;

    brc_crc32_word u_crc_data (
        .state_in  (32'd0),
        .data      (m6_shifted),
        .state_out (data_term)
    );

    always_ff @(posedge clk) begin
        if (control_valid[6]) begin
            m7_data_term <= data_term;
            m7_word <= m6_data;
        end
    end

    // CRC STATE (edge 8)
    // A frame's first word takes a constant in place of the state's term. The constant is the standard start
    // value advanced over 8 - shift zero bytes. The state's term (the state advanced over one word of zeros) is
    // registered beside the state itself, computed from the next state, so that the FCS insertion behind
    // crc_next sees one XOR and no tree (t20 at global route: m7 to m8_data 0.8 ns short with the tree in the
    // path). Neither term is selected at edge 8: when a frame's first word reaches edge 7, the state's term is
    // cleared and the start term holds the constant, and otherwise the start term is zero, so crc_next is the
    // XOR of three registers. A select by control[7].first drove 32 bits through four buffers ahead of the tree
    // (release 1.4's worst path at the top, -0.302 ns at slow aged).
    logic [31:0] crc_state;
    logic [31:0] state_term;
    logic [31:0] next_state_term;
    logic [31:0] start_term;
    logic [31:0] crc_next;

    // The start constant and every lane's output select are decoded from the control of edge 6 and registered
    // beside control[7], which they follow exactly, since the control moves every cycle. At edge 8 the FCS
    // bytes then pass one AND-OR to m8_data, with no shift decode, lane position add or compare in the path
    // (release 1.1: control[7].shift into m8_data, -0.768 ns at slow aged, 3.3 ns of logic).
    function automatic logic [31:0] start_constant(logic [2:0] shift);
        case (shift)
            3'd1: start_constant = 32'h6293_2081;
            3'd2: start_constant = 32'h4E3D_5E5C;
            3'd3: start_constant = 32'h39DD_08E2;
            3'd4: start_constant = 32'hDEBB_20E3;
            3'd5: start_constant = 32'h00BE_26ED;
            3'd6: start_constant = 32'hBE26_ED00;
            3'd7: start_constant = 32'h2DFD_1072;
            default: start_constant = 32'h9ADD_2096;
        endcase
    endfunction

    logic [3:0] take_fcs [8];    // lane takes byte k of the FCS computed in this cycle
    logic [3:0] take_held [8];   // lane takes byte k of the FCS held in crc_state
    logic [7:0] take_word;       // lane keeps its byte of the word
    logic [3:0] next_take_fcs [8];
    logic [3:0] next_take_held [8];
    logic [7:0] next_take_word;

    always_comb begin
        for (int lane = 0; lane < 8; lane++) begin
            logic [3:0] position;
            position = 4'(lane) + 4'(control[6].shift);
            for (int k = 0; k < 4; k++) begin
                next_take_fcs[lane][k] = control[6].keep[lane] && control[6].fcs_word && (position == 4'(8 + k));
                next_take_held[lane][k] = control[6].keep[lane] && control[6].fcs_next && (position == 4'(k));
            end
            next_take_word[lane] = control[6].keep[lane]
                && !(control[6].fcs_word && (position >= 4'd8) && (position < 4'd12))
                && !(control[6].fcs_next && (position < 4'd4));
        end
    end

    always_ff @(posedge clk) begin
        start_term <= (control_valid[6] && control[6].first) ? start_constant(control[6].shift) : 32'd0;
        take_fcs <= next_take_fcs;
        take_held <= next_take_held;
        take_word <= next_take_word;
    end

    assign crc_next = m7_data_term ^ start_term ^ state_term;

    brc_crc32_word u_crc_state (
        .state_in  (crc_next),
        .data      (64'd0),
        .state_out (next_state_term)
    );

    always_ff @(posedge clk) begin
        if (control_valid[7] && control[7].crc_include) begin
            crc_state <= crc_next;
        end
        if (control_valid[6] && control[6].first) begin
            state_term <= 32'd0;
        end else if (control_valid[7] && control[7].crc_include) begin
            state_term <= next_state_term;
        end
    end

    // OUTPUT SELECTION (edge 8)
    // The FCS word takes its FCS bytes from the CRC computed in the same cycle. The word after it takes the rest
    // from crc_state, which by then holds the CRC up to the FCS word, because no later word of the frame counts.
    logic [31:0] fcs_current;
    logic [31:0] fcs_held;
    logic [63:0] output_data;
    logic [63:0] m8_data;

    assign fcs_current = ~crc_next;
    assign fcs_held = ~crc_state;

    always_comb begin
        for (int lane = 0; lane < 8; lane++) begin
            logic [7:0] lane_byte;
            lane_byte = m7_word[8*lane +: 8] & {8{take_word[lane]}};
            for (int k = 0; k < 4; k++) begin
                lane_byte = lane_byte | (fcs_current[8*k +: 8] & {8{take_fcs[lane][k]}})
                                      | (fcs_held[8*k +: 8] & {8{take_held[lane][k]}});
            end
            output_data[8*lane +: 8] = lane_byte;
        end
    end

    always_ff @(posedge clk) begin
        if (control_valid[7]) begin
            m8_data <= output_data;
        end
    end

    // TRUNK OUTPUT QUEUE (edge 9 at its head)
    // Ten entries and the port register give eleven credits, one for each cycle that a read holds its credit
    // from issue to the pop, so the merge keeps one word a cycle with the neighbour always ready.
    brc_output_queue #(
        .WIDTH   (73),
        .ENTRIES (10)
    ) u_output_queue (
        .clk             (clk),
        .reset_n         (reset_n),
        .scan_mode       (scan_mode),
        .reserve         (issue),
        .space_available (space_available),
        .push_valid      (control_valid[8]),
        .push_data       ({control[8].last, control[8].keep, m8_data}),
        .out_valid       (trunk_tx_tvalid),
        .out_data        ({trunk_tx_tlast, trunk_tx_tkeep, trunk_tx_tdata}),
        .out_ready       (trunk_tx_tready),
        .sent_last       (count_tx_frame)
    );

    // ASSERTIONS
    logic in_reset;

    assign in_reset = !reset_n;

    // Edge 0 issue, 3 holding buffer data, 4 merge input, 5 lane select and counter sums, 6 carry and byte
    // alignment, 7 CRC data term, 8 CRC state and output selection, 9 output register; the queue adds nothing
    // when empty.
    // A property that reads n edges back is judged only when reset_n was high at each of them: a core reset
    // clears the state that the older edges describe.
    read_reaches_queue_in_eight_edges: assert property (@(posedge clk) disable iff (in_reset)
        &{$past(reset_n, 1), $past(reset_n, 2), $past(reset_n, 3), $past(reset_n, 4), $past(reset_n, 5), $past(reset_n, 6), $past(reset_n, 7), $past(reset_n, 8)} |->
        control_valid[8] == $past(mr_valid, 8));

    logic lone_read;

    assign lone_read = mr_valid && !trunk_tx_tvalid && (control_valid[8:1] == 8'd0);

    read_reaches_output_register_in_nine_edges: assert property (@(posedge clk) disable iff (in_reset)
        (&{$past(reset_n, 1), $past(reset_n, 2), $past(reset_n, 3), $past(reset_n, 4), $past(reset_n, 5), $past(reset_n, 6), $past(reset_n, 7), $past(reset_n, 8), $past(reset_n, 9)} && $past(lone_read, 9)) |-> (trunk_tx_tvalid && (trunk_tx_tdata == $past(m8_data, 1))));

    one_word_per_cycle_issue: assert property (@(posedge clk) disable iff (in_reset)
        (issuing && space_available) |=> (mr_valid && (mr_word == $past(issue_word))));

    release_after_last_word: assert property (@(posedge clk) disable iff (in_reset)
        (control_valid[4] && control[4].last) |=> (sl_release && (sl_release_slot == $past(control[4].slot))));

    slot_done_before_merge: assert property (@(posedge clk) disable iff (in_reset)
        start |-> all_done);

endmodule
