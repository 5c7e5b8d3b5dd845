// Merope-BRC branch controller core: trunk parser, holding buffers, four ring engines, merge and register access.
module brc_core (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        pclk,
    input  logic        presetn,

    // trunk
    input  logic [63:0] trunk_rx_tdata,
    input  logic [7:0]  trunk_rx_tkeep,
    input  logic        trunk_rx_tlast,
    input  logic        trunk_rx_tvalid,
    output logic        trunk_rx_tready,
    output logic [63:0] trunk_tx_tdata,
    output logic [7:0]  trunk_tx_tkeep,
    output logic        trunk_tx_tlast,
    output logic        trunk_tx_tvalid,
    input  logic        trunk_tx_tready,

    // segments
    output logic [7:0]  seg0_tx_tdata,
    output logic        seg0_tx_tvalid,
    output logic        seg0_tx_tlast,
    input  logic        seg0_tx_tready,
    input  logic [7:0]  seg0_rx_tdata,
    input  logic        seg0_rx_tvalid,
    input  logic        seg0_rx_tlast,
    input  logic        seg0_rx_tuser,
    output logic        seg0_rx_tready,

    output logic [7:0]  seg1_tx_tdata,
    output logic        seg1_tx_tvalid,
    output logic        seg1_tx_tlast,
    input  logic        seg1_tx_tready,
    input  logic [7:0]  seg1_rx_tdata,
    input  logic        seg1_rx_tvalid,
    input  logic        seg1_rx_tlast,
    input  logic        seg1_rx_tuser,
    output logic        seg1_rx_tready,

    output logic [7:0]  seg2_tx_tdata,
    output logic        seg2_tx_tvalid,
    output logic        seg2_tx_tlast,
    input  logic        seg2_tx_tready,
    input  logic [7:0]  seg2_rx_tdata,
    input  logic        seg2_rx_tvalid,
    input  logic        seg2_rx_tlast,
    input  logic        seg2_rx_tuser,
    output logic        seg2_rx_tready,

    output logic [7:0]  seg3_tx_tdata,
    output logic        seg3_tx_tvalid,
    output logic        seg3_tx_tlast,
    input  logic        seg3_tx_tready,
    input  logic [7:0]  seg3_rx_tdata,
    input  logic        seg3_rx_tvalid,
    input  logic        seg3_rx_tlast,
    input  logic        seg3_rx_tuser,
    output logic        seg3_rx_tready,

    // APB
    input  logic        apb_psel,
    input  logic        apb_penable,
    input  logic        apb_pwrite,
    input  logic [11:0] apb_paddr,
    input  logic [31:0] apb_pwdata,
    output logic [31:0] apb_prdata,
    output logic        apb_pready,
    output logic        apb_pslverr,

    // scan
    input  logic        scan_en,
    input  logic        scan_mode,
    input  logic [37:0] scan_in,
    output logic [37:0] scan_out
);

    // RESETS
    logic core_reset_sync_n;
    logic core_reset_stage;
    logic core_reset_n;
    logic apb_reset_sync_n;
    logic apb_reset_stage;
    logic apb_reset_n;

    brc_reset_sync u_core_reset_sync (
        .clk       (clk),
        .rst_in_n  (rst_n),
        .scan_mode (scan_mode),
        .rst_out_n (core_reset_sync_n)
    );

    // Same single stage as in every ring engine, so the top and the rings leave reset together
    always_ff @(posedge clk or negedge core_reset_sync_n) begin
        if (!core_reset_sync_n) begin
            core_reset_stage <= 1'b0;
        end else begin
            core_reset_stage <= 1'b1;
        end
    end

    // The synchronizer's output also asserts the reset directly, as in every ring engine: the stage may start
    // high and, in a two-state simulation, is cleared only at its first clock edge when the synchronizer's output
    // was already low at power-up (the bench from a random start then ran the top out of reset at edge 0).
    assign core_reset_n = scan_mode ? core_reset_sync_n : core_reset_stage & core_reset_sync_n;

    // The stage alone releases the core reset: when the synchronizer's output rises, the stage is still low, so
    // the AND holds the reset. The constraints rely on this and time the synchronizer's output only into the
    // stage and the partitions.
    core_reset_released_by_stage: assert property (@(posedge clk) disable iff (scan_mode)
        $rose(core_reset_sync_n) |-> !core_reset_n);

    brc_reset_sync u_apb_reset_sync (
        .clk       (pclk),
        .rst_in_n  (presetn),
        .scan_mode (scan_mode),
        .rst_out_n (apb_reset_sync_n)
    );

    // The APB reset is built as the core reset is: a single stage after the synchronizer, which also asserts
    // it directly. presetn itself reaches only the synchronizer, so it crosses into the APB flops through two
    // pclk stages.
    always_ff @(posedge pclk or negedge apb_reset_sync_n) begin
        if (!apb_reset_sync_n) begin
            apb_reset_stage <= 1'b0;
        end else begin
            apb_reset_stage <= 1'b1;
        end
    end

    assign apb_reset_n = scan_mode ? apb_reset_sync_n : apb_reset_stage & apb_reset_sync_n;

    // BROADCAST, MERGE READ AND SLOT STATUS
    logic         bc_frame_valid;
    logic         bc_frame_slot;
    logic         bc_hdr_valid;
    logic         bc_hdr_slot;
    logic [7:0]   bc_hdr_cmd;
    logic [7:0]   bc_hdr_index;
    logic [31:0]  bc_hdr_address;
    logic [10:0]  bc_hdr_length;
    logic [10:0]  bc_hdr_offset;
    logic [6:0]   bc_hdr_number;
    logic         bc_data_valid;
    logic [63:0]  bc_data;
    logic         bc_data_last;
    logic         bc_verdict_valid;
    logic         bc_verdict_slot;
    logic         bc_verdict_good;
    logic [10:0]  bc_verdict_length;
    logic         mr_valid;
    logic         mr_slot;
    logic [7:0]   mr_word;
    logic [255:0] rr_data;
    logic [255:0] rr_mask;
    logic [7:0]   sl_done;
    logic [7:0]   sl_ok;
    logic         sl_release;
    logic         sl_release_slot;
    logic [3:0]   sl_almost_full;
    logic [1:0]   slot_in_use;

    // holding buffers
    logic         write_valid;
    logic         write_slot;
    logic [7:0]   write_address;
    logic [63:0]  write_data;
    logic         read_valid;
    logic         read_slot;
    logic [7:0]   read_address;
    logic [63:0]  read_data_0;
    logic [63:0]  read_data_1;

    // counter events
    logic         count_rx_frame;
    logic         count_fcs_error;
    logic         count_length_error;
    logic         count_malformed;
    logic         count_tx_frame;

    // SLOT REUSE
    logic [1:0]   slot_draining;

    always_ff @(posedge clk or negedge core_reset_n) begin
        if (!core_reset_n) begin
            slot_draining <= 2'b00;
        end else begin
            slot_draining[0] <= sl_done[0] || sl_done[2] || sl_done[4] || sl_done[6];
            slot_draining[1] <= sl_done[1] || sl_done[3] || sl_done[5] || sl_done[7];
        end
    end

    // TRUNK PARSER
    brc_trunk_parser u_parser (
        .clk                (clk),
        .reset_n            (core_reset_n),
        .trunk_rx_tdata     (trunk_rx_tdata),
        .trunk_rx_tkeep     (trunk_rx_tkeep),
        .trunk_rx_tlast     (trunk_rx_tlast),
        .trunk_rx_tvalid    (trunk_rx_tvalid),
        .trunk_rx_tready    (trunk_rx_tready),
        .ring_almost_full   (sl_almost_full),
        .slot_release       (sl_release),
        .slot_release_slot  (sl_release_slot),
        .slot_draining      (slot_draining),
        .slot_in_use        (slot_in_use),
        .write_valid        (write_valid),
        .write_slot         (write_slot),
        .write_address      (write_address),
        .write_data         (write_data),
        .bc_frame_valid     (bc_frame_valid),
        .bc_frame_slot      (bc_frame_slot),
        .bc_hdr_valid       (bc_hdr_valid),
        .bc_hdr_slot        (bc_hdr_slot),
        .bc_hdr_cmd         (bc_hdr_cmd),
        .bc_hdr_index       (bc_hdr_index),
        .bc_hdr_address     (bc_hdr_address),
        .bc_hdr_length      (bc_hdr_length),
        .bc_hdr_offset      (bc_hdr_offset),
        .bc_hdr_number      (bc_hdr_number),
        .bc_data_valid      (bc_data_valid),
        .bc_data            (bc_data),
        .bc_data_last       (bc_data_last),
        .bc_verdict_valid   (bc_verdict_valid),
        .bc_verdict_slot    (bc_verdict_slot),
        .bc_verdict_good    (bc_verdict_good),
        .bc_verdict_length  (bc_verdict_length),
        .count_rx_frame     (count_rx_frame),
        .count_fcs_error    (count_fcs_error),
        .count_length_error (count_length_error),
        .count_malformed    (count_malformed)
    );

    // HOLDING BUFFERS
    brc_holding_buffers u_holding_buffers (
        .clk           (clk),
        .reset_n       (core_reset_n),
        .write_valid   (write_valid),
        .write_slot    (write_slot),
        .write_address (write_address),
        .write_data    (write_data),
        .read_valid    (read_valid),
        .read_slot     (read_slot),
        .read_address  (read_address),
        .read_data_0   (read_data_0),
        .read_data_1   (read_data_1)
    );

    // MERGE
    brc_merge u_merge (
        .clk             (clk),
        .reset_n         (core_reset_n),
        .scan_mode       (scan_mode),
        .verdict_valid   (bc_verdict_valid),
        .verdict_slot    (bc_verdict_slot),
        .verdict_good    (bc_verdict_good),
        .verdict_length  (bc_verdict_length),
        .ring_done       (sl_done),
        .ring_ok         (sl_ok),
        .mr_valid        (mr_valid),
        .mr_slot         (mr_slot),
        .mr_word         (mr_word),
        .rr_data         (rr_data),
        .rr_mask         (rr_mask),
        .sl_release      (sl_release),
        .sl_release_slot (sl_release_slot),
        .read_valid      (read_valid),
        .read_slot       (read_slot),
        .read_address    (read_address),
        .read_data_0     (read_data_0),
        .read_data_1     (read_data_1),
        .trunk_tx_tdata  (trunk_tx_tdata),
        .trunk_tx_tkeep  (trunk_tx_tkeep),
        .trunk_tx_tlast  (trunk_tx_tlast),
        .trunk_tx_tvalid (trunk_tx_tvalid),
        .trunk_tx_tready (trunk_tx_tready),
        .count_tx_frame  (count_tx_frame)
    );

    // REGISTER ACCESS
    logic         request;
    logic         request_write;
    logic [11:2]  request_address;
    logic [31:0]  request_wdata;
    logic         acknowledge;
    logic [31:0]  response_rdata;
    logic         response_error;
    logic [3:0]   cfg_valid;
    logic         cfg_write;
    logic [8:0]   cfg_address;
    logic [31:0]  cfg_wdata;
    logic [3:0]   cfg_ready;
    logic [127:0] cfg_rdata;
    logic [3:0]   cfg_error;
    logic         top_valid;
    logic         top_write;
    logic [5:0]   top_word;
    logic         top_ready;
    logic [31:0]  top_rdata;
    logic         top_error;

    brc_apb_slave u_apb_slave (
        .pclk            (pclk),
        .reset_n         (apb_reset_n),
        .core_reset_n    (core_reset_sync_n),
        .apb_psel        (apb_psel),
        .apb_penable     (apb_penable),
        .apb_pwrite      (apb_pwrite),
        .apb_paddr       (apb_paddr),
        .apb_pwdata      (apb_pwdata),
        .apb_prdata      (apb_prdata),
        .apb_pready      (apb_pready),
        .apb_pslverr     (apb_pslverr),
        .request         (request),
        .request_write   (request_write),
        .request_address (request_address),
        .request_wdata   (request_wdata),
        .acknowledge     (acknowledge),
        .response_rdata  (response_rdata),
        .response_error  (response_error)
    );

    brc_config_bridge u_config_bridge (
        .clk             (clk),
        .reset_n         (core_reset_n),
        .request         (request),
        .request_write   (request_write),
        .request_address (request_address),
        .request_wdata   (request_wdata),
        .acknowledge     (acknowledge),
        .response_rdata  (response_rdata),
        .response_error  (response_error),
        .cfg_valid       (cfg_valid),
        .cfg_write       (cfg_write),
        .cfg_address     (cfg_address),
        .cfg_wdata       (cfg_wdata),
        .cfg_ready       (cfg_ready),
        .cfg_rdata       (cfg_rdata),
        .cfg_error       (cfg_error),
        .top_valid       (top_valid),
        .top_write       (top_write),
        .top_word        (top_word),
        .top_ready       (top_ready),
        .top_rdata       (top_rdata),
        .top_error       (top_error)
    );

    brc_top_registers u_top_registers (
        .clk                (clk),
        .reset_n            (core_reset_n),
        .access_valid       (top_valid),
        .access_write       (top_write),
        .access_word        (top_word),
        .access_ready       (top_ready),
        .access_rdata       (top_rdata),
        .access_error       (top_error),
        .slot_in_use        (slot_in_use),
        .count_rx_frame     (count_rx_frame),
        .count_fcs_error    (count_fcs_error),
        .count_length_error (count_length_error),
        .count_malformed    (count_malformed),
        .count_tx_frame     (count_tx_frame)
    );

    // SEGMENT PORT SLICES
    // Toward the ring engines both directions use ready with one cycle of latency.
    logic [7:0] ring_tx_tdata [4];
    logic [3:0] ring_tx_tvalid;
    logic [3:0] ring_tx_tlast;
    logic [3:0] ring_tx_tready;
    logic [7:0] ring_rx_tdata [4];
    logic [3:0] ring_rx_tvalid;
    logic [3:0] ring_rx_tlast;
    logic [3:0] ring_rx_tuser;
    logic [3:0] ring_rx_tready;

    // segment 0
    brc_stream_slice #(
        .WIDTH          (9),
        .INPUT_LATENCY  (1'b1),
        .OUTPUT_LATENCY (1'b0)
    ) u_seg0_tx_slice (
        .clk       (clk),
        .reset_n   (core_reset_n),
        .in_valid  (ring_tx_tvalid[0]),
        .in_data   ({ring_tx_tlast[0], ring_tx_tdata[0]}),
        .in_ready  (ring_tx_tready[0]),
        .out_valid (seg0_tx_tvalid),
        .out_data  ({seg0_tx_tlast, seg0_tx_tdata}),
        .out_ready (seg0_tx_tready)
    );

    brc_stream_slice #(
        .WIDTH          (10),
        .INPUT_LATENCY  (1'b0),
        .OUTPUT_LATENCY (1'b1)
    ) u_seg0_rx_slice (
        .clk       (clk),
        .reset_n   (core_reset_n),
        .in_valid  (seg0_rx_tvalid),
        .in_data   ({seg0_rx_tuser, seg0_rx_tlast, seg0_rx_tdata}),
        .in_ready  (seg0_rx_tready),
        .out_valid (ring_rx_tvalid[0]),
        .out_data  ({ring_rx_tuser[0], ring_rx_tlast[0], ring_rx_tdata[0]}),
        .out_ready (ring_rx_tready[0])
    );

    // segment 1
    brc_stream_slice #(
        .WIDTH          (9),
        .INPUT_LATENCY  (1'b1),
        .OUTPUT_LATENCY (1'b0)
    ) u_seg1_tx_slice (
        .clk       (clk),
        .reset_n   (core_reset_n),
        .in_valid  (ring_tx_tvalid[1]),
        .in_data   ({ring_tx_tlast[1], ring_tx_tdata[1]}),
        .in_ready  (ring_tx_tready[1]),
        .out_valid (seg1_tx_tvalid),
        .out_data  ({seg1_tx_tlast, seg1_tx_tdata}),
        .out_ready (seg1_tx_tready)
    );

    brc_stream_slice #(
        .WIDTH          (10),
        .INPUT_LATENCY  (1'b0),
        .OUTPUT_LATENCY (1'b1)
    ) u_seg1_rx_slice (
        .clk       (clk),
        .reset_n   (core_reset_n),
        .in_valid  (seg1_rx_tvalid),
        .in_data   ({seg1_rx_tuser, seg1_rx_tlast, seg1_rx_tdata}),
        .in_ready  (seg1_rx_tready),
        .out_valid (ring_rx_tvalid[1]),
        .out_data  ({ring_rx_tuser[1], ring_rx_tlast[1], ring_rx_tdata[1]}),
        .out_ready (ring_rx_tready[1])
    );

    // segment 2
    brc_stream_slice #(
        .WIDTH          (9),
        .INPUT_LATENCY  (1'b1),
        .OUTPUT_LATENCY (1'b0)
    ) u_seg2_tx_slice (
        .clk       (clk),
        .reset_n   (core_reset_n),
        .in_valid  (ring_tx_tvalid[2]),
        .in_data   ({ring_tx_tlast[2], ring_tx_tdata[2]}),
        .in_ready  (ring_tx_tready[2]),
        .out_valid (seg2_tx_tvalid),
        .out_data  ({seg2_tx_tlast, seg2_tx_tdata}),
        .out_ready (seg2_tx_tready)
    );

    brc_stream_slice #(
        .WIDTH          (10),
        .INPUT_LATENCY  (1'b0),
        .OUTPUT_LATENCY (1'b1)
    ) u_seg2_rx_slice (
        .clk       (clk),
        .reset_n   (core_reset_n),
        .in_valid  (seg2_rx_tvalid),
        .in_data   ({seg2_rx_tuser, seg2_rx_tlast, seg2_rx_tdata}),
        .in_ready  (seg2_rx_tready),
        .out_valid (ring_rx_tvalid[2]),
        .out_data  ({ring_rx_tuser[2], ring_rx_tlast[2], ring_rx_tdata[2]}),
        .out_ready (ring_rx_tready[2])
    );

    // segment 3
    brc_stream_slice #(
        .WIDTH          (9),
        .INPUT_LATENCY  (1'b1),
        .OUTPUT_LATENCY (1'b0)
    ) u_seg3_tx_slice (
        .clk       (clk),
        .reset_n   (core_reset_n),
        .in_valid  (ring_tx_tvalid[3]),
        .in_data   ({ring_tx_tlast[3], ring_tx_tdata[3]}),
        .in_ready  (ring_tx_tready[3]),
        .out_valid (seg3_tx_tvalid),
        .out_data  ({seg3_tx_tlast, seg3_tx_tdata}),
        .out_ready (seg3_tx_tready)
    );

    brc_stream_slice #(
        .WIDTH          (10),
        .INPUT_LATENCY  (1'b0),
        .OUTPUT_LATENCY (1'b1)
    ) u_seg3_rx_slice (
        .clk       (clk),
        .reset_n   (core_reset_n),
        .in_valid  (seg3_rx_tvalid),
        .in_data   ({seg3_rx_tuser, seg3_rx_tlast, seg3_rx_tdata}),
        .in_ready  (seg3_rx_tready),
        .out_valid (ring_rx_tvalid[3]),
        .out_data  ({ring_rx_tuser[3], ring_rx_tlast[3], ring_rx_tdata[3]}),
        .out_ready (ring_rx_tready[3])
    );

    // RING ENGINES
    logic [7:0] ring_scan_out [4];

    ring_engine u_ring0 (
        .clk               (clk),
        .rst_n             (core_reset_sync_n),
        .scan_en           (scan_en),
        .scan_mode         (scan_mode),
        .scan_in           (scan_in[7:0]),
        .scan_out          (ring_scan_out[0]),
        .bc_frame_valid    (bc_frame_valid),
        .bc_frame_slot     (bc_frame_slot),
        .bc_hdr_valid      (bc_hdr_valid),
        .bc_hdr_slot       (bc_hdr_slot),
        .bc_hdr_cmd        (bc_hdr_cmd),
        .bc_hdr_index      (bc_hdr_index),
        .bc_hdr_address    (bc_hdr_address),
        .bc_hdr_length     (bc_hdr_length),
        .bc_hdr_offset     (bc_hdr_offset),
        .bc_hdr_number     (bc_hdr_number),
        .bc_data_valid     (bc_data_valid),
        .bc_data           (bc_data),
        .bc_data_last      (bc_data_last),
        .bc_verdict_valid  (bc_verdict_valid),
        .bc_verdict_slot   (bc_verdict_slot),
        .bc_verdict_good   (bc_verdict_good),
        .bc_verdict_length (bc_verdict_length),
        .mr_valid          (mr_valid),
        .mr_slot           (mr_slot),
        .mr_word           (mr_word),
        .rr_data           (rr_data[63:0]),
        .rr_mask           (rr_mask[63:0]),
        .sl_done           (sl_done[1:0]),
        .sl_ok             (sl_ok[1:0]),
        .sl_release        (sl_release),
        .sl_release_slot   (sl_release_slot),
        .sl_almost_full    (sl_almost_full[0]),
        .cfg_valid         (cfg_valid[0]),
        .cfg_write         (cfg_write),
        .cfg_address       (cfg_address),
        .cfg_wdata         (cfg_wdata),
        .cfg_ready         (cfg_ready[0]),
        .cfg_rdata         (cfg_rdata[31:0]),
        .cfg_error         (cfg_error[0]),
        .seg_tx_tdata      (ring_tx_tdata[0]),
        .seg_tx_tvalid     (ring_tx_tvalid[0]),
        .seg_tx_tlast      (ring_tx_tlast[0]),
        .seg_tx_tready     (ring_tx_tready[0]),
        .seg_rx_tdata      (ring_rx_tdata[0]),
        .seg_rx_tvalid     (ring_rx_tvalid[0]),
        .seg_rx_tlast      (ring_rx_tlast[0]),
        .seg_rx_tuser      (ring_rx_tuser[0]),
        .seg_rx_tready     (ring_rx_tready[0])
    );

    ring_engine u_ring1 (
        .clk               (clk),
        .rst_n             (core_reset_sync_n),
        .scan_en           (scan_en),
        .scan_mode         (scan_mode),
        .scan_in           (scan_in[15:8]),
        .scan_out          (ring_scan_out[1]),
        .bc_frame_valid    (bc_frame_valid),
        .bc_frame_slot     (bc_frame_slot),
        .bc_hdr_valid      (bc_hdr_valid),
        .bc_hdr_slot       (bc_hdr_slot),
        .bc_hdr_cmd        (bc_hdr_cmd),
        .bc_hdr_index      (bc_hdr_index),
        .bc_hdr_address    (bc_hdr_address),
        .bc_hdr_length     (bc_hdr_length),
        .bc_hdr_offset     (bc_hdr_offset),
        .bc_hdr_number     (bc_hdr_number),
        .bc_data_valid     (bc_data_valid),
        .bc_data           (bc_data),
        .bc_data_last      (bc_data_last),
        .bc_verdict_valid  (bc_verdict_valid),
        .bc_verdict_slot   (bc_verdict_slot),
        .bc_verdict_good   (bc_verdict_good),
        .bc_verdict_length (bc_verdict_length),
        .mr_valid          (mr_valid),
        .mr_slot           (mr_slot),
        .mr_word           (mr_word),
        .rr_data           (rr_data[127:64]),
        .rr_mask           (rr_mask[127:64]),
        .sl_done           (sl_done[3:2]),
        .sl_ok             (sl_ok[3:2]),
        .sl_release        (sl_release),
        .sl_release_slot   (sl_release_slot),
        .sl_almost_full    (sl_almost_full[1]),
        .cfg_valid         (cfg_valid[1]),
        .cfg_write         (cfg_write),
        .cfg_address       (cfg_address),
        .cfg_wdata         (cfg_wdata),
        .cfg_ready         (cfg_ready[1]),
        .cfg_rdata         (cfg_rdata[63:32]),
        .cfg_error         (cfg_error[1]),
        .seg_tx_tdata      (ring_tx_tdata[1]),
        .seg_tx_tvalid     (ring_tx_tvalid[1]),
        .seg_tx_tlast      (ring_tx_tlast[1]),
        .seg_tx_tready     (ring_tx_tready[1]),
        .seg_rx_tdata      (ring_rx_tdata[1]),
        .seg_rx_tvalid     (ring_rx_tvalid[1]),
        .seg_rx_tlast      (ring_rx_tlast[1]),
        .seg_rx_tuser      (ring_rx_tuser[1]),
        .seg_rx_tready     (ring_rx_tready[1])
    );

    ring_engine u_ring2 (
        .clk               (clk),
        .rst_n             (core_reset_sync_n),
        .scan_en           (scan_en),
        .scan_mode         (scan_mode),
        .scan_in           (scan_in[23:16]),
        .scan_out          (ring_scan_out[2]),
        .bc_frame_valid    (bc_frame_valid),
        .bc_frame_slot     (bc_frame_slot),
        .bc_hdr_valid      (bc_hdr_valid),
        .bc_hdr_slot       (bc_hdr_slot),
        .bc_hdr_cmd        (bc_hdr_cmd),
        .bc_hdr_index      (bc_hdr_index),
        .bc_hdr_address    (bc_hdr_address),
        .bc_hdr_length     (bc_hdr_length),
        .bc_hdr_offset     (bc_hdr_offset),
        .bc_hdr_number     (bc_hdr_number),
        .bc_data_valid     (bc_data_valid),
        .bc_data           (bc_data),
        .bc_data_last      (bc_data_last),
        .bc_verdict_valid  (bc_verdict_valid),
        .bc_verdict_slot   (bc_verdict_slot),
        .bc_verdict_good   (bc_verdict_good),
        .bc_verdict_length (bc_verdict_length),
        .mr_valid          (mr_valid),
        .mr_slot           (mr_slot),
        .mr_word           (mr_word),
        .rr_data           (rr_data[191:128]),
        .rr_mask           (rr_mask[191:128]),
        .sl_done           (sl_done[5:4]),
        .sl_ok             (sl_ok[5:4]),
        .sl_release        (sl_release),
        .sl_release_slot   (sl_release_slot),
        .sl_almost_full    (sl_almost_full[2]),
        .cfg_valid         (cfg_valid[2]),
        .cfg_write         (cfg_write),
        .cfg_address       (cfg_address),
        .cfg_wdata         (cfg_wdata),
        .cfg_ready         (cfg_ready[2]),
        .cfg_rdata         (cfg_rdata[95:64]),
        .cfg_error         (cfg_error[2]),
        .seg_tx_tdata      (ring_tx_tdata[2]),
        .seg_tx_tvalid     (ring_tx_tvalid[2]),
        .seg_tx_tlast      (ring_tx_tlast[2]),
        .seg_tx_tready     (ring_tx_tready[2]),
        .seg_rx_tdata      (ring_rx_tdata[2]),
        .seg_rx_tvalid     (ring_rx_tvalid[2]),
        .seg_rx_tlast      (ring_rx_tlast[2]),
        .seg_rx_tuser      (ring_rx_tuser[2]),
        .seg_rx_tready     (ring_rx_tready[2])
    );

    ring_engine u_ring3 (
        .clk               (clk),
        .rst_n             (core_reset_sync_n),
        .scan_en           (scan_en),
        .scan_mode         (scan_mode),
        .scan_in           (scan_in[31:24]),
        .scan_out          (ring_scan_out[3]),
        .bc_frame_valid    (bc_frame_valid),
        .bc_frame_slot     (bc_frame_slot),
        .bc_hdr_valid      (bc_hdr_valid),
        .bc_hdr_slot       (bc_hdr_slot),
        .bc_hdr_cmd        (bc_hdr_cmd),
        .bc_hdr_index      (bc_hdr_index),
        .bc_hdr_address    (bc_hdr_address),
        .bc_hdr_length     (bc_hdr_length),
        .bc_hdr_offset     (bc_hdr_offset),
        .bc_hdr_number     (bc_hdr_number),
        .bc_data_valid     (bc_data_valid),
        .bc_data           (bc_data),
        .bc_data_last      (bc_data_last),
        .bc_verdict_valid  (bc_verdict_valid),
        .bc_verdict_slot   (bc_verdict_slot),
        .bc_verdict_good   (bc_verdict_good),
        .bc_verdict_length (bc_verdict_length),
        .mr_valid          (mr_valid),
        .mr_slot           (mr_slot),
        .mr_word           (mr_word),
        .rr_data           (rr_data[255:192]),
        .rr_mask           (rr_mask[255:192]),
        .sl_done           (sl_done[7:6]),
        .sl_ok             (sl_ok[7:6]),
        .sl_release        (sl_release),
        .sl_release_slot   (sl_release_slot),
        .sl_almost_full    (sl_almost_full[3]),
        .cfg_valid         (cfg_valid[3]),
        .cfg_write         (cfg_write),
        .cfg_address       (cfg_address),
        .cfg_wdata         (cfg_wdata),
        .cfg_ready         (cfg_ready[3]),
        .cfg_rdata         (cfg_rdata[127:96]),
        .cfg_error         (cfg_error[3]),
        .seg_tx_tdata      (ring_tx_tdata[3]),
        .seg_tx_tvalid     (ring_tx_tvalid[3]),
        .seg_tx_tlast      (ring_tx_tlast[3]),
        .seg_tx_tready     (ring_tx_tready[3]),
        .seg_rx_tdata      (ring_rx_tdata[3]),
        .seg_rx_tvalid     (ring_rx_tvalid[3]),
        .seg_rx_tlast      (ring_rx_tlast[3]),
        .seg_rx_tuser      (ring_rx_tuser[3]),
        .seg_rx_tready     (ring_rx_tready[3])
    );

    // SCAN
    // Each partition's eight chains run from scan_in[8n+7:8n] to scan_out[8n+7:8n]. The top's own six chains
    // are stitched by the flow between scan_in[37:32] and scan_out[37:32].
    assign scan_out[7:0] = ring_scan_out[0];
    assign scan_out[15:8] = ring_scan_out[1];
    assign scan_out[23:16] = ring_scan_out[2];
    assign scan_out[31:24] = ring_scan_out[3];
    assign scan_out[37:32] = scan_in[37:32];

    // ASSERTIONS
    // The functional SDC gives scan_en five core periods, which holds because the enable stays low while
    // scan_mode is low.
    scan_enable_low_in_function: assert property (@(posedge clk) !scan_mode |-> !scan_en)
        else $error("scan_en high in functional operation");

endmodule
