// Sub-frame assembly: realigned beats packed at the sub-frame byte position and queued for the transmit buffer.
module ring_assembler (
    input  logic        clk,
    input  logic        reset_n,
    input  logic        control_enable,

    input  logic        frame_valid,
    input  logic        frame_slot,
    input  logic        verdict_valid,
    input  logic        verdict_slot,

    input  logic        descriptor_valid,
    input  logic        descriptor_overlap,
    input  logic        descriptor_slot,
    input  logic [1:0]  descriptor_cmd,
    input  logic [7:0]  descriptor_index,
    input  logic [31:0] descriptor_address,
    input  logic [10:0] descriptor_length,
    input  logic [10:0] descriptor_first,
    input  logic [10:0] descriptor_final,

    input  logic        data_valid,
    input  logic [63:0] data,
    input  logic        data_last,

    output logic        queue_request,
    output logic        queue_slot,
    output logic [7:0]  queue_address,
    output logic [63:0] queue_data,
    output logic [7:0]  queue_byte_mask,
    input  logic        queue_grant,

    output logic        header_request,
    output logic        header_slot,
    output logic [7:0]  header_address,
    output logic [63:0] header_data,
    input  logic        header_grant,

    output logic [1:0]  assembly_complete,
    output logic [10:0] subframe_length [2],
    output logic        almost_full
);

    localparam int QUEUE_DEPTH = 8;
    // Seven: trunk traffic holds at most six words here (queue, staged and packed, after the write),
    // reached at a frame end behind short datagrams, so a full-rate frame never stops the input.
    localparam int QUEUE_ALMOST_FULL = 7;
    localparam int DESCRIPTOR_DEPTH = 4;
    localparam int DESCRIPTOR_ALMOST_FULL = 3;

    typedef struct packed {
        logic        overlap;
        logic        slot;
        logic [1:0]  cmd;        // low bits of LRD, LWR or LRW
        logic [7:0]  index;
        logic [31:0] address;
        logic [10:0] length;
        logic [10:0] first;
        logic [10:0] final_byte;
    } descriptor_t;

    typedef struct packed {
        logic        slot;
        logic [7:0]  address;
        logic [63:0] data;
        logic [7:0]  byte_mask;
    } write_t;

    // DESCRIPTOR QUEUE
    descriptor_t descriptor_queue [DESCRIPTOR_DEPTH];
    logic [1:0]  descriptor_write_pointer;
    logic [1:0]  descriptor_read_pointer;
    logic [2:0]  descriptor_count;
    logic        descriptor_pop;
    descriptor_t descriptor_in;

    assign descriptor_in = '{
        overlap: descriptor_overlap,
        slot: descriptor_slot,
        cmd: descriptor_cmd,
        index: descriptor_index,
        address: descriptor_address,
        length: descriptor_length,
        first: descriptor_first,
        final_byte: descriptor_final
    };

    always_ff @(posedge clk) begin
        if (descriptor_valid) begin
            descriptor_queue[descriptor_write_pointer] <= descriptor_in;
        end
    end

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            descriptor_write_pointer <= '0;
            descriptor_read_pointer <= '0;
            descriptor_count <= '0;
        end else begin
            if (descriptor_valid) begin
                descriptor_write_pointer <= descriptor_write_pointer + 2'd1;
            end
            if (descriptor_pop) begin
                descriptor_read_pointer <= descriptor_read_pointer + 2'd1;
            end
            descriptor_count <= descriptor_count + {2'b0, descriptor_valid} - {2'b0, descriptor_pop};
        end
    end

    // STAGE 1: BEAT SELECTION
    // The queue head stays the current datagram until its last beat.
    logic        current_active;
    logic [7:0]  beat_index;
    descriptor_t selected;
    logic [7:0]  beat;
    logic        beat_selected;
    logic        insert_header;
    logic [2:0]  lane_low;
    logic [2:0]  lane_high;

    assign selected = descriptor_queue[descriptor_read_pointer];
    assign beat = current_active ? beat_index : 8'd0;
    assign beat_selected = selected.overlap & (beat >= selected.first[10:3]) & (beat <= selected.final_byte[10:3]);
    assign insert_header = beat_selected & (beat == selected.first[10:3]);
    assign lane_low = (beat == selected.first[10:3]) ? selected.first[2:0] : 3'd0;
    assign lane_high = (beat == selected.final_byte[10:3]) ? selected.final_byte[2:0] : 3'd7;
    assign descriptor_pop = data_valid & data_last;

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            current_active <= 1'b0;
            beat_index <= '0;
        end else if (data_valid) begin
            current_active <= ~data_last;
            beat_index <= beat + 8'd1;
        end
    end

    logic        item_data;
    logic        item_header;
    logic        item_final;
    logic        item_final_slot;
    logic        item_slot;
    logic [63:0] item_beat;
    logic [2:0]  item_low;
    logic [2:0]  item_high;
    logic [79:0] item_header_bytes;

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            item_data <= 1'b0;
            item_header <= 1'b0;
            item_final <= 1'b0;
        end else begin
            item_data <= data_valid & beat_selected;
            item_header <= data_valid & insert_header;
            item_final <= verdict_valid;
        end
    end

    // The more bit is set in every sub-frame header here and cleared in the last one by a patch.
    // The command is rebuilt from its low bits: 0x0A, 0x0B and 0x0C.
    // These registers are read only in the cycle after a beat or verdict, so they load every cycle.
    always_ff @(posedge clk) begin
        item_slot <= selected.slot;
        item_beat <= data;
        item_low <= lane_low;
        item_high <= lane_high;
        item_header_bytes <= {16'h0000, 1'b1, 4'b0000, selected.length, selected.address, selected.index, 4'b0000, 1'b1, selected.cmd == 2'b00, selected.cmd};
        item_final_slot <= verdict_slot;
    end

    // STAGE 2: PACKER
    logic [10:0]  position;
    logic [63:0]  open_word;
    logic         frame_started;
    logic [10:0]  more_position;
    logic [2:0]   more_length;
    logic [2:0]   offset;
    logic [4:0]   header_size;
    logic [95:0]  header_block;
    logic [255:0] header_window;
    logic [4:0]   data_shift;
    logic [2:0]   rotate;
    logic [1:0]   base_word;
    logic [63:0]  rotated;
    logic [7:0]   select_mask;
    logic [7:0]   rotated_mask;
    logic [255:0] data_window;
    logic [255:0] window;
    logic [3:0]   data_count;
    logic [4:0]   end_offset;
    logic [2:0]   push_count;
    logic [63:0]  next_open;
    logic         item_any;

    assign offset = position[2:0];
    assign item_any = item_data | item_final;

    always_comb begin
        header_size = 5'd0;
        header_block = '0;
        if (item_header) begin
            if (frame_started) begin
                header_size = 5'd12;
                header_block = {item_header_bytes, 16'h0000};
            end else begin
                header_size = 5'd10;
                header_block = {16'h0000, item_header_bytes};
            end
        end else if (item_final && frame_started) begin
            header_size = 5'd2;
        end
    end

    assign header_window = {160'b0, header_block} << {offset, 3'b000};

    always_comb begin
        for (int lane = 0; lane < 8; lane++) begin
            select_mask[lane] = item_data & (lane[2:0] >= item_low) & (lane[2:0] <= item_high);
        end
    end

    assign data_shift = {2'b0, offset} + header_size + 5'd8 - {2'b0, item_low};
    assign rotate = data_shift[2:0];
    assign base_word = data_shift[4:3];

    always_comb begin
        for (int lane = 0; lane < 8; lane++) begin
            rotated[lane*8 +: 8] = item_beat[((lane - int'(rotate)) & 7)*8 +: 8];
            rotated_mask[lane] = select_mask[(lane - int'(rotate)) & 7];
        end
    end

    always_comb begin
        for (int word = 0; word < 4; word++) begin
            for (int lane = 0; lane < 8; lane++) begin
                logic take;
                take = rotated_mask[lane] & ((((word + 1) == int'(base_word)) & (lane[2:0] >= rotate)) | ((word == int'(base_word)) & (lane[2:0] < rotate)));
                data_window[word*64 + lane*8 +: 8] = take ? rotated[lane*8 +: 8] : 8'h00;
            end
        end
    end

    assign window = header_window | data_window | {192'b0, open_word};
    assign data_count = item_data ? ({1'b0, item_high} - {1'b0, item_low} + 4'd1) : 4'd0;
    assign end_offset = {2'b0, offset} + header_size + {1'b0, data_count};
    assign next_open = window[end_offset[4:3]*64 +: 64];

    always_comb begin
        push_count = {1'b0, end_offset[4:3]};
        if (item_final && frame_started && end_offset[2:0] != 3'd0) begin
            push_count = push_count + 3'd1;
        end
    end

    // PATCHES
    logic        patch_valid;
    logic        patch_slot;
    logic [10:0] patch_length;
    logic [10:0] patch_position;
    logic [2:0]  patch_value;
    logic [1:0]  verdict_done;

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            position <= 11'd16;
            open_word <= '0;
            frame_started <= 1'b0;
            more_position <= '0;
            more_length <= '0;
            patch_valid <= 1'b0;
            patch_slot <= 1'b0;
            patch_length <= '0;
            patch_position <= '0;
            patch_value <= '0;
            subframe_length[0] <= '0;
            subframe_length[1] <= '0;
        end else begin
            patch_valid <= item_final & frame_started;
            if (item_final) begin
                position <= 11'd16;
                open_word <= '0;
                frame_started <= 1'b0;
                patch_slot <= item_final_slot;
                patch_length <= position + 11'd2 - 11'd16;
                patch_position <= more_position;
                patch_value <= more_length;
                subframe_length[item_final_slot] <= frame_started ? position + 11'd2 : 11'd0;
            end else if (item_data) begin
                position <= position + {6'b0, header_size} + {7'b0, data_count};
                open_word <= next_open;
                if (item_header) begin
                    frame_started <= 1'b1;
                    more_position <= position + (frame_started ? 11'd9 : 11'd7);
                    more_length <= item_header_bytes[58:56];
                end
            end
        end
    end

    // PUSH STAGE
    // The packed words are registered before they enter the write queue, so that the rotate and
    // merge above and the queue write fall in different cycles. The slot counts and the almost-full
    // level count the staged words with the queue.
    write_t      push_entry [3];
    logic [2:0]  queue_push;
    write_t      staged [3];
    logic [2:0]  staged_count;
    logic [7:0]  patch_lanes;
    logic [63:0] patch_word;

    assign patch_lanes = 8'b1 << patch_position[2:0];
    assign patch_word = {5'b0, patch_value, 56'b0} >> {~patch_position[2:0], 3'b000};

    always_comb begin
        queue_push = '0;
        for (int entry = 0; entry < 3; entry++) begin
            push_entry[entry] = '{slot: item_slot, address: position[10:3] + entry[7:0], data: window[entry*64 +: 64], byte_mask: 8'hFF};
        end
        if (item_final) begin
            queue_push = push_count;
            for (int entry = 0; entry < 3; entry++) begin
                push_entry[entry].slot = item_final_slot;
            end
        end else if (item_data) begin
            queue_push = push_count;
        end else if (patch_valid) begin
            queue_push = 3'd2;
            push_entry[0] = '{slot: patch_slot, address: 8'd1, data: {8'h10 | {5'b0, patch_length[10:8]}, patch_length[7:0], 48'b0}, byte_mask: 8'hC0};
            push_entry[1] = '{slot: patch_slot, address: patch_position[10:3], data: patch_word, byte_mask: patch_lanes};
        end
    end

    // Read only while counted, so no load enable
    always_ff @(posedge clk) begin
        staged <= push_entry;
    end

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            staged_count <= '0;
        end else begin
            staged_count <= queue_push;
        end
    end

    // WRITE QUEUE
    write_t      queue [QUEUE_DEPTH];
    logic [2:0]  queue_write_pointer;
    logic [2:0]  queue_read_pointer;
    logic [3:0]  queue_count;
    logic [3:0]  queue_count_next;
    logic [3:0]  queue_count_kept;
    logic [4:0]  level_kept;
    logic [3:0]  slot_count [2];
    logic [3:0]  slot_count_kept [2];
    write_t      head;
    logic        queue_pop;

    assign head = queue[queue_read_pointer];
    assign queue_request = queue_count != '0;
    assign queue_slot = head.slot;
    assign queue_address = head.address;
    assign queue_data = head.data;
    assign queue_byte_mask = head.byte_mask;
    assign queue_pop = queue_request & queue_grant;

    // The grant arrives late from the buffer arbitration, so every count is formed with and
    // without the pop and the pop only selects.
    assign queue_count_kept = queue_count + {1'b0, staged_count};
    assign queue_count_next = queue_pop ? queue_count_kept - 4'd1 : queue_count_kept;
    assign level_kept = {1'b0, queue_count_kept} + {2'b0, queue_push};

    always_comb begin
        for (int slot = 0; slot < 2; slot++) begin
            slot_count_kept[slot] = slot_count[slot] + ((push_entry[0].slot == slot[0]) ? {1'b0, queue_push} : 4'd0);
        end
    end

    always_ff @(posedge clk) begin
        for (int entry = 0; entry < 3; entry++) begin
            if (entry < int'(staged_count)) begin
                queue[queue_write_pointer + entry[2:0]] <= staged[entry];
            end
        end
    end

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            queue_write_pointer <= '0;
            queue_read_pointer <= '0;
            queue_count <= '0;
            slot_count[0] <= '0;
            slot_count[1] <= '0;
            almost_full <= 1'b0;
        end else begin
            queue_write_pointer <= queue_write_pointer + staged_count;
            if (queue_pop) begin
                queue_read_pointer <= queue_read_pointer + 3'd1;
            end
            queue_count <= queue_count_next;
            for (int slot = 0; slot < 2; slot++) begin
                if (queue_pop && head.slot == slot[0]) begin
                    slot_count[slot] <= slot_count_kept[slot] - 4'd1;
                end else begin
                    slot_count[slot] <= slot_count_kept[slot];
                end
            end
            if (descriptor_count >= 3'(DESCRIPTOR_ALMOST_FULL)) begin
                almost_full <= 1'b1;
            end else if (queue_pop) begin
                almost_full <= level_kept >= 5'(QUEUE_ALMOST_FULL + 1);
            end else begin
                almost_full <= level_kept >= 5'(QUEUE_ALMOST_FULL);
            end
        end
    end

    // ETHERNET HEADER WORDS
    // Words 0 and 1 are written when the frame starts; the tag bytes are replaced by the transmitter
    // and the EtherCAT length is patched at the end.
    logic header_busy;
    logic header_word;

    assign header_request = header_busy;
    assign header_address = {7'b0, header_word};
    assign header_data = header_word ? {8'h00, 8'h00, 8'hA4, 8'h88, 8'h00, 7'b0, header_slot, 8'h00, 8'h00} : 64'h0002_FFFF_FFFF_FFFF;

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            header_busy <= 1'b0;
            header_word <= 1'b0;
            header_slot <= 1'b0;
        end else if (frame_valid && control_enable) begin
            header_busy <= 1'b1;
            header_word <= 1'b0;
            header_slot <= frame_slot;
        end else if (header_grant) begin
            header_busy <= ~header_word;
            header_word <= 1'b1;
        end
    end

    // COMPLETION
    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            verdict_done <= '0;
        end else begin
            for (int slot = 0; slot < 2; slot++) begin
                if (frame_valid && frame_slot == slot[0]) begin
                    verdict_done[slot] <= 1'b0;
                end else if (item_final && !frame_started && item_final_slot == slot[0]) begin
                    verdict_done[slot] <= 1'b1;
                end else if (patch_valid && patch_slot == slot[0]) begin
                    verdict_done[slot] <= 1'b1;
                end
            end
        end
    end

    always_comb begin
        for (int slot = 0; slot < 2; slot++) begin
            assembly_complete[slot] = verdict_done[slot] & (slot_count[slot] == '0) & ~(header_busy & (header_slot == slot[0]));
        end
    end

    // CHECKS
    assert property (@(posedge clk) disable iff (!reset_n) (queue_count_next <= 4'(QUEUE_DEPTH)))
        else $error("assembler write queue overflow");
    assert property (@(posedge clk) disable iff (!reset_n) (descriptor_count < 3'(DESCRIPTOR_DEPTH)) || !descriptor_valid || descriptor_pop)
        else $error("assembler descriptor queue overflow");
    assert property (@(posedge clk) disable iff (!reset_n) !(data_valid && descriptor_count == '0))
        else $error("beat without descriptor");
    assert property (@(posedge clk) disable iff (!reset_n) !(patch_valid && item_any))
        else $error("beat during sub-frame patches");
    assert property (@(posedge clk) disable iff (!reset_n) !(data_valid && verdict_valid))
        else $error("beat and verdict in one cycle");

endmodule
