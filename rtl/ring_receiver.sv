// Segment receiver: return checks, byte writes at trunk word and lane, lane masks and error counts.
module ring_receiver #(
    parameter int WINDOWS = 16
) (
    input  logic               clk,
    input  logic               reset_n,

    input  logic               rx_valid,
    input  logic [7:0]         rx_data,
    input  logic               rx_last,
    input  logic               rx_user,
    output logic               rx_ready,

    input  logic [31:0]        window_start [WINDOWS],
    input  logic [WINDOWS-1:0] window_usable,
    input  logic [32:0]        window_end [WINDOWS],

    input  logic [1:0]         slot_waiting,
    input  logic [7:0]         sequence_sent [2],
    input  logic [10:0]        length_sent [2],
    input  logic [10:0]        trunk_length [2],
    input  logic               hold_active,

    output logic               piece_request,
    output logic               piece_slot,
    output logic [7:0]         piece_address,
    input  logic               piece_grant,
    input  logic               piece_valid,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [63:0]        piece_data,
    /* verilator lint_on UNUSEDSIGNAL */

    output logic               data_request,
    output logic               data_slot,
    output logic [7:0]         data_address,
    output logic [63:0]        data_data,
    output logic [7:0]         data_byte_mask,
    input  logic               data_grant,

    output logic               mask_request,
    output logic               mask_slot,
    output logic [7:0]         mask_address,
    output logic [63:0]        mask_data,
    input  logic               mask_grant,

    output logic               accepted,
    output logic               accepted_slot,
    output logic [1:0]         complete,
    output logic [1:0]         busy,

    output logic               event_frame,
    output logic               event_fcs_error,
    output logic               event_tag_error,
    output logic               event_length_error
);

    localparam logic [31:0] CRC_RESIDUE = 32'hDEBB_20E3;
    localparam int MASK_DEPTH = 4;
    localparam int DATA_DEPTH = 2;

    typedef enum logic [2:0] {
        REGION_ETHERNET,
        REGION_HEADER,
        REGION_DATA,
        REGION_COUNTER,
        REGION_TAIL
    } region_t;

    typedef struct packed {
        logic        slot;
        logic [5:0]  entry;
        logic [63:0] value;
        logic        has_value;
        logic        final_entry;
        logic        good;
        logic [5:0]  last_entry;
    } mask_t;

    typedef struct packed {
        logic        slot;
        logic [7:0]  word;
        logic [63:0] data;
        logic [7:0]  byte_mask;
    } data_t;

    // STAGE 1: FRAME WALK
    logic [10:0] byte_count;
    logic        frame_active;
    logic        slot_byte_ok;
    logic        frame_slot;
    logic        tag_ok;
    logic [31:0] crc;
    logic [31:0] crc_next;
    region_t     region;
    logic [3:0]  header_byte;
    logic [10:0] datagram_length;
    logic        datagram_more;
    logic [10:0] data_remaining;
    logic        counter_byte;
    logic [6:0]  piece_number;
    logic        piece_upper;
    logic        piece_in_flight;
    logic [10:0] piece_first;
    logic [10:0] piece_counter;
    logic [11:0] trunk_position;
    logic [31:0] logical_address;
    logic        tag_match;
    logic        live_write;
    logic [1:0]  finishing;
    logic [1:0]  live;

    // A slot stays live in the cycle of its acceptance, before it shows as finishing.
    assign live = slot_waiting | finishing | {accepted & accepted_slot, accepted & ~accepted_slot};
    assign tag_match = slot_byte_ok & slot_waiting[frame_slot] & (rx_data == sequence_sent[frame_slot]) & ~hold_active;
    assign live_write = tag_ok & slot_waiting[frame_slot];

    ring_crc32_byte u_crc (
        .crc_in  (crc),
        .data    (rx_data),
        .crc_out (crc_next)
    );

    // WINDOW MEMBERSHIP OF THE NEXT DATA BYTE
    // A sub-frame datagram starts at its first windowed byte, and the address then rises by one a
    // byte, so membership only changes where the address meets a window's start or end.
    logic [WINDOWS-1:0] start_hit;
    logic [WINDOWS-1:0] end_hit;
    logic               first_data;
    logic               previous_member;
    logic               member_next;

    for (genvar w = 0; w < WINDOWS; w++) begin : g_member
        assign start_hit[w] = window_usable[w] & (logical_address == window_start[w]);
        assign end_hit[w] = window_usable[w] & ({1'b0, logical_address} == window_end[w]);
    end

    assign member_next = first_data | (|start_hit) | (previous_member & ~(|end_hit));

    logic        item_valid;
    logic        item_counter;
    logic [7:0]  item_byte;
    logic [11:0] item_position;
    logic        item_member;
    logic        item_slot;
    logic        end_valid;
    logic        end_good;
    logic        end_slot;
    logic        end_writes;
    logic        frame_good;
    logic        fcs_good;
    logic        length_good;

    assign fcs_good = (crc_next == CRC_RESIDUE) & ~rx_user;
    assign length_good = (byte_count + 11'd1) == length_sent[frame_slot];
    assign frame_good = fcs_good & live_write & length_good;

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            byte_count <= '0;
            frame_active <= 1'b0;
            slot_byte_ok <= 1'b0;
            frame_slot <= 1'b0;
            tag_ok <= 1'b0;
            crc <= '1;
            region <= REGION_ETHERNET;
            header_byte <= '0;
            datagram_length <= '0;
            datagram_more <= 1'b0;
            data_remaining <= '0;
            counter_byte <= 1'b0;
            piece_number <= '0;
            piece_upper <= 1'b0;
            piece_request <= 1'b0;
            piece_in_flight <= 1'b0;
            piece_first <= '0;
            piece_counter <= '0;
            trunk_position <= '0;
            logical_address <= '0;
            first_data <= 1'b0;
            previous_member <= 1'b0;
            item_valid <= 1'b0;
            end_valid <= 1'b0;
            end_good <= 1'b0;
            end_writes <= 1'b0;
            end_slot <= 1'b0;
            accepted <= 1'b0;
            accepted_slot <= 1'b0;
            event_frame <= 1'b0;
            event_fcs_error <= 1'b0;
            event_tag_error <= 1'b0;
            event_length_error <= 1'b0;
        end else begin
            item_valid <= 1'b0;
            end_valid <= 1'b0;
            accepted <= 1'b0;
            event_frame <= 1'b0;
            event_fcs_error <= 1'b0;
            event_tag_error <= 1'b0;
            event_length_error <= 1'b0;

            if (piece_request && piece_grant) begin
                piece_request <= 1'b0;
                piece_in_flight <= 1'b1;
            end
            if (piece_valid && piece_in_flight) begin
                piece_in_flight <= 1'b0;
                piece_first <= piece_upper ? piece_data[42:32] : piece_data[10:0];
                piece_counter <= piece_upper ? piece_data[53:43] : piece_data[21:11];
            end

            if (tag_ok && !slot_waiting[frame_slot]) begin
                tag_ok <= 1'b0;
            end

            if (rx_valid) begin
                frame_active <= ~rx_last;
                crc <= rx_last ? 32'hFFFF_FFFF : crc_next;
                if (byte_count != 11'h7FF) begin
                    byte_count <= rx_last ? 11'd0 : byte_count + 11'd1;
                end else if (rx_last) begin
                    byte_count <= 11'd0;
                end

                // tag
                if (byte_count == 11'd10) begin
                    slot_byte_ok <= rx_data[7:1] == 7'b0;
                    frame_slot <= rx_data[0];
                end
                if (byte_count == 11'd11) begin
                    tag_ok <= tag_match;
                end

                // datagram walk
                case (region)
                    REGION_ETHERNET: begin
                        if (byte_count == 11'd15) begin
                            region <= REGION_HEADER;
                            header_byte <= '0;
                            piece_number <= '0;
                        end
                    end
                    REGION_HEADER: begin
                        header_byte <= header_byte + 4'd1;
                        if (header_byte == 4'd0 && live_write) begin
                            piece_request <= 1'b1;
                            piece_upper <= piece_number[0];
                        end
                        case (header_byte)
                            4'd2: logical_address[7:0] <= rx_data;
                            4'd3: logical_address[15:8] <= rx_data;
                            4'd4: logical_address[23:16] <= rx_data;
                            4'd5: logical_address[31:24] <= rx_data;
                            4'd6: datagram_length[7:0] <= rx_data;
                            4'd7: begin
                                datagram_length[10:8] <= rx_data[2:0];
                                datagram_more <= rx_data[7];
                            end
                            default: ;
                        endcase
                        if (header_byte == 4'd9) begin
                            region <= (datagram_length == '0) ? REGION_COUNTER : REGION_DATA;
                            first_data <= 1'b1;
                            data_remaining <= datagram_length;
                            counter_byte <= 1'b0;
                            trunk_position <= {1'b0, piece_first};
                        end
                    end
                    REGION_DATA: begin
                        item_valid <= live_write & ~rx_last;
                        first_data <= 1'b0;
                        previous_member <= member_next;
                        trunk_position <= trunk_position + 12'd1;
                        logical_address <= logical_address + 32'd1;
                        data_remaining <= data_remaining - 11'd1;
                        if (data_remaining == 11'd1) begin
                            region <= REGION_COUNTER;
                        end
                    end
                    REGION_COUNTER: begin
                        item_valid <= live_write & ~rx_last;
                        counter_byte <= 1'b1;
                        if (counter_byte) begin
                            region <= datagram_more ? REGION_HEADER : REGION_TAIL;
                            header_byte <= '0;
                            piece_number <= piece_number + 7'd1;
                        end
                    end
                    default: ;
                endcase

                if (rx_last) begin
                    region <= REGION_ETHERNET;
                    tag_ok <= 1'b0;
                    slot_byte_ok <= 1'b0;
                    end_valid <= 1'b1;
                    end_good <= frame_good;
                    end_writes <= live_write;
                    end_slot <= frame_slot;
                    accepted <= frame_good;
                    accepted_slot <= frame_slot;
                    event_frame <= frame_good;
                    event_fcs_error <= ~fcs_good;
                    event_tag_error <= fcs_good & ~live_write;
                    event_length_error <= fcs_good & live_write & ~length_good;
                end
            end
        end
    end

    assign piece_slot = frame_slot;
    assign piece_address = {2'b11, piece_number[6:1]};

    // Read only in the cycle after a byte, so no load enable
    always_ff @(posedge clk) begin
        item_byte <= rx_data;
        item_counter <= region == REGION_COUNTER;
        item_position <= (region == REGION_COUNTER) ? {1'b0, piece_counter} + {11'b0, counter_byte} : trunk_position;
        item_member <= member_next;
        item_slot <= frame_slot;
    end

    // STAGE 2: WINDOW MEMBERSHIP REGISTERED
    // Writes stop at the trunk frame's end, so that no returned byte can reach the piece table.
    logic               member_valid;
    logic               member_data;
    logic               member_counter;
    logic [7:0]         member_byte;
    logic [10:0]        member_position;
    logic               member_slot;
    logic               member_end;
    logic               member_end_good;
    logic               member_end_writes;
    logic               member_end_slot;


    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            member_valid <= 1'b0;
            member_end <= 1'b0;
            member_end_good <= 1'b0;
            member_end_writes <= 1'b0;
            member_end_slot <= 1'b0;
        end else begin
            member_valid <= item_valid & live[item_slot] & (item_position < {1'b0, trunk_length[item_slot]});
            member_end <= end_valid;
            member_end_good <= end_good;
            member_end_writes <= end_writes;
            member_end_slot <= end_slot;
        end
    end

    always_ff @(posedge clk) begin
        member_data <= ~item_counter & item_member;
        member_counter <= item_counter;
        member_byte <= item_byte;
        member_position <= item_position[10:0];
        member_slot <= item_slot;
    end

    // STAGE 3: WORD COLLECTION AND MASK ACCUMULATION
    logic        collect_valid;
    logic        collect_slot;
    logic [7:0]  collect_word;
    logic [63:0] collect_data;
    logic [7:0]  collect_mask;
    logic [63:0] gather_value;
    logic        collect_continue;
    logic        entry_continue;
    logic        data_push;
    data_t       data_push_entry;
    logic        mask_push;
    mask_t       mask_push_entry;
    logic [5:0]  member_entry;
    logic [63:0] member_bits;
    logic [5:0]  end_trunk_last;

    assign member_entry = member_position[10:5];
    assign end_trunk_last = 6'((trunk_length[member_end_slot] - 11'd1) >> 5);

    always_comb begin
        for (int bit_index = 0; bit_index < 64; bit_index++) begin
            member_bits[bit_index] = (bit_index[5:0] == {member_position[4:3], member_counter, member_position[2:0]}) & (member_data | member_counter);
        end
    end

    // The gathered mask entry belongs to the word being collected.
    assign entry_continue = collect_valid & (member_entry == collect_word[7:2]) & (member_slot == collect_slot);
    assign collect_continue = entry_continue & (member_position[4:3] == collect_word[1:0]);
    assign data_push = collect_valid & ((member_valid & ~collect_continue) | member_end);
    assign data_push_entry = '{slot: collect_slot, word: collect_word, data: collect_data, byte_mask: collect_mask};

    always_comb begin
        mask_push = 1'b0;
        mask_push_entry = '{slot: collect_slot, entry: collect_word[7:2], value: gather_value, has_value: collect_valid, final_entry: 1'b0, good: 1'b0, last_entry: end_trunk_last};
        if (member_end && member_end_writes) begin
            mask_push = 1'b1;
            mask_push_entry.slot = member_end_slot;
            mask_push_entry.final_entry = 1'b1;
            mask_push_entry.good = member_end_good;
        end else if (collect_valid && member_valid && !entry_continue) begin
            mask_push = 1'b1;
        end
    end

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            collect_valid <= 1'b0;
        end else begin
            if (member_end) begin
                collect_valid <= 1'b0;
            end else if (member_valid) begin
                collect_valid <= 1'b1;
            end else if (!live[collect_slot]) begin
                collect_valid <= 1'b0;
            end
        end
    end

    // Lanes are written one at a time; lanes left over from an earlier word are masked off.
    always_ff @(posedge clk) begin
        if (member_valid) begin
            collect_word <= member_position[10:3];
            collect_slot <= member_slot;
            for (int lane = 0; lane < 8; lane++) begin
                if (member_position[2:0] == lane[2:0]) begin
                    collect_data[lane*8 +: 8] <= member_byte;
                    collect_mask[lane] <= 1'b1;
                end else if (!collect_continue) begin
                    collect_mask[lane] <= 1'b0;
                end
            end
            gather_value <= (entry_continue ? gather_value : 64'b0) | member_bits;
        end
    end

    // RETURN BUFFER WRITE QUEUE
    // The read pointer is held in four equal copies, one for each group of the head's fields, because
    // a single pointer drove all 81 selects through eight buffers (3.3 ns at the slow aged corner).
    data_t      data_queue [DATA_DEPTH];
    logic       data_write_pointer;
    logic [3:0] data_read_pointer;
    logic [1:0] data_count;
    data_t      data_head;
    logic       data_pop;
    logic       data_drop;

    assign data_head.slot = data_queue[data_read_pointer[0]].slot;
    assign data_head.word = data_queue[data_read_pointer[1]].word;
    assign data_head.byte_mask = data_queue[data_read_pointer[1]].byte_mask;
    assign data_head.data[31:0] = data_queue[data_read_pointer[2]].data[31:0];
    assign data_head.data[63:32] = data_queue[data_read_pointer[3]].data[63:32];
    assign data_drop = (data_count != '0) & ~live[data_head.slot];
    assign data_request = (data_count != '0) & live[data_head.slot];
    assign data_slot = data_head.slot;
    assign data_address = data_head.word;
    assign data_data = data_head.data;
    assign data_byte_mask = data_head.byte_mask;
    assign data_pop = (data_request & data_grant) | data_drop;

    always_ff @(posedge clk) begin
        if (data_push) begin
            data_queue[data_write_pointer] <= data_push_entry;
        end
    end

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            data_write_pointer <= 1'b0;
            data_read_pointer <= '0;
            data_count <= '0;
        end else begin
            if (data_push) begin
                data_write_pointer <= ~data_write_pointer;
            end
            if (data_pop) begin
                data_read_pointer <= ~data_read_pointer;
            end
            data_count <= data_count + {1'b0, data_push} - {1'b0, data_pop};
        end
    end

    // MASK ENTRY WRITER
    // Entries go into the transmit buffer in order from entry 0, with zeros for entries that got no lane.
    mask_t      mask_queue [MASK_DEPTH];
    logic [1:0] mask_write_pointer;
    logic [1:0] mask_read_pointer;
    logic [2:0] mask_count;
    logic [2:0] mask_count_next;
    mask_t      mask_head;
    logic       mask_head_valid;
    logic       head_value_done;
    logic [5:0] next_entry;
    logic       mask_pop;
    logic       write_value;
    logic       write_zero;
    logic       value_pending;
    logic       value_skip;
    logic       final_done;
    logic       sequence_active;
    logic       sequence_slot;
    logic       stale_sequence;

    // A return cut off by its watchdog pushes no final entry, so the entry count restarts here instead.
    // Nothing is written or skipped in that cycle, because the count is stale.
    assign stale_sequence = sequence_active & ~live[sequence_slot];

    assign mask_head = mask_queue[mask_read_pointer];
    assign mask_head_valid = mask_count != '0;
    assign value_pending = mask_head.has_value & ~head_value_done;
    assign value_skip = ~stale_sequence & mask_head_valid & value_pending & ((mask_head.entry < next_entry) | (mask_head.entry >= 6'd48));

    always_comb begin
        write_value = 1'b0;
        write_zero = 1'b0;
        final_done = 1'b0;
        if (mask_head_valid && live[mask_head.slot] && !stale_sequence) begin
            if (value_pending && !value_skip) begin
                write_value = mask_head.entry == next_entry;
                write_zero = mask_head.entry != next_entry;
            end else if (!value_pending || value_skip) begin
                if (mask_head.final_entry) begin
                    write_zero = next_entry <= mask_head.last_entry;
                    final_done = next_entry > mask_head.last_entry;
                end
            end
        end
    end

    assign mask_request = write_value | write_zero;
    assign mask_slot = mask_head.slot;
    assign mask_address = {2'b11, next_entry};
    assign mask_data = write_value ? mask_head.value : 64'b0;

    always_comb begin
        mask_pop = 1'b0;
        if (mask_head_valid) begin
            if (!live[mask_head.slot]) begin
                mask_pop = 1'b1;
            end else if (stale_sequence) begin
                mask_pop = 1'b0;
            end else if (mask_head.final_entry) begin
                mask_pop = final_done;
            end else if (value_skip || !value_pending) begin
                mask_pop = 1'b1;
            end else begin
                mask_pop = write_value & mask_grant;
            end
        end
    end

    assign mask_count_next = mask_count + {2'b0, mask_push} - {2'b0, mask_pop};

    always_ff @(posedge clk) begin
        if (mask_push) begin
            mask_queue[mask_write_pointer] <= mask_push_entry;
        end
    end

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            mask_write_pointer <= '0;
            mask_read_pointer <= '0;
            mask_count <= '0;
            head_value_done <= 1'b0;
            next_entry <= '0;
            sequence_active <= 1'b0;
            sequence_slot <= 1'b0;
            rx_ready <= 1'b0;
        end else begin
            if (mask_push) begin
                mask_write_pointer <= mask_write_pointer + 2'd1;
            end
            if (mask_pop) begin
                mask_read_pointer <= mask_read_pointer + 2'd1;
            end
            mask_count <= mask_count_next;
            if (mask_pop) begin
                head_value_done <= 1'b0;
            end else if ((write_value && mask_grant) || value_skip) begin
                head_value_done <= 1'b1;
            end
            if (mask_pop && mask_head.final_entry) begin
                next_entry <= '0;
                sequence_active <= 1'b0;
            end else if (stale_sequence) begin
                next_entry <= '0;
                sequence_active <= 1'b0;
            end else if (mask_request && mask_grant) begin
                next_entry <= next_entry + 6'd1;
                sequence_active <= 1'b1;
                sequence_slot <= mask_head.slot;
            end
            // Two more bytes can arrive after ready falls, and each can push one entry. The pop is left
            // out of the count, which keeps the buffer arbitration off this path.
            rx_ready <= (mask_count == 3'd0) | ((mask_count == 3'd1) & ~member_valid & ~member_end);
        end
    end

    // COMPLETION
    logic [1:0] masks_written;

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            finishing <= '0;
            masks_written <= '0;
            complete <= '0;
        end else begin
            complete <= '0;
            for (int slot = 0; slot < 2; slot++) begin
                if (accepted && accepted_slot == slot[0]) begin
                    finishing[slot] <= 1'b1;
                    masks_written[slot] <= 1'b0;
                end else if (finishing[slot]) begin
                    if (final_done && mask_head.good && mask_head.slot == slot[0]) begin
                        masks_written[slot] <= 1'b1;
                    end
                    if (masks_written[slot] && data_count == '0 && !collect_valid) begin
                        finishing[slot] <= 1'b0;
                        masks_written[slot] <= 1'b0;
                        complete[slot] <= 1'b1;
                    end
                end
            end
        end
    end

    always_comb begin
        for (int slot = 0; slot < 2; slot++) begin
            busy[slot] = (frame_active & tag_ok & (frame_slot == slot[0])) | item_valid | end_valid | member_valid | member_end | collect_valid | (data_count != '0) | mask_head_valid | finishing[slot];
        end
    end

    // CHECKS
    assert property (@(posedge clk) disable iff (!reset_n) !data_request || data_address < 8'd192)
        else $error("returned byte written into the piece table");
    assert property (@(posedge clk) disable iff (!reset_n) !(data_push && data_count == 2'(DATA_DEPTH) && !data_pop))
        else $error("return write queue overflow");
    assert property (@(posedge clk) disable iff (!reset_n) data_read_pointer == {4{data_read_pointer[0]}})
        else $error("return write queue read pointer copies differ");
    assert property (@(posedge clk) disable iff (!reset_n) (mask_count_next <= 3'(MASK_DEPTH)))
        else $error("mask queue overflow");

endmodule
