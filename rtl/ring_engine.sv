// Ring engine: clips trunk datagrams to the ring's windows, runs the sub-frame round trip and answers merge reads.
module ring_engine #(
    parameter int WINDOWS = 8
) (
    input  logic        clk,
    input  logic        rst_n,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic        scan_en,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic        scan_mode,
    input  logic [7:0]  scan_in,
    output logic [7:0]  scan_out,

    input  logic        bc_frame_valid,
    input  logic        bc_frame_slot,
    input  logic        bc_hdr_valid,
    input  logic        bc_hdr_slot,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [7:0]  bc_hdr_cmd,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic [7:0]  bc_hdr_index,
    input  logic [31:0] bc_hdr_address,
    input  logic [10:0] bc_hdr_length,
    input  logic [10:0] bc_hdr_offset,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [6:0]  bc_hdr_number,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic        bc_data_valid,
    input  logic [63:0] bc_data,
    input  logic        bc_data_last,
    input  logic        bc_verdict_valid,
    input  logic        bc_verdict_slot,
    input  logic        bc_verdict_good,
    input  logic [10:0] bc_verdict_length,

    input  logic        mr_valid,
    input  logic        mr_slot,
    input  logic [7:0]  mr_word,
    output logic [63:0] rr_data,
    output logic [63:0] rr_mask,

    output logic [1:0]  sl_done,
    output logic [1:0]  sl_ok,
    input  logic        sl_release,
    input  logic        sl_release_slot,
    output logic        sl_almost_full,

    input  logic        cfg_valid,
    input  logic        cfg_write,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [8:0]  cfg_address,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic [31:0] cfg_wdata,
    output logic        cfg_ready,
    output logic [31:0] cfg_rdata,
    output logic        cfg_error,

    output logic [7:0]  seg_tx_tdata,
    output logic        seg_tx_tvalid,
    output logic        seg_tx_tlast,
    input  logic        seg_tx_tready,
    input  logic [7:0]  seg_rx_tdata,
    input  logic        seg_rx_tvalid,
    input  logic        seg_rx_tlast,
    input  logic        seg_rx_tuser,
    output logic        seg_rx_tready
);

    // The flow stitches the scan chains between these ports.
    assign scan_out = scan_in;

    // RESET STAGE
    logic reset_stage;
    /* verilator lint_off SYNCASYNCNET */
    logic reset_n;
    /* verilator lint_on SYNCASYNCNET */

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reset_stage <= 1'b0;
        end else begin
            reset_stage <= 1'b1;
        end
    end

    // The port input also asserts the reset directly, because the stage may start up high and is
    // only cleared at its first clock edge while rst_n is already low.
    assign reset_n = scan_mode ? rst_n : reset_stage & rst_n;

    // The stage alone releases the reset: when rst_n rises, the stage is still low, so the AND holds the reset.
    // The constraints rely on this and time rst_n only into the stage.
    reset_released_by_stage: assert property (@(posedge clk) disable iff (scan_mode)
        $rose(rst_n) |-> !reset_n);

    // The functional SDC gives scan_en five core periods, which holds because the enable stays low while
    // scan_mode is low.
    scan_enable_low_in_function: assert property (@(posedge clk) !scan_mode |-> !scan_en)
        else $error("scan_en high in functional operation");

    // INPUT REGISTERS
    logic        frame_valid;
    logic        frame_slot;
    logic        header_valid;
    logic        header_slot;
    logic [1:0]  header_cmd;      // LRD, LWR and LRW differ in the low two bits
    logic [7:0]  header_index;
    logic [31:0] header_address;
    logic [10:0] header_length;
    logic [10:0] header_offset;
    logic        data_valid;
    logic [63:0] data;
    logic        data_last;
    logic        verdict_valid;
    logic        verdict_slot;
    logic        verdict_good;
    logic [10:0] verdict_length;
    logic        release_valid;
    logic        release_slot;
    logic        access_valid;
    logic        access_write;
    logic [8:2]  access_address;
    logic [31:0] access_wdata;
    logic        tx_ready;
    logic        rx_valid;
    logic [7:0]  rx_data;
    logic        rx_last;
    logic        rx_user;

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            frame_valid <= 1'b0;
            header_valid <= 1'b0;
            data_valid <= 1'b0;
            verdict_valid <= 1'b0;
            release_valid <= 1'b0;
            access_valid <= 1'b0;
            tx_ready <= 1'b0;
            rx_valid <= 1'b0;
        end else begin
            frame_valid <= bc_frame_valid;
            header_valid <= bc_hdr_valid;
            data_valid <= bc_data_valid;
            verdict_valid <= bc_verdict_valid;
            release_valid <= sl_release;
            access_valid <= cfg_valid;
            tx_ready <= seg_tx_tready;
            rx_valid <= seg_rx_tvalid;
        end
    end

    // The write data is held until the next access, so that the table takes it in the cycle after the write
    // and the clip ranks a written window start in the cycle after that.
    always_ff @(posedge clk) begin
        if (cfg_valid) begin
            access_wdata <= cfg_wdata;
        end
    end

    // The header fields load only with a header, so that the clip can use them for two stages.
    always_ff @(posedge clk) begin
        if (bc_hdr_valid) begin
            header_slot <= bc_hdr_slot;
            header_cmd <= bc_hdr_cmd[1:0];
            header_index <= bc_hdr_index;
            header_address <= bc_hdr_address;
            header_length <= bc_hdr_length;
            header_offset <= bc_hdr_offset;
        end
    end

    always_ff @(posedge clk) begin
        frame_slot <= bc_frame_slot;
        data <= bc_data;
        data_last <= bc_data_last;
        verdict_slot <= bc_verdict_slot;
        verdict_good <= bc_verdict_good;
        verdict_length <= bc_verdict_length;
        release_slot <= sl_release_slot;
        access_write <= cfg_write;
        access_address <= cfg_address[8:2];
        rx_data <= seg_rx_tdata;
        rx_last <= seg_rx_tlast;
        rx_user <= seg_rx_tuser;
    end

    // CONFIGURATION
    logic               control_enable;
    logic [23:0]        watchdog_limit;
    logic [31:0]        window_start [WINDOWS];
    logic [WINDOWS-1:0] window_usable;
    logic [32:0]        window_end [WINDOWS];
    logic [WINDOWS-1:0] window_start_write;
    logic [WINDOWS-1:0] window_end_write;
    logic [1:0]         slot_in_use;
    logic [1:0]         slot_enable;
    logic               hold_active;
    logic               event_tx_frame;
    logic               event_rx_frame;
    logic               event_rx_fcs_error;
    logic               event_rx_tag_error;
    logic               event_rx_length_error;
    logic [1:0]         event_lost;

    ring_config #(
        .WINDOWS (WINDOWS)
    ) u_config (
        .clk                   (clk),
        .reset_n               (reset_n),
        .scan_mode             (scan_mode),
        .access_valid          (access_valid),
        .access_write          (access_write),
        .access_address        (access_address),
        .access_wdata          (access_wdata),
        .response_ready        (cfg_ready),
        .response_rdata        (cfg_rdata),
        .response_error        (cfg_error),
        .slot_in_use           (slot_in_use),
        .slot_enable           (slot_enable),
        .hold_active           (hold_active),
        .event_tx_frame        (event_tx_frame),
        .event_rx_frame        (event_rx_frame),
        .event_rx_fcs_error    (event_rx_fcs_error),
        .event_rx_tag_error    (event_rx_tag_error),
        .event_rx_length_error (event_rx_length_error),
        .event_lost            (event_lost),
        .control_enable        (control_enable),
        .watchdog_limit        (watchdog_limit),
        .window_start          (window_start),
        .window_usable         (window_usable),
        .window_end            (window_end),
        .window_start_write    (window_start_write),
        .window_end_write      (window_end_write)
    );

    // CLIP
    logic        compare_valid;
    logic        range_valid;
    logic        descriptor_valid;
    logic        descriptor_overlap;
    logic        descriptor_slot;
    logic [1:0]  descriptor_cmd;
    logic [7:0]  descriptor_index;
    logic [31:0] descriptor_address;
    logic [10:0] descriptor_length;
    logic [10:0] descriptor_first;
    logic [10:0] descriptor_final;
    logic        piece_write_valid;
    logic        piece_write_slot;
    logic [6:0]  piece_write_number;
    logic [21:0] piece_write_value;
    logic [7:0]  piece_count [2];

    ring_clip #(
        .WINDOWS (WINDOWS)
    ) u_clip (
        .clk                (clk),
        .reset_n            (reset_n),
        .window_start       (window_start),
        .window_usable      (window_usable),
        .window_end         (window_end),
        .window_start_write (window_start_write),
        .window_end_write   (window_end_write),
        .write_data         (access_wdata),
        .frame_valid        (frame_valid),
        .frame_slot         (frame_slot),
        .slot_enable        (slot_enable),
        .header_valid       (header_valid),
        .header_slot        (header_slot),
        .header_cmd         (header_cmd),
        .header_index       (header_index),
        .header_address     (header_address),
        .header_length      (header_length),
        .header_offset      (header_offset),
        .compare_valid      (compare_valid),
        .range_valid        (range_valid),
        .descriptor_valid   (descriptor_valid),
        .descriptor_overlap (descriptor_overlap),
        .descriptor_slot    (descriptor_slot),
        .descriptor_cmd     (descriptor_cmd),
        .descriptor_index   (descriptor_index),
        .descriptor_address (descriptor_address),
        .descriptor_length  (descriptor_length),
        .descriptor_first   (descriptor_first),
        .descriptor_final   (descriptor_final),
        .piece_valid        (piece_write_valid),
        .piece_slot         (piece_write_slot),
        .piece_number       (piece_write_number),
        .piece_value        (piece_write_value),
        .piece_count        (piece_count)
    );

    // The write data must still be held two cycles after a window start write, when the clip ranks it: a new
    // access comes only after the response to the last one
    assert property (@(posedge clk) disable iff (!reset_n) !(&{$past(reset_n, 1), $past(reset_n, 2)} && cfg_valid && (access_valid || $past(access_valid) || $past(access_valid, 2))))
        else $error("register access before the response to the last one");

    // Only logical commands are broadcast
    assert property (@(posedge clk) disable iff (!reset_n) !bc_hdr_valid || bc_hdr_cmd == 8'h0A || bc_hdr_cmd == 8'h0B || bc_hdr_cmd == 8'h0C)
        else $error("broadcast header with a command other than LRD, LWR or LRW");

    // HEADER TO DESCRIPTOR TIMING
    // A check that reads two edges back is judged only when reset_n was high at both.
    // Header registered at edge 1, window compare at edge 2, clipped range at edge 3, descriptor
    // written into the assembler's queue at edge 4.
    assert property (@(posedge clk) disable iff (!reset_n) !$past(header_valid) || compare_valid)
        else $error("window compare is not at edge 2");
    assert property (@(posedge clk) disable iff (!reset_n) !(&{$past(reset_n, 1), $past(reset_n, 2)} && $past(header_valid, 2)) || range_valid)
        else $error("clipped range is not at edge 3");
    assert property (@(posedge clk) disable iff (!reset_n) !(&{$past(reset_n, 1), $past(reset_n, 2)} && $past(header_valid, 2)) || descriptor_valid)
        else $error("descriptor is not written at edge 4");

    // ASSEMBLER
    logic        queue_request;
    logic        queue_slot;
    logic [7:0]  queue_address;
    logic [63:0] queue_data;
    logic [7:0]  queue_byte_mask;
    logic        queue_grant;
    logic        header_request;
    logic        header_write_slot;
    logic [7:0]  header_address_write;
    logic [63:0] header_data;
    logic        header_grant;
    logic [1:0]  assembly_complete;
    logic [10:0] subframe_length [2];

    ring_assembler u_assembler (
        .clk                (clk),
        .reset_n            (reset_n),
        .control_enable     (control_enable),
        .frame_valid        (frame_valid),
        .frame_slot         (frame_slot),
        .verdict_valid      (verdict_valid),
        .verdict_slot       (verdict_slot),
        .descriptor_valid   (descriptor_valid),
        .descriptor_overlap (descriptor_overlap),
        .descriptor_slot    (descriptor_slot),
        .descriptor_cmd     (descriptor_cmd),
        .descriptor_index   (descriptor_index),
        .descriptor_address (descriptor_address),
        .descriptor_length  (descriptor_length),
        .descriptor_first   (descriptor_first),
        .descriptor_final   (descriptor_final),
        .data_valid         (data_valid),
        .data               (data),
        .data_last          (data_last),
        .queue_request      (queue_request),
        .queue_slot         (queue_slot),
        .queue_address      (queue_address),
        .queue_data         (queue_data),
        .queue_byte_mask    (queue_byte_mask),
        .queue_grant        (queue_grant),
        .header_request     (header_request),
        .header_slot        (header_write_slot),
        .header_address     (header_address_write),
        .header_data        (header_data),
        .header_grant       (header_grant),
        .assembly_complete  (assembly_complete),
        .subframe_length    (subframe_length),
        .almost_full        (sl_almost_full)
    );

    // SLOTS
    logic        tx_request;
    logic        tx_request_slot;
    logic        tx_started;
    logic        tx_busy;
    logic        tx_slot;
    logic        tx_finished;
    logic        rx_accepted;
    logic        rx_accepted_slot;
    logic [1:0]  rx_complete;
    logic [1:0]  rx_busy;
    logic [1:0]  expired;
    logic [1:0]  watchdog_start;
    logic [1:0]  watchdog_stop;
    logic [1:0]  slot_waiting;
    logic [10:0] trunk_length [2];

    ring_slots u_slots (
        .clk               (clk),
        .reset_n           (reset_n),
        .control_enable    (control_enable),
        .hold_active       (hold_active),
        .frame_valid       (frame_valid),
        .frame_slot        (frame_slot),
        .verdict_valid     (verdict_valid),
        .verdict_slot      (verdict_slot),
        .verdict_good      (verdict_good),
        .verdict_length    (verdict_length),
        .release_valid     (release_valid),
        .release_slot      (release_slot),
        .piece_count       (piece_count),
        .assembly_complete (assembly_complete),
        .tx_request        (tx_request),
        .tx_request_slot   (tx_request_slot),
        .tx_started        (tx_started),
        .tx_busy           (tx_busy),
        .tx_slot           (tx_slot),
        .rx_accepted       (rx_accepted),
        .rx_accepted_slot  (rx_accepted_slot),
        .rx_complete       (rx_complete),
        .rx_busy           (rx_busy),
        .expired           (expired),
        .watchdog_start    (watchdog_start),
        .watchdog_stop     (watchdog_stop),
        .slot_in_use       (slot_in_use),
        .slot_enable       (slot_enable),
        .slot_waiting      (slot_waiting),
        .trunk_length      (trunk_length),
        .event_lost        (event_lost),
        .done              (sl_done),
        .ok                (sl_ok)
    );

    ring_watchdog u_watchdog (
        .clk         (clk),
        .reset_n     (reset_n),
        .limit       (watchdog_limit),
        .start       (watchdog_start),
        .stop        (watchdog_stop),
        .expired     (expired),
        .hold_active (hold_active)
    );

    // TRANSMITTER
    logic        tx_read_request;
    logic        tx_read_slot;
    logic [7:0]  tx_read_address;
    logic        tx_read_grant;
    logic        tx_read_valid;
    logic [63:0] tx_read_data;
    logic [7:0]  sequence_sent [2];
    logic [10:0] length_sent [2];

    ring_transmitter u_transmitter (
        .clk             (clk),
        .reset_n         (reset_n),
        .start_request   (tx_request),
        .start_slot      (tx_request_slot),
        .subframe_length (subframe_length),
        .expired         (expired),
        .read_request    (tx_read_request),
        .read_slot       (tx_read_slot),
        .read_address    (tx_read_address),
        .read_grant      (tx_read_grant),
        .read_valid      (tx_read_valid),
        .read_data       (tx_read_data),
        .ready           (tx_ready),
        .tx_data         (seg_tx_tdata),
        .tx_valid        (seg_tx_tvalid),
        .tx_last         (seg_tx_tlast),
        .busy            (tx_busy),
        .slot            (tx_slot),
        .started         (tx_started),
        .finished        (tx_finished),
        .sequence_sent   (sequence_sent),
        .length_sent     (length_sent)
    );

    assign event_tx_frame = tx_finished;

    // RECEIVER
    logic        piece_read_request;
    logic        piece_read_slot;
    logic [7:0]  piece_read_address;
    logic        piece_read_grant;
    logic        piece_read_valid;
    logic [63:0] piece_read_data;
    logic        data_request;
    logic        data_slot;
    logic [7:0]  data_address;
    logic [63:0] data_data;
    logic [7:0]  data_byte_mask;
    logic        data_grant;
    logic        mask_request;
    logic        mask_slot;
    logic [7:0]  mask_address;
    logic [63:0] mask_data;
    logic        mask_grant;

    ring_receiver #(
        .WINDOWS (WINDOWS)
    ) u_receiver (
        .clk                (clk),
        .reset_n            (reset_n),
        .rx_valid           (rx_valid),
        .rx_data            (rx_data),
        .rx_last            (rx_last),
        .rx_user            (rx_user),
        .rx_ready           (seg_rx_tready),
        .window_start       (window_start),
        .window_usable      (window_usable),
        .window_end         (window_end),
        .slot_waiting       (slot_waiting),
        .sequence_sent      (sequence_sent),
        .length_sent        (length_sent),
        .trunk_length       (trunk_length),
        .hold_active        (hold_active),
        .piece_request      (piece_read_request),
        .piece_slot         (piece_read_slot),
        .piece_address      (piece_read_address),
        .piece_grant        (piece_read_grant),
        .piece_valid        (piece_read_valid),
        .piece_data         (piece_read_data),
        .data_request       (data_request),
        .data_slot          (data_slot),
        .data_address       (data_address),
        .data_data          (data_data),
        .data_byte_mask     (data_byte_mask),
        .data_grant         (data_grant),
        .mask_request       (mask_request),
        .mask_slot          (mask_slot),
        .mask_address       (mask_address),
        .mask_data          (mask_data),
        .mask_grant         (mask_grant),
        .accepted           (rx_accepted),
        .accepted_slot      (rx_accepted_slot),
        .complete           (rx_complete),
        .busy               (rx_busy),
        .event_frame        (event_rx_frame),
        .event_fcs_error    (event_rx_fcs_error),
        .event_tag_error    (event_rx_tag_error),
        .event_length_error (event_rx_length_error)
    );

    // MERGE READ PORT AND BUFFERS
    logic        merge_valid;
    logic        merge_slot;
    logic [7:0]  merge_word;
    logic [63:0] return_read_data [2];
    logic [63:0] transmit_read_data [2];

    ring_merge_port u_merge_port (
        .clk                (clk),
        .reset_n            (reset_n),
        .mr_valid           (mr_valid),
        .mr_slot            (mr_slot),
        .mr_word            (mr_word),
        .merge_valid        (merge_valid),
        .merge_slot         (merge_slot),
        .merge_word         (merge_word),
        .return_read_data   (return_read_data),
        .transmit_read_data (transmit_read_data),
        .rr_data            (rr_data),
        .rr_mask            (rr_mask)
    );

    ring_buffers u_buffers (
        .clk                (clk),
        .reset_n            (reset_n),
        .scan_mode          (scan_mode),
        .merge_valid        (merge_valid),
        .merge_slot         (merge_slot),
        .merge_word         (merge_word),
        .return_read_data   (return_read_data),
        .transmit_read_data (transmit_read_data),
        .tx_request         (tx_read_request),
        .tx_slot            (tx_read_slot),
        .tx_address         (tx_read_address),
        .tx_grant           (tx_read_grant),
        .tx_valid           (tx_read_valid),
        .tx_data            (tx_read_data),
        .mask_request       (mask_request),
        .mask_slot          (mask_slot),
        .mask_address       (mask_address),
        .mask_data          (mask_data),
        .mask_grant         (mask_grant),
        .header_request     (header_request),
        .header_slot        (header_write_slot),
        .header_address     (header_address_write),
        .header_data        (header_data),
        .header_grant       (header_grant),
        .queue_request      (queue_request),
        .queue_slot         (queue_slot),
        .queue_address      (queue_address),
        .queue_data         (queue_data),
        .queue_byte_mask    (queue_byte_mask),
        .queue_grant        (queue_grant),
        .piece_read_request (piece_read_request),
        .piece_read_slot    (piece_read_slot),
        .piece_read_address (piece_read_address),
        .piece_read_grant   (piece_read_grant),
        .piece_read_valid   (piece_read_valid),
        .piece_read_data    (piece_read_data),
        .data_request       (data_request),
        .data_slot          (data_slot),
        .data_address       (data_address),
        .data_data          (data_data),
        .data_byte_mask     (data_byte_mask),
        .data_grant         (data_grant),
        .piece_write_valid  (piece_write_valid),
        .piece_write_slot   (piece_write_slot),
        .piece_write_number (piece_write_number),
        .piece_write_value  (piece_write_value)
    );

endmodule
