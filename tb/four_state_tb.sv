// Four-state simulation of brc_core that fails on any unknown control output in reset, before the first clock edge or after reset.
`timescale 1ns/1ps
module four_state_tb;

    localparam real CLOCK_PERIOD = 7.5;
    localparam real APB_PERIOD = 20.0;
    localparam real START_TIME = 40.0;
    localparam int CORE_CYCLES = 400;
    localparam int CORE_RESET_CYCLES = 6;
    localparam int APB_RESET_CYCLES = 4;
    localparam int APB_LIMIT = 64;
    localparam int BEAT_LIMIT = 64;
    localparam int FRAME_BYTES = 64;
    localparam int FRAME_BEATS = FRAME_BYTES / 8;

    // PORTS
    logic        clk;
    logic        rst_n;
    logic        pclk;
    logic        presetn;
    logic [63:0] trunk_rx_tdata;
    logic [7:0]  trunk_rx_tkeep;
    logic        trunk_rx_tlast;
    logic        trunk_rx_tvalid;
    logic        trunk_rx_tready;
    logic [63:0] trunk_tx_tdata;
    logic [7:0]  trunk_tx_tkeep;
    logic        trunk_tx_tlast;
    logic        trunk_tx_tvalid;
    logic        trunk_tx_tready;
    logic [7:0]  seg0_tx_tdata;
    logic        seg0_tx_tvalid;
    logic        seg0_tx_tlast;
    logic        seg0_rx_tready;
    logic [7:0]  seg1_tx_tdata;
    logic        seg1_tx_tvalid;
    logic        seg1_tx_tlast;
    logic        seg1_rx_tready;
    logic [7:0]  seg2_tx_tdata;
    logic        seg2_tx_tvalid;
    logic        seg2_tx_tlast;
    logic        seg2_rx_tready;
    logic [7:0]  seg3_tx_tdata;
    logic        seg3_tx_tvalid;
    logic        seg3_tx_tlast;
    logic        seg3_rx_tready;
    logic        segment_tx_tready;
    logic [7:0]  segment_rx_tdata;
    logic        segment_rx_tvalid;
    logic        segment_rx_tlast;
    logic        segment_rx_tuser;
    logic        apb_psel;
    logic        apb_penable;
    logic        apb_pwrite;
    logic [11:0] apb_paddr;
    logic [31:0] apb_pwdata;
    logic [31:0] apb_prdata;
    logic        apb_pready;
    logic        apb_pslverr;
    logic        scan_en;
    logic        scan_mode;
    logic [37:0] scan_in;
    logic [37:0] scan_out;

    brc_core u_core (
        .clk             (clk),
        .rst_n           (rst_n),
        .pclk            (pclk),
        .presetn         (presetn),
        .trunk_rx_tdata  (trunk_rx_tdata),
        .trunk_rx_tkeep  (trunk_rx_tkeep),
        .trunk_rx_tlast  (trunk_rx_tlast),
        .trunk_rx_tvalid (trunk_rx_tvalid),
        .trunk_rx_tready (trunk_rx_tready),
        .trunk_tx_tdata  (trunk_tx_tdata),
        .trunk_tx_tkeep  (trunk_tx_tkeep),
        .trunk_tx_tlast  (trunk_tx_tlast),
        .trunk_tx_tvalid (trunk_tx_tvalid),
        .trunk_tx_tready (trunk_tx_tready),
        .seg0_tx_tdata   (seg0_tx_tdata),
        .seg0_tx_tvalid  (seg0_tx_tvalid),
        .seg0_tx_tlast   (seg0_tx_tlast),
        .seg0_tx_tready  (segment_tx_tready),
        .seg0_rx_tdata   (segment_rx_tdata),
        .seg0_rx_tvalid  (segment_rx_tvalid),
        .seg0_rx_tlast   (segment_rx_tlast),
        .seg0_rx_tuser   (segment_rx_tuser),
        .seg0_rx_tready  (seg0_rx_tready),
        .seg1_tx_tdata   (seg1_tx_tdata),
        .seg1_tx_tvalid  (seg1_tx_tvalid),
        .seg1_tx_tlast   (seg1_tx_tlast),
        .seg1_tx_tready  (segment_tx_tready),
        .seg1_rx_tdata   (segment_rx_tdata),
        .seg1_rx_tvalid  (segment_rx_tvalid),
        .seg1_rx_tlast   (segment_rx_tlast),
        .seg1_rx_tuser   (segment_rx_tuser),
        .seg1_rx_tready  (seg1_rx_tready),
        .seg2_tx_tdata   (seg2_tx_tdata),
        .seg2_tx_tvalid  (seg2_tx_tvalid),
        .seg2_tx_tlast   (seg2_tx_tlast),
        .seg2_tx_tready  (segment_tx_tready),
        .seg2_rx_tdata   (segment_rx_tdata),
        .seg2_rx_tvalid  (segment_rx_tvalid),
        .seg2_rx_tlast   (segment_rx_tlast),
        .seg2_rx_tuser   (segment_rx_tuser),
        .seg2_rx_tready  (seg2_rx_tready),
        .seg3_tx_tdata   (seg3_tx_tdata),
        .seg3_tx_tvalid  (seg3_tx_tvalid),
        .seg3_tx_tlast   (seg3_tx_tlast),
        .seg3_tx_tready  (segment_tx_tready),
        .seg3_rx_tdata   (segment_rx_tdata),
        .seg3_rx_tvalid  (segment_rx_tvalid),
        .seg3_rx_tlast   (segment_rx_tlast),
        .seg3_rx_tuser   (segment_rx_tuser),
        .seg3_rx_tready  (seg3_rx_tready),
        .apb_psel        (apb_psel),
        .apb_penable     (apb_penable),
        .apb_pwrite      (apb_pwrite),
        .apb_paddr       (apb_paddr),
        .apb_pwdata      (apb_pwdata),
        .apb_prdata      (apb_prdata),
        .apb_pready      (apb_pready),
        .apb_pslverr     (apb_pslverr),
        .scan_en         (scan_en),
        .scan_mode       (scan_mode),
        .scan_in         (scan_in),
        .scan_out        (scan_out)
    );

    // CLOCKS
    // Both clocks stand still until START_TIME, so that the outputs are seen in reset before any clock edge.
    initial begin
        clk = 1'b0;
        #(START_TIME);
        forever #(CLOCK_PERIOD / 2) clk = ~clk;
    end

    initial begin
        pclk = 1'b0;
        #(START_TIME);
        forever #(APB_PERIOD / 2) pclk = ~pclk;
    end

    // INPUTS
    // Every input is known from time zero, while every register of the design still holds X.
    initial begin
        rst_n = 1'b0;
        presetn = 1'b0;
        trunk_rx_tdata = '0;
        trunk_rx_tkeep = '0;
        trunk_rx_tlast = 1'b0;
        trunk_rx_tvalid = 1'b0;
        trunk_tx_tready = 1'b1;
        segment_tx_tready = 1'b1;
        segment_rx_tdata = '0;
        segment_rx_tvalid = 1'b0;
        segment_rx_tlast = 1'b0;
        segment_rx_tuser = 1'b0;
        apb_psel = 1'b0;
        apb_penable = 1'b0;
        apb_pwrite = 1'b0;
        apb_paddr = '0;
        apb_pwdata = '0;
        scan_en = 1'b0;
        scan_mode = 1'b0;
        scan_in = '0;
    end

    // CHECKS
    int unknown_count = 0;
    int core_edges = 0;
    int apb_edges = 0;
    int core_reset_edges = 0;
    int apb_reset_edges = 0;
    int start_samples = 0;

    task automatic report_unknown(string name, logic [31:0] value);
        unknown_count++;
        $display("FOUR STATE ERROR %0t: %s is %0h", $realtime, name, value);
    endtask

    task automatic check_bit(string name, logic value);
        if ($isunknown(value)) begin
            report_unknown(name, value);
        end
    endtask

    task automatic check_core_outputs(string when);
        check_bit({"trunk_rx_tready", when}, trunk_rx_tready);
        check_bit({"trunk_tx_tvalid", when}, trunk_tx_tvalid);
        check_bit({"trunk_tx_tlast", when}, trunk_tx_tlast);
        check_bit({"seg0_tx_tvalid", when}, seg0_tx_tvalid);
        check_bit({"seg0_tx_tlast", when}, seg0_tx_tlast);
        check_bit({"seg0_rx_tready", when}, seg0_rx_tready);
        check_bit({"seg1_tx_tvalid", when}, seg1_tx_tvalid);
        check_bit({"seg1_tx_tlast", when}, seg1_tx_tlast);
        check_bit({"seg1_rx_tready", when}, seg1_rx_tready);
        check_bit({"seg2_tx_tvalid", when}, seg2_tx_tvalid);
        check_bit({"seg2_tx_tlast", when}, seg2_tx_tlast);
        check_bit({"seg2_rx_tready", when}, seg2_rx_tready);
        check_bit({"seg3_tx_tvalid", when}, seg3_tx_tvalid);
        check_bit({"seg3_tx_tlast", when}, seg3_tx_tlast);
        check_bit({"seg3_rx_tready", when}, seg3_rx_tready);
        if (trunk_tx_tvalid === 1'b1 && $isunknown(trunk_tx_tkeep)) begin
            report_unknown({"trunk_tx_tkeep with trunk_tx_tvalid", when}, 32'(trunk_tx_tkeep));
        end
    endtask

    task automatic check_apb_outputs(string when);
        check_bit({"apb_pready", when}, apb_pready);
        check_bit({"apb_pslverr", when}, apb_pslverr);
        if (apb_pready === 1'b1 && $isunknown(apb_prdata)) begin
            report_unknown({"apb_prdata with apb_pready", when}, apb_prdata);
        end
    endtask

    // START-UP
    // Both resets are low from time zero. Until the first clock edge only the asynchronous resets can
    // have set the outputs.
    initial begin
        #0.5;
        while ($realtime < START_TIME) begin
            if (presetn !== 1'b0 || rst_n !== 1'b0) begin
                unknown_count++;
                $display("FOUR STATE ERROR %0t: a reset rose before the first clock edge", $realtime);
            end
            start_samples++;
            check_core_outputs(" before the first clock edge");
            check_apb_outputs(" before the first clock edge");
            #1.0;
        end
    end

    // IN RESET AND AFTER
    // Every edge is checked from the first one on, in reset and after it. A release between two edges
    // makes the next edge the first one checked out of reset.
    always @(clk) begin
        if ($realtime >= START_TIME) begin
            if (rst_n === 1'b1) begin
                core_edges++;
                check_core_outputs("");
            end else begin
                core_reset_edges++;
                check_core_outputs(" in reset");
            end
        end
    end

    always @(pclk) begin
        if ($realtime >= START_TIME) begin
            if (presetn === 1'b1) begin
                apb_edges++;
                check_apb_outputs("");
            end else begin
                apb_reset_edges++;
                check_apb_outputs(" in reset");
            end
        end
    end

    // TRUNK FRAME
    // A 64-byte frame that is not EtherCAT, so it passes the parser and the merge with no ring work
    logic [7:0] frame [FRAME_BYTES];
    int output_beats = 0;

    function automatic logic [31:0] frame_crc(int length);
        logic [31:0] crc;
        crc = 32'hFFFF_FFFF;
        for (int position = 0; position < length; position++) begin
            crc = crc ^ {24'd0, frame[position]};
            for (int bit_index = 0; bit_index < 8; bit_index++) begin
                crc = crc[0] ? ((crc >> 1) ^ 32'hEDB8_8320) : (crc >> 1);
            end
        end
        return ~crc;
    endfunction

    task automatic build_frame();
        logic [31:0] fcs;
        for (int position = 0; position < 6; position++) begin
            frame[position] = 8'hFF;
        end
        frame[6] = 8'h02;
        for (int position = 7; position < 12; position++) begin
            frame[position] = 8'h00;
        end
        frame[12] = 8'h08;
        frame[13] = 8'h00;
        for (int position = 14; position < FRAME_BYTES - 4; position++) begin
            frame[position] = 8'(position * 7);
        end
        fcs = frame_crc(FRAME_BYTES - 4);
        for (int lane = 0; lane < 4; lane++) begin
            frame[FRAME_BYTES - 4 + lane] = fcs[8 * lane +: 8];
        end
    endtask

    task automatic send_frame();
        int cycles;
        for (int beat = 0; beat < FRAME_BEATS; beat++) begin
            for (int lane = 0; lane < 8; lane++) begin
                trunk_rx_tdata[8 * lane +: 8] <= frame[8 * beat + lane];
            end
            trunk_rx_tkeep <= 8'hFF;
            trunk_rx_tlast <= (beat == FRAME_BEATS - 1);
            trunk_rx_tvalid <= 1'b1;
            cycles = 0;
            do begin
                @(posedge clk);
                cycles++;
            end while (trunk_rx_tready !== 1'b1 && cycles < BEAT_LIMIT);
            if (trunk_rx_tready !== 1'b1) begin
                unknown_count++;
                $display("FOUR STATE ERROR %0t: trunk input beat %0d not taken in %0d cycles", $realtime, beat,
                         BEAT_LIMIT);
                break;
            end
        end
        trunk_rx_tvalid <= 1'b0;
        trunk_rx_tlast <= 1'b0;
        trunk_rx_tkeep <= '0;
    endtask

    always @(posedge clk) begin
        if (trunk_tx_tvalid === 1'b1 && trunk_tx_tready === 1'b1) begin
            output_beats++;
        end
    end

    // APB ACCESS
    task automatic apb_access(logic write, logic [11:0] address, logic [31:0] data);
        int cycles;
        apb_psel <= 1'b1;
        apb_penable <= 1'b0;
        apb_pwrite <= write;
        apb_paddr <= address;
        apb_pwdata <= data;
        @(posedge pclk);
        apb_penable <= 1'b1;
        cycles = 0;
        do begin
            @(posedge pclk);
            cycles++;
        end while (apb_pready !== 1'b1 && cycles < APB_LIMIT);
        if (apb_pready !== 1'b1) begin
            unknown_count++;
            $display("FOUR STATE ERROR %0t: APB access to 0x%03h not answered in %0d cycles", $time, address,
                     APB_LIMIT);
        end
        $display("- APB %s 0x%03h: prdata %h pslverr %b after %0d cycles", write ? "write" : "read", address,
                 apb_prdata, apb_pslverr, cycles);
        apb_psel <= 1'b0;
        apb_penable <= 1'b0;
        apb_pwrite <= 1'b0;
    endtask

    // A stalled sequence ends the run as a failure
    initial begin
        #(START_TIME + 4 * CORE_CYCLES * CLOCK_PERIOD);
        $display("FOUR STATE ERROR %0t: time-out", $realtime);
        $display("FOUR STATE FAIL: time-out");
        $finish;
    end

    // SEQUENCE
    initial begin
        $timeformat(-9, 2, " ns", 0);
        build_frame();
        fork
            begin
                repeat (CORE_RESET_CYCLES) @(posedge clk);
                #1 rst_n = 1'b1;
                repeat (8) @(posedge clk);
                send_frame();
            end
            begin
                repeat (APB_RESET_CYCLES) @(posedge pclk);
                #1 presetn = 1'b1;
                @(posedge pclk);
                apb_access(1'b1, 12'h408, 32'h0000_1000);
                apb_access(1'b0, 12'h408, 32'h0);
                apb_access(1'b0, 12'h000, 32'h0);
            end
        join
        while (core_edges < 2 * CORE_CYCLES) begin
            @(posedge clk);
        end
        $display("- start-up samples before the first clock edge %0d", start_samples);
        $display("- trunk output beats %0d, core edges checked %0d in reset and %0d after, APB edges checked %0d in reset and %0d after",
                 output_beats, core_reset_edges, core_edges, apb_reset_edges, apb_edges);
        if (start_samples == 0 || core_reset_edges == 0 || apb_reset_edges == 0) begin
            unknown_count++;
            $display("FOUR STATE ERROR %0t: a check window was never reached", $realtime);
        end
        if (unknown_count == 0) begin
            $display("FOUR STATE PASS");
        end else begin
            $display("FOUR STATE FAIL: %0d errors", unknown_count);
        end
        $finish;
    end

endmodule
