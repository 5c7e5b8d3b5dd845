// Transmit and return buffers of both slots with their port arbitration, input stages and internal read registers.
module ring_buffers (
    input  logic        clk,
    input  logic        reset_n,
    input  logic        scan_mode,

    // merge reads, never delayed
    input  logic        merge_valid,
    input  logic        merge_slot,
    input  logic [7:0]  merge_word,
    output logic [63:0] return_read_data [2],
    output logic [63:0] transmit_read_data [2],

    // transmit buffer users, highest priority first
    input  logic        tx_request,
    input  logic        tx_slot,
    input  logic [7:0]  tx_address,
    output logic        tx_grant,
    output logic        tx_valid,
    output logic [63:0] tx_data,

    input  logic        mask_request,
    input  logic        mask_slot,
    input  logic [7:0]  mask_address,
    input  logic [63:0] mask_data,
    output logic        mask_grant,

    input  logic        header_request,
    input  logic        header_slot,
    input  logic [7:0]  header_address,
    input  logic [63:0] header_data,
    output logic        header_grant,

    input  logic        queue_request,
    input  logic        queue_slot,
    input  logic [7:0]  queue_address,
    input  logic [63:0] queue_data,
    input  logic [7:0]  queue_byte_mask,
    output logic        queue_grant,

    // return buffer users, highest priority first
    input  logic        piece_read_request,
    input  logic        piece_read_slot,
    input  logic [7:0]  piece_read_address,
    output logic        piece_read_grant,
    output logic        piece_read_valid,
    output logic [63:0] piece_read_data,

    input  logic        data_request,
    input  logic        data_slot,
    input  logic [7:0]  data_address,
    input  logic [63:0] data_data,
    input  logic [7:0]  data_byte_mask,
    output logic        data_grant,

    input  logic        piece_write_valid,
    input  logic        piece_write_slot,
    input  logic [6:0]  piece_write_number,
    input  logic [21:0] piece_write_value
);

    logic [1:0] tx_grant_slot;
    logic [1:0] mask_grant_slot;
    logic [1:0] header_grant_slot;
    logic [1:0] queue_grant_slot;
    logic [1:0] piece_read_grant_slot;
    logic [1:0] data_grant_slot;
    logic [1:0] piece_write_grant_slot;
    logic [1:0] tx_issue_slot;
    logic [1:0] piece_issue_slot;

    // Every access other than a merge read is granted into a register stage at the SRAM pins and
    // reaches the SRAM in the next cycle, so that the write data and mask leave a flop with no logic
    // after it. A merge read cannot wait: it takes the SRAM port directly, and a staged access that
    // meets it holds for a cycle.
    for (genvar slot = 0; slot < 2; slot++) begin : g_slot
        logic        merge_hit;
        logic        tx_hit;
        logic        mask_hit;
        logic        header_hit;
        logic        queue_hit;
        logic        piece_read_hit;
        logic        data_hit;
        logic        piece_write_hit;
        logic        transmit_enable;
        logic        transmit_write;
        logic [7:0]  transmit_address;
        logic [63:0] transmit_mask;
        logic        return_enable;
        logic        return_write;
        logic [7:0]  return_address;
        logic [63:0] return_mask;

        assign merge_hit = merge_valid & (merge_slot == slot);
        assign tx_hit = tx_request & (tx_slot == slot);
        assign mask_hit = mask_request & (mask_slot == slot);
        assign header_hit = header_request & (header_slot == slot);
        assign queue_hit = queue_request & (queue_slot == slot);
        assign piece_read_hit = piece_read_request & (piece_read_slot == slot);
        assign data_hit = data_request & (data_slot == slot);
        assign piece_write_hit = piece_write_valid & (piece_write_slot == slot);

        // TRANSMIT BUFFER STAGE
        logic        transmit_pending;
        logic        transmit_free;
        logic        transmit_stage_read;
        logic        transmit_stage_write;
        logic [7:0]  transmit_stage_address;
        logic [63:0] transmit_stage_data;
        logic [7:0]  transmit_stage_mask;

        assign transmit_free = ~transmit_pending | ~merge_hit;
        assign tx_grant_slot[slot] = tx_hit & transmit_free;
        assign mask_grant_slot[slot] = mask_hit & ~tx_hit & transmit_free;
        assign header_grant_slot[slot] = header_hit & ~tx_hit & ~mask_hit & transmit_free;
        assign queue_grant_slot[slot] = queue_hit & ~tx_hit & ~mask_hit & ~header_hit & transmit_free;
        assign tx_issue_slot[slot] = transmit_pending & transmit_stage_read & ~merge_hit;

        always_ff @(posedge clk or negedge reset_n) begin
            if (!reset_n) begin
                transmit_pending <= 1'b0;
                transmit_stage_read <= 1'b0;
                transmit_stage_write <= 1'b0;
            end else if (transmit_free) begin
                transmit_pending <= tx_hit | mask_hit | header_hit | queue_hit;
                transmit_stage_read <= tx_hit;
                transmit_stage_write <= ~tx_hit;
            end
        end

        // The stage loads through clock gates. As a load enable, transmit_free would select every stage bit,
        // and it follows the merge request from the pins, which is the latest signal in the channel.
        logic transmit_address_clock;
        logic transmit_data_clock;

        brc_clock_gate u_transmit_address_gate (
            .clk       (clk),
            .enable    (transmit_free),
            .scan_mode (scan_mode),
            .gated_clk (transmit_address_clock)
        );

        brc_clock_gate u_transmit_data_gate (
            .clk       (clk),
            .enable    (transmit_free & ~tx_hit),
            .scan_mode (scan_mode),
            .gated_clk (transmit_data_clock)
        );

        always_ff @(posedge transmit_address_clock) begin
            if (tx_hit) begin
                transmit_stage_address <= tx_address;
            end else if (mask_hit) begin
                transmit_stage_address <= mask_address;
            end else if (header_hit) begin
                transmit_stage_address <= header_address;
            end else begin
                transmit_stage_address <= queue_address;
            end
        end

        always_ff @(posedge transmit_data_clock) begin
            if (mask_hit) begin
                transmit_stage_data <= mask_data;
                transmit_stage_mask <= '1;
            end else if (header_hit) begin
                transmit_stage_data <= header_data;
                transmit_stage_mask <= '1;
            end else begin
                transmit_stage_data <= queue_data;
                transmit_stage_mask <= queue_byte_mask;
            end
        end

        // TRANSMIT BUFFER PORT
        assign transmit_enable = merge_hit | transmit_pending;
        assign transmit_write = transmit_stage_write & ~merge_hit;
        assign transmit_address = merge_hit ? {2'b11, merge_word[7:2]} : transmit_stage_address;

        always_comb begin
            for (int lane = 0; lane < 8; lane++) begin
                transmit_mask[lane*8 +: 8] = {8{transmit_stage_mask[lane]}};
            end
        end

        // The merge read must reach both buffers of its slot in the cycle after its request register.
        assert property (@(posedge clk) disable iff (!reset_n)
            !merge_hit || (transmit_enable && !transmit_write && transmit_address == {2'b11, merge_word[7:2]}))
            else $error("merge read of the transmit buffer delayed");

        brc_sram_256x64 u_transmit (
            .clk        (clk),
            .enable     (transmit_enable),
            .write      (transmit_write),
            .address    (transmit_address),
            .write_data (transmit_stage_data),
            .write_mask (transmit_mask),
            .read_data  (transmit_read_data[slot])
        );

        // RETURN BUFFER STAGE
        logic        return_pending;
        logic        return_free;
        logic        return_stage_read;
        logic        return_stage_write;
        logic [7:0]  return_stage_address;
        logic [63:0] return_stage_data;
        logic [7:0]  return_stage_mask;

        assign return_free = ~return_pending | ~merge_hit;
        assign piece_read_grant_slot[slot] = piece_read_hit & return_free;
        assign data_grant_slot[slot] = data_hit & ~piece_read_hit & return_free;
        assign piece_write_grant_slot[slot] = piece_write_hit & ~piece_read_hit & ~data_hit & return_free;
        assign piece_issue_slot[slot] = return_pending & return_stage_read & ~merge_hit;

        always_ff @(posedge clk or negedge reset_n) begin
            if (!reset_n) begin
                return_pending <= 1'b0;
                return_stage_read <= 1'b0;
                return_stage_write <= 1'b0;
            end else if (return_free) begin
                return_pending <= piece_read_hit | data_hit | piece_write_hit;
                return_stage_read <= piece_read_hit;
                return_stage_write <= ~piece_read_hit;
            end
        end

        logic return_address_clock;
        logic return_data_clock;

        brc_clock_gate u_return_address_gate (
            .clk       (clk),
            .enable    (return_free),
            .scan_mode (scan_mode),
            .gated_clk (return_address_clock)
        );

        brc_clock_gate u_return_data_gate (
            .clk       (clk),
            .enable    (return_free & ~piece_read_hit),
            .scan_mode (scan_mode),
            .gated_clk (return_data_clock)
        );

        always_ff @(posedge return_address_clock) begin
            if (piece_read_hit) begin
                return_stage_address <= piece_read_address;
            end else if (data_hit) begin
                return_stage_address <= data_address;
            end else begin
                return_stage_address <= {2'b11, piece_write_number[6:1]};
            end
        end

        always_ff @(posedge return_data_clock) begin
            if (data_hit) begin
                return_stage_data <= data_data;
                return_stage_mask <= data_byte_mask;
            end else begin
                return_stage_data <= {10'b0, piece_write_value, 10'b0, piece_write_value};
                return_stage_mask <= piece_write_number[0] ? 8'hF0 : 8'h0F;
            end
        end

        // RETURN BUFFER PORT
        assign return_enable = merge_hit | return_pending;
        assign return_write = return_stage_write & ~merge_hit;
        assign return_address = merge_hit ? merge_word : return_stage_address;

        always_comb begin
            for (int lane = 0; lane < 8; lane++) begin
                return_mask[lane*8 +: 8] = {8{return_stage_mask[lane]}};
            end
        end

        assert property (@(posedge clk) disable iff (!reset_n)
            !merge_hit || (return_enable && !return_write && return_address == merge_word))
            else $error("merge read of the return buffer delayed");

        brc_sram_256x64 u_return (
            .clk        (clk),
            .enable     (return_enable),
            .write      (return_write),
            .address    (return_address),
            .write_data (return_stage_data),
            .write_mask (return_mask),
            .read_data  (return_read_data[slot])
        );
    end

    assign tx_grant = |tx_grant_slot;
    assign mask_grant = |mask_grant_slot;
    assign header_grant = |header_grant_slot;
    assign queue_grant = |queue_grant_slot;
    assign piece_read_grant = |piece_read_grant_slot;
    assign data_grant = |data_grant_slot;

    // INTERNAL READ REGISTERS
    // Only the slot select sits between the buffer pins and these registers. They share the core clock
    // with the registers that launch their select, so that a zero-delay simulation sees no race.
    // The piece table word is used only in the cycle of piece_read_valid, so it needs no load enable.
    logic tx_capture;
    logic tx_capture_slot;
    logic piece_capture;
    logic piece_capture_slot;

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            tx_capture <= 1'b0;
            tx_capture_slot <= 1'b0;
            tx_valid <= 1'b0;
            piece_capture <= 1'b0;
            piece_capture_slot <= 1'b0;
            piece_read_valid <= 1'b0;
        end else begin
            tx_capture <= |tx_issue_slot;
            tx_capture_slot <= tx_issue_slot[1];
            tx_valid <= tx_capture;
            piece_capture <= |piece_issue_slot;
            piece_capture_slot <= piece_issue_slot[1];
            piece_read_valid <= piece_capture;
        end
    end

    always_ff @(posedge clk) begin
        if (tx_capture) begin
            tx_data <= tx_capture_slot ? transmit_read_data[1] : transmit_read_data[0];
        end
    end

    always_ff @(posedge clk) begin
        piece_read_data <= piece_capture_slot ? return_read_data[1] : return_read_data[0];
    end

    // CHECKS
    assert property (@(posedge clk) disable iff (!reset_n) !piece_write_valid || (|piece_write_grant_slot))
        else $error("piece table write lost");

endmodule
