module brc_core_tb;

    // SCRIPT OPERATIONS
    localparam int OP_FRAME = 8'h01;
    localparam int OP_WRITE = 8'h02;
    localparam int OP_READ = 8'h03;
    localparam int OP_POLL = 8'h04;
    localparam int OP_DRAIN = 8'h05;
    localparam int OP_COUNTERS = 8'h06;
    localparam int OP_SEGMENT = 8'h07;
    localparam int OP_WAIT = 8'h08;
    localparam int OP_STEP = 8'h09;
    localparam int OP_SLAVES = 8'h0A;
    localparam int OP_SENT = 8'h0B;
    localparam int OP_MODE = 8'h0C;
    localparam int OP_END = 8'h0F;

    // SEGMENT RETURN ACTIONS
    localparam int NORMAL = 0;
    localparam int DROP = 1;
    localparam int LATE = 2;
    localparam int BAD_FCS = 3;
    localparam int WRONG_TAG = 4;
    localparam int BAD_LENGTH = 5;
    localparam int STALL = 6;
    localparam int TUSER = 7;
    localparam int DUPLICATE = 8;
    localparam int WRONG_SLOT_HIGH = 10;
    localparam int WRONG_SLOT = 11;
    localparam int HOLD = 12;
    localparam int RUNT = 13;
    localparam int LONG_RETURN = 14;
    localparam int LONG_STRAY = 15;

    localparam int CASE_WORDS = 1 << 18;
    localparam int SLAVE_WINDOWS = 32;
    localparam int HOLD_CYCLES = 32'h8000;
    localparam int APB_LIMIT = 64;
    localparam int RECEIVE_READY_LOW_LIMIT = 120;
    localparam logic [31:0] REGISTER_ID = 32'h4252_4301;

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
    logic [7:0]  seg_tx_tdata [4];
    logic        seg_tx_tvalid [4];
    logic        seg_tx_tlast [4];
    logic        seg_tx_tready [4];
    logic [7:0]  seg_rx_tdata [4];
    logic        seg_rx_tvalid [4];
    logic        seg_rx_tlast [4];
    logic        seg_rx_tuser [4];
    logic        seg_rx_tready [4];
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

    brc_core dut (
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
        .seg0_tx_tdata   (seg_tx_tdata[0]),
        .seg0_tx_tvalid  (seg_tx_tvalid[0]),
        .seg0_tx_tlast   (seg_tx_tlast[0]),
        .seg0_tx_tready  (seg_tx_tready[0]),
        .seg0_rx_tdata   (seg_rx_tdata[0]),
        .seg0_rx_tvalid  (seg_rx_tvalid[0]),
        .seg0_rx_tlast   (seg_rx_tlast[0]),
        .seg0_rx_tuser   (seg_rx_tuser[0]),
        .seg0_rx_tready  (seg_rx_tready[0]),
        .seg1_tx_tdata   (seg_tx_tdata[1]),
        .seg1_tx_tvalid  (seg_tx_tvalid[1]),
        .seg1_tx_tlast   (seg_tx_tlast[1]),
        .seg1_tx_tready  (seg_tx_tready[1]),
        .seg1_rx_tdata   (seg_rx_tdata[1]),
        .seg1_rx_tvalid  (seg_rx_tvalid[1]),
        .seg1_rx_tlast   (seg_rx_tlast[1]),
        .seg1_rx_tuser   (seg_rx_tuser[1]),
        .seg1_rx_tready  (seg_rx_tready[1]),
        .seg2_tx_tdata   (seg_tx_tdata[2]),
        .seg2_tx_tvalid  (seg_tx_tvalid[2]),
        .seg2_tx_tlast   (seg_tx_tlast[2]),
        .seg2_tx_tready  (seg_tx_tready[2]),
        .seg2_rx_tdata   (seg_rx_tdata[2]),
        .seg2_rx_tvalid  (seg_rx_tvalid[2]),
        .seg2_rx_tlast   (seg_rx_tlast[2]),
        .seg2_rx_tuser   (seg_rx_tuser[2]),
        .seg2_rx_tready  (seg_rx_tready[2]),
        .seg3_tx_tdata   (seg_tx_tdata[3]),
        .seg3_tx_tvalid  (seg_tx_tvalid[3]),
        .seg3_tx_tlast   (seg_tx_tlast[3]),
        .seg3_tx_tready  (seg_tx_tready[3]),
        .seg3_rx_tdata   (seg_rx_tdata[3]),
        .seg3_rx_tvalid  (seg_rx_tvalid[3]),
        .seg3_rx_tlast   (seg_rx_tlast[3]),
        .seg3_rx_tuser   (seg_rx_tuser[3]),
        .seg3_rx_tready  (seg_rx_tready[3]),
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

    // RUN STATE
    string       test_name;
    real         period_ns;
    logic [31:0] case_words [CASE_WORDS];
    int          cycle = 0;
    int          cycle_limit = 0;
    int          error_count = 0;
    int          error_limit = 5;
    bit          finished = 0;
    int          release_cycle = 0;
    int          pclk_cycle = 0;
    int          presetn_release_pclk = 0;
    bit          apb_start_now = 0;
    bit          apb_aborted = 0;
    bit          core_reset_seen = 0;
    real         core_reset_time = 0.0;
    real         rst_rise_time = -1.0;
    real         apb_answer_time = 0.0;
    real         access_start_time = -1.0;
    real         access_end_time = -1.0;
    real         end_reset_fall = -1.0;
    real         end_reset_rise = -1.0;
    bit          end_in_reset = 0;
    int          hold_until = 0;
    int          reset_request = 0;
    bit          reset_active = 0;
    bit          judging = 0;

    // traffic modes in percent
    int input_gap_percent = 0;
    int output_ready_percent = 0;
    int segment_ready_percent = 0;
    int return_gap_percent = 0;

    // trunk input
    int  send_queue [$];
    bit  input_active = 0;
    int  input_record = 0;
    int  input_beat = 0;
    int  input_beats = 0;
    bit  input_taken = 0;
    bit  input_dummy = 0;
    int  input_first_cycle = 0;
    int  mid_frame_stalls = 0;
    int  full_rate_low_record = 0;
    int  full_rate_low_beat = 0;
    int  full_rate_low_cycles = 0;

    // trunk output
    int  expect_queue [$];
    int  output_beat = 0;
    int  output_first_cycle = 0;
    int  frames_checked = 0;
    int  parser_cycles_max = 0;
    int  merge_cycles_max = 0;
    int  in_flight = 0;
    int  in_flight_max = 0;

    // traffic window of the run, from the first beat offered to the last word out
    real traffic_start_ns = -1.0;
    real traffic_end_ns = -1.0;
    int  traffic_start_cycle = 0;
    int  traffic_end_cycle = 0;
    int  input_beats_total = 0;
    int  output_beats_total = 0;
    int  output_beats_at_end = 0;

    // expected counters: top rx, fcs, length, malformed, any, tx
    int expect_top [6];
    // per ring tx, rx, fcs, tag, length, lost, either, good frames with ring work
    int expect_ring [4][8];

    // segment models
    int          subframe_queue [4][$];
    int          segment_delay [4];
    int          late_delay [4];
    int          stall_accept [4];
    int          stall_cycles [4];
    int          stall_until [4];
    logic [31:0] slave_start [4][SLAVE_WINDOWS];
    logic [31:0] slave_length [4][SLAVE_WINDOWS];
    logic [7:0]  slave_memory [longint unsigned];
    longint      undo_key [4][$];
    int          undo_value [4][$];
    int          receive_position [4];
    int          receive_record [4];
    int          receive_action [4];
    int          receive_expect_length [4];
    int          receive_expect_offset [4];
    bit          receive_cut [4];
    logic [7:0]  receive_bytes [4][2048];
    logic [7:0]  return_bytes [4][2048];
    int          arrival_cycle [4][2048];
    int          walk_start [4];
    bit          walk_done [4];
    logic [7:0]  walk_header [4][10];
    int          walk_length [4];
    bit          walk_more [4];
    logic [7:0]  walk_command [4];
    logic [31:0] walk_address [4];
    int          walk_increment [4];
    int          walk_carry [4];
    longint      return_queue [4][$];
    longint      late_queue [4][$];
    longint      held_queue [4][$];
    bit          return_taken [4];
    bit          return_in_frame [4];
    int          stale_returns [4];
    int          subframes_seen [4];

    // CLOCKS AND RESETS
    initial begin
        if (!$value$plusargs("period_ns=%f", period_ns)) begin
            period_ns = 7.5;
        end
        clk = 1'b0;
        forever begin
            #(period_ns / 2.0);
            clk = ~clk;
        end
    end

    initial begin
        pclk = 1'b0;
        forever begin
            #10.0;
            pclk = ~pclk;
        end
    end

    // REPORTING
    function automatic void fail(string message);
        error_count++;
        if (error_count > error_limit) begin
            return;
        end
        $display("BENCH ERROR test=%s cycle=%0d time=%0.1fns: %s", test_name, cycle, $realtime, message);
        if (error_count == error_limit) begin
            $display("BENCH FAIL");
            $finish;
        end
    endfunction

    function automatic void note(string message);
        $display("BENCH NOTE cycle=%0d: %s", cycle, message);
    endfunction

    // CRC-32 of IEEE 802.3
    function automatic logic [31:0] crc_byte(logic [31:0] crc, logic [7:0] data);
        logic [31:0] value;
        value = crc ^ {24'd0, data};
        for (int bit_index = 0; bit_index < 8; bit_index++) begin
            value = value[0] ? ((value >> 1) ^ 32'hEDB88320) : (value >> 1);
        end
        return value;
    endfunction

    // SLAVE MEMORY
    function automatic logic [7:0] slave_initial(int ring, logic [31:0] address);
        logic [31:0] product;
        product = (address ^ (32'(ring) << 28)) * 32'h9E3779B1;
        return product[31:24];
    endfunction

    function automatic longint memory_key(int ring, logic [31:0] address);
        return (longint'(ring) << 32) | longint'(address);
    endfunction

    function automatic logic [7:0] slave_read(int ring, logic [31:0] address);
        longint key;
        key = memory_key(ring, address);
        if (slave_memory.exists(key)) begin
            return slave_memory[key];
        end
        return slave_initial(ring, address);
    endfunction

    function automatic void slave_write(int ring, logic [31:0] address, logic [7:0] data);
        longint key;
        key = memory_key(ring, address);
        undo_key[ring].push_back(key);
        undo_value[ring].push_back(slave_memory.exists(key) ? int'(slave_memory[key]) : -1);
        slave_memory[key] = data;
    endfunction

    function automatic void slave_undo(int ring);
        while (undo_key[ring].size() > 0) begin
            longint key;
            int value;
            key = undo_key[ring].pop_back();
            value = undo_value[ring].pop_back();
            if (value < 0) begin
                slave_memory.delete(key);
            end else begin
                slave_memory[key] = value[7:0];
            end
        end
    endfunction

    function automatic bit slave_owns(int ring, logic [31:0] address);
        for (int window = 0; window < SLAVE_WINDOWS; window++) begin
            logic [15:0] length;
            length = slave_length[ring][window][15:0];
            if (slave_length[ring][window][31] && length != 0) begin
                if (address >= slave_start[ring][window] && 33'(address) < 33'(slave_start[ring][window]) + 33'(length)) begin
                    return 1'b1;
                end
            end
        end
        return 1'b0;
    endfunction

    function automatic int slaves_touched(int ring, logic [31:0] address, int length);
        int count;
        count = 0;
        for (int window = 0; window < SLAVE_WINDOWS; window++) begin
            logic [15:0] window_length;
            longint window_start;
            window_length = slave_length[ring][window][15:0];
            window_start = longint'(slave_start[ring][window]);
            if (slave_length[ring][window][31] && window_length != 0) begin
                if (window_start < longint'(address) + longint'(length) &&
                    longint'(address) < window_start + longint'(window_length)) begin
                    count++;
                end
            end
        end
        return count;
    endfunction

    // CASE RECORDS
    function automatic logic [7:0] case_byte(int offset, int index);
        logic [31:0] word;
        word = case_words[offset + index / 4];
        return word[8 * (index % 4) +: 8];
    endfunction

    function automatic int record_id(int record);
        return int'(case_words[record + 1]);
    endfunction

    function automatic int record_input_length(int record);
        return int'(case_words[record + 3]);
    endfunction

    function automatic int record_output_length(int record);
        return int'(case_words[record + 4]);
    endfunction

    function automatic int record_ring_word(int record, int ring);
        return int'(case_words[record + 5 + ring]);
    endfunction

    function automatic int record_input_offset(int record);
        return record + 14;
    endfunction

    function automatic int record_output_offset(int record);
        return record_input_offset(record) + (record_input_length(record) + 3) / 4;
    endfunction

    // sub-frame bytes of a ring, or -1 where the record carries none
    function automatic int record_subframe_offset(int record, int ring);
        int offset;
        offset = record_output_offset(record) + (record_output_length(record) + 3) / 4;
        for (int earlier = 0; earlier < ring; earlier++) begin
            int word;
            word = record_ring_word(record, earlier);
            if (word[8]) begin
                offset += (word[31:16] + 3) / 4;
            end
        end
        if (!record_ring_word(record, ring)[8]) begin
            return -1;
        end
        return offset;
    endfunction

    // TRUNK INPUT
    function automatic logic [7:0] input_keep(int record, int beat);
        int length;
        int fault;
        int remaining;
        logic [7:0] keep;
        length = record_input_length(record);
        fault = case_words[record + 2] & 3;
        remaining = length - 8 * beat;
        keep = remaining >= 8 ? 8'hFF : 8'((1 << remaining) - 1);
        if (fault == 1 && beat == 1) begin
            keep = 8'h7F;
        end
        if (fault == 2 && beat == input_beats - 1) begin
            keep = keep & 8'hFD;
        end
        return keep;
    endfunction

    task automatic drive_input();
        if (reset_active) begin
            input_active = 1'b0;
            input_dummy = 1'b1;
            trunk_rx_tvalid = 1'b1;
            trunk_rx_tdata = '0;
            trunk_rx_tkeep = 8'hFF;
            trunk_rx_tlast = 1'b0;
            return;
        end
        if (input_dummy) begin
            input_dummy = 1'b0;
            trunk_rx_tvalid = 1'b0;
        end
        if (trunk_rx_tvalid && input_taken) begin
            input_beat++;
            trunk_rx_tvalid = 1'b0;
            if (input_beat == input_beats) begin
                input_active = 1'b0;
            end
        end
        if (trunk_rx_tvalid) begin
            return;
        end
        if (!input_active && send_queue.size() > 0) begin
            input_record = send_queue.pop_front();
            input_active = 1'b1;
            input_beat = 0;
            input_beats = (record_input_length(input_record) + 7) / 8;
        end
        if (!input_active) begin
            trunk_rx_tvalid = 1'b0;
            trunk_rx_tlast = 1'b0;
            return;
        end
        if (input_gap_percent > 0 && $urandom_range(99) < input_gap_percent) begin
            trunk_rx_tvalid = 1'b0;
            return;
        end
        for (int lane = 0; lane < 8; lane++) begin
            int index;
            index = 8 * input_beat + lane;
            trunk_rx_tdata[8 * lane +: 8] = index < record_input_length(input_record) ?
                case_byte(record_input_offset(input_record), index) : 8'h00;
        end
        trunk_rx_tkeep = input_keep(input_record, input_beat);
        trunk_rx_tlast = input_beat == input_beats - 1;
        trunk_rx_tvalid = 1'b1;
        if (traffic_start_ns < 0.0) begin
            traffic_start_ns = $realtime;
            traffic_start_cycle = cycle;
        end
    endtask

    // a low is reported once it ends, with its length
    function automatic void report_full_rate_low();
        fail($sformatf("frame %0d: trunk_rx_tready low at beat %0d for %0d cycles, in a frame that must be taken at one word a cycle",
                       record_id(full_rate_low_record), full_rate_low_beat, full_rate_low_cycles));
        full_rate_low_cycles = 0;
    endfunction

    task automatic sample_input();
        bit measure;
        input_taken = trunk_rx_tvalid && trunk_rx_tready;
        if (input_active && trunk_rx_tvalid && !trunk_rx_tready && input_beat > 0 && !reset_active) begin
            mid_frame_stalls++;
            if (case_words[input_record + 2][5]) begin
                if (full_rate_low_cycles == 0) begin
                    full_rate_low_record = input_record;
                    full_rate_low_beat = input_beat;
                end
                full_rate_low_cycles++;
            end
        end else if (full_rate_low_cycles > 0) begin
            report_full_rate_low();
        end
        if (!input_taken || input_dummy) begin
            return;
        end
        input_beats_total++;
        if (input_beat == 0) begin
            input_first_cycle = cycle;
            in_flight++;
            if (in_flight > in_flight_max) begin
                in_flight_max = in_flight;
            end
        end
        if (input_beat == input_beats - 1) begin
            last_record_taken = input_record;
            measure = case_words[input_record + 2][4];
            if (measure && cycle - input_first_cycle + 1 > parser_cycles_max) begin
                parser_cycles_max = cycle - input_first_cycle + 1;
            end
            if (case_words[input_record + 2][5]) begin
                note($sformatf("frame %0d of %0d bytes taken in %0d cycles", record_id(input_record),
                               record_input_length(input_record), cycle - input_first_cycle + 1));
            end
            if (record_output_length(input_record) == 0) begin
                in_flight--;
            end
        end
    endtask

    // TRUNK OUTPUT
    task automatic drive_output();
        trunk_tx_tready = output_ready_percent >= 100 || $urandom_range(99) < output_ready_percent;
    endtask

    task automatic sample_output();
        int record;
        int length;
        int beats;
        int remaining;
        logic [7:0] keep;
        if (!(trunk_tx_tvalid && trunk_tx_tready) || reset_active) begin
            return;
        end
        if (expect_queue.size() == 0) begin
            fail($sformatf("unexpected trunk output beat %0d (data %h, last %0d): no frame expected", output_beat,
                           trunk_tx_tdata, trunk_tx_tlast));
            output_beat = trunk_tx_tlast ? 0 : output_beat + 1;
            return;
        end
        output_beats_total++;
        record = expect_queue[0];
        length = record_output_length(record);
        beats = (length + 7) / 8;
        if (output_beat == 0) begin
            output_first_cycle = cycle;
        end
        remaining = length - 8 * output_beat;
        keep = remaining >= 8 ? 8'hFF : 8'((1 << remaining) - 1);
        if (trunk_tx_tkeep != keep) begin
            fail($sformatf("frame %0d output beat %0d: tkeep %h, expected %h", record_id(record), output_beat,
                           trunk_tx_tkeep, keep));
        end
        for (int lane = 0; lane < 8; lane++) begin
            int index;
            logic [7:0] expected;
            index = 8 * output_beat + lane;
            if (index < length) begin
                expected = case_byte(record_output_offset(record), index);
                if (trunk_tx_tdata[8 * lane +: 8] != expected) begin
                    fail($sformatf("frame %0d output byte %0d: %h, expected %h", record_id(record), index,
                                   trunk_tx_tdata[8 * lane +: 8], expected));
                end
            end
        end
        if (trunk_tx_tlast != (output_beat == beats - 1)) begin
            fail($sformatf("frame %0d output beat %0d: tlast %0d, frame has %0d beats", record_id(record), output_beat,
                           trunk_tx_tlast, beats));
        end
        output_beat++;
        if (trunk_tx_tlast || output_beat == beats) begin
            if (case_words[record + 2][4] && cycle - output_first_cycle + 1 > merge_cycles_max) begin
                merge_cycles_max = cycle - output_first_cycle + 1;
            end
            void'(expect_queue.pop_front());
            output_beat = 0;
            frames_checked++;
            // the word moves at the next rising edge of clk
            traffic_end_ns = $realtime - 0.1 + period_ns / 2.0;
            traffic_end_cycle = cycle;
            output_beats_at_end = output_beats_total;
            in_flight--;
        end
    endtask

    // SEGMENT MODEL: RECEIVE SIDE, THE SLAVES, AND THE RETURN
    function automatic void push_return(int ring, int ready, logic [7:0] data, bit last, bit user);
        return_queue[ring].push_back((longint'(ready) << 16) | (longint'(user) << 9) | (longint'(last) << 8) |
                                     longint'(data));
    endfunction

    function automatic bit cut_through(int action);
        return action != DROP && action != LATE && action != HOLD;
    endfunction

    function automatic logic [7:0] slave_step(int ring, int position, logic [7:0] data);
        int relative;
        logic [7:0] result;
        result = data;
        if (position < 16 || walk_done[ring]) begin
            return result;
        end
        relative = position - walk_start[ring];
        if (relative < 10) begin
            walk_header[ring][relative] = data;
            if (relative == 9) begin
                walk_command[ring] = walk_header[ring][0];
                walk_address[ring] = {walk_header[ring][5], walk_header[ring][4], walk_header[ring][3],
                                      walk_header[ring][2]};
                walk_length[ring] = {walk_header[ring][7][2:0], walk_header[ring][6]};
                walk_more[ring] = walk_header[ring][7][7];
                walk_increment[ring] = 0;
                if (walk_command[ring] >= 8'h0A && walk_command[ring] <= 8'h0C) begin
                    walk_increment[ring] = slaves_touched(ring, walk_address[ring], walk_length[ring]) *
                                           (walk_command[ring] == 8'h0C ? 3 : 1);
                end
            end
            return result;
        end
        if (relative < 10 + walk_length[ring]) begin
            logic [31:0] address;
            address = walk_address[ring] + 32'(relative - 10);
            if (walk_command[ring] >= 8'h0A && walk_command[ring] <= 8'h0C && slave_owns(ring, address)) begin
                logic [7:0] old;
                old = slave_read(ring, address);
                if (walk_command[ring] != 8'h0B) begin
                    result = old;
                end
                if (walk_command[ring] != 8'h0A) begin
                    slave_write(ring, address, data);
                end
            end
            return result;
        end
        if (relative == 10 + walk_length[ring]) begin
            int sum;
            sum = int'(data) + (walk_increment[ring] & 8'hFF);
            walk_carry[ring] = sum >> 8;
            return 8'(sum);
        end
        result = 8'(int'(data) + ((walk_increment[ring] >> 8) & 8'hFF) + walk_carry[ring]);
        if (walk_more[ring]) begin
            walk_start[ring] = position + 1;
        end else begin
            walk_done[ring] = 1'b1;
        end
        return result;
    endfunction

    task automatic segment_start(int ring);
        int word;
        if (subframe_queue[ring].size() == 0) begin
            fail($sformatf("segment %0d: unexpected sub-frame (none expected)", ring));
            receive_record[ring] = -1;
            receive_action[ring] = NORMAL;
            receive_expect_length[ring] = 0;
            receive_expect_offset[ring] = -1;
        end else begin
            receive_record[ring] = subframe_queue[ring].pop_front();
            word = record_ring_word(receive_record[ring], ring);
            receive_action[ring] = word[7:0];
            receive_expect_length[ring] = word[31:16];
            receive_expect_offset[ring] = record_subframe_offset(receive_record[ring], ring);
        end
        while (held_queue[ring].size() > 0) begin
            return_queue[ring].push_back(held_queue[ring].pop_front() | (longint'(cycle) << 16));
        end
        if (receive_action[ring] == LONG_STRAY) begin
            // a 2,048-byte frame in front of the return, with a bad FCS and no tag in byte 10
            logic [31:0] stray_crc;
            stray_crc = 32'hFFFFFFFF;
            for (int index = 0; index < 2044; index++) begin
                push_return(ring, cycle + 1, 8'hA5, 1'b0, 1'b0);
                stray_crc = crc_byte(stray_crc, 8'hA5);
            end
            // the register itself, not its complement, so the FCS is always wrong
            for (int index = 0; index < 4; index++) begin
                push_return(ring, cycle + 1, stray_crc[8 * index +: 8], index == 3, 1'b0);
            end
        end
        receive_cut[ring] = 1'b0;
        walk_start[ring] = 16;
        walk_done[ring] = 1'b0;
        walk_carry[ring] = 0;
        subframes_seen[ring]++;
    endtask

    function automatic int record_name(int ring);
        return receive_record[ring] < 0 ? -1 : record_id(receive_record[ring]);
    endfunction

    task automatic segment_finish(int ring, int length);
        logic [31:0] crc;
        logic [31:0] received_fcs;
        bit incoming_good;
        int action;
        action = receive_action[ring];
        if (receive_record[ring] >= 0 && length != receive_expect_length[ring]) begin
            fail($sformatf("segment %0d frame %0d: sub-frame of %0d bytes, expected %0d", ring, record_name(ring), length,
                           receive_expect_length[ring]));
        end
        if (length < 64) begin
            fail($sformatf("segment %0d frame %0d: sub-frame of %0d bytes is shorter than 64", ring, record_name(ring),
                           length));
        end
        crc = 32'hFFFFFFFF;
        for (int index = 0; index < length - 4; index++) begin
            crc = crc_byte(crc, receive_bytes[ring][index]);
        end
        received_fcs = {receive_bytes[ring][length - 1], receive_bytes[ring][length - 2], receive_bytes[ring][length - 3],
                        receive_bytes[ring][length - 4]};
        incoming_good = ~crc == received_fcs;
        if (action == STALL && incoming_good) begin
            fail($sformatf("segment %0d frame %0d: sub-frame stalled past the watchdog ended with a good FCS", ring,
                           record_name(ring)));
        end
        if (action != STALL && !incoming_good) begin
            fail($sformatf("segment %0d frame %0d: sub-frame with a bad FCS", ring, record_name(ring)));
        end
        if (!incoming_good) begin
            slave_undo(ring);
        end
        undo_key[ring].delete();
        undo_value[ring].delete();
        if (action == DROP) begin
            return;
        end
        crc = 32'hFFFFFFFF;
        for (int index = 0; index < length - 4; index++) begin
            crc = crc_byte(crc, return_bytes[ring][index]);
        end
        if (action == BAD_LENGTH) begin
            push_return(ring, cycle + 1, 8'h00, 1'b0, 1'b0);
            crc = crc_byte(crc, 8'h00);
        end
        if (action == LONG_RETURN) begin
            // 2,048 bytes more than sent, in front of the FCS. Bytes 2,058 and 2,059 repeat the tag, so a byte
            // count that wrapped at 2,048 would find both the tag and the length right.
            for (int index = length - 4; index < length + 2044; index++) begin
                logic [7:0] data;
                data = index == 2058 ? return_bytes[ring][10] : index == 2059 ? return_bytes[ring][11] : 8'h00;
                push_return(ring, cycle + 1, data, 1'b0, 1'b0);
                crc = crc_byte(crc, data);
            end
        end
        crc = ~crc;
        if (!incoming_good || action == BAD_FCS) begin
            crc = ~crc;
        end
        if (action == HOLD) begin
            // held until the next sub-frame on this segment starts, then returned right in front of it
            for (int index = 0; index < length; index++) begin
                logic [7:0] data;
                data = index < length - 4 ? return_bytes[ring][index] : crc[8 * (index - length + 4) +: 8];
                held_queue[ring].push_back((longint'(index == length - 1) << 8) | longint'(data));
            end
            return;
        end
        if (action == LATE) begin
            // a late return waits aside, so the returns of later sub-frames can overtake it
            for (int index = 0; index < length; index++) begin
                logic [7:0] data;
                data = index < length - 4 ? return_bytes[ring][index] : crc[8 * (index - length + 4) +: 8];
                late_queue[ring].push_back((longint'(cycle + late_delay[ring]) << 16) | (longint'(index == length - 1) << 8) |
                                           longint'(data));
            end
            return;
        end
        for (int index = 0; index < 4; index++) begin
            int ready;
            ready = arrival_cycle[ring][length - 4 + index] + segment_delay[ring];
            if (ready <= cycle) begin
                ready = cycle + 1;
            end
            push_return(ring, ready, crc[8 * index +: 8], index == 3, index == 3 && action == TUSER);
        end
        if (action == DUPLICATE) begin
            for (int index = 0; index < length - 4; index++) begin
                push_return(ring, cycle + 1, return_bytes[ring][index], 1'b0, 1'b0);
            end
            for (int index = 0; index < 4; index++) begin
                push_return(ring, cycle + 1, crc[8 * index +: 8], index == 3, 1'b0);
            end
        end
        if (action == RUNT) begin
            // eight bytes with a bad FCS right behind the good return, while the ring still writes its masks
            for (int index = 0; index < 8; index++) begin
                push_return(ring, cycle + 1, return_bytes[ring][index], index == 7, 1'b0);
            end
        end
    endtask

    task automatic segment_byte(int ring, logic [7:0] data, bit last);
        int position;
        logic [7:0] result;
        if (receive_position[ring] == 0) begin
            segment_start(ring);
        end
        position = receive_position[ring];
        if (position >= 2048) begin
            fail($sformatf("segment %0d: sub-frame longer than 2048 bytes", ring));
            return;
        end
        receive_bytes[ring][position] = data;
        arrival_cycle[ring][position] = cycle;
        if (receive_expect_offset[ring] >= 0 && position < receive_expect_length[ring] - 4) begin
            logic [7:0] expected;
            expected = case_byte(receive_expect_offset[ring], position);
            if (receive_action[ring] == STALL) begin
                if (receive_cut[ring] || data != expected) begin
                    receive_cut[ring] = 1'b1;
                    if (data != 8'h00) begin
                        fail($sformatf("segment %0d frame %0d byte %0d: %h after the watchdog cut, expected 00", ring,
                                       record_name(ring), position, data));
                    end
                end
            end else if (data != expected) begin
                fail($sformatf("segment %0d frame %0d sub-frame byte %0d: %h, expected %h", ring, record_name(ring),
                               position, data, expected));
            end
        end else if (receive_expect_offset[ring] >= 0 && position < receive_expect_length[ring] &&
                     receive_action[ring] != STALL) begin
            logic [7:0] expected;
            expected = case_byte(receive_expect_offset[ring], position);
            if (data != expected) begin
                fail($sformatf("segment %0d frame %0d sub-frame FCS byte %0d: %h, expected %h", ring, record_name(ring),
                               position, data, expected));
            end
        end
        result = slave_step(ring, position, data);
        if (receive_action[ring] == WRONG_TAG && position == 11) begin
            result = result ^ 8'h55;
        end
        if (receive_action[ring] == WRONG_SLOT_HIGH && position == 10) begin
            result = result ^ 8'h80;
        end
        if (receive_action[ring] == WRONG_SLOT && position == 10) begin
            result = result ^ 8'h01;
        end
        return_bytes[ring][position] = result;
        if (position >= 4 && cut_through(receive_action[ring])) begin
            int ready;
            ready = arrival_cycle[ring][position - 4] + segment_delay[ring];
            if (ready <= cycle) begin
                ready = cycle + 1;
            end
            push_return(ring, ready, return_bytes[ring][position - 4], 1'b0, 1'b0);
        end
        if (receive_action[ring] == STALL && position + 1 == stall_accept[ring]) begin
            stall_until[ring] = cycle + stall_cycles[ring];
        end
        receive_position[ring] = position + 1;
        if (last) begin
            segment_finish(ring, position + 1);
            receive_position[ring] = 0;
        end
    endtask

    task automatic drive_segment(int ring);
        longint head;
        seg_tx_tready[ring] = cycle >= stall_until[ring] &&
                              (segment_ready_percent >= 100 || $urandom_range(99) < segment_ready_percent);
        if (seg_rx_tvalid[ring] && return_taken[ring]) begin
            head = return_queue[ring].pop_front();
            return_in_frame[ring] = !head[8];
            seg_rx_tvalid[ring] = 1'b0;
        end
        if (seg_rx_tvalid[ring]) begin
            return;
        end
        if (held_queue[ring].size() > 0 && subframe_queue[ring].size() == 0 && receive_position[ring] == 0) begin
            while (held_queue[ring].size() > 0) begin
                return_queue[ring].push_back(held_queue[ring].pop_front() | (longint'(cycle) << 16));
            end
        end
        if (!return_in_frame[ring] && late_queue[ring].size() > 0 && int'(late_queue[ring][0] >>> 16) <= cycle) begin
            longint parked [$];
            do begin
                head = late_queue[ring].pop_front();
                parked.push_back(head);
            end while (!head[8]);
            while (parked.size() > 0) begin
                return_queue[ring].push_front(parked.pop_back());
            end
        end
        if (return_queue[ring].size() == 0) begin
            return;
        end
        head = return_queue[ring][0];
        if (int'(head >>> 16) > cycle) begin
            return;
        end
        if (return_gap_percent > 0 && $urandom_range(99) < return_gap_percent) begin
            return;
        end
        seg_rx_tdata[ring] = head[7:0];
        seg_rx_tlast[ring] = head[8];
        seg_rx_tuser[ring] = head[9];
        seg_rx_tvalid[ring] = 1'b1;
    endtask

    task automatic sample_segment(int ring);
        return_taken[ring] = seg_rx_tvalid[ring] && seg_rx_tready[ring];
        if (seg_tx_tvalid[ring] && seg_tx_tready[ring]) begin
            if (cycle < hold_until) begin
                fail($sformatf("segment %0d sends during the post-reset hold (%0d cycles after the reset)", ring,
                               cycle - release_cycle));
            end
            segment_byte(ring, seg_tx_tdata[ring], seg_tx_tlast[ring]);
        end
    endtask

    function automatic bit segments_idle();
        for (int ring = 0; ring < 4; ring++) begin
            if (receive_position[ring] != 0 || return_queue[ring].size() != 0 || late_queue[ring].size() != 0 ||
                held_queue[ring].size() != 0 ||
                seg_rx_tvalid[ring] || subframe_queue[ring].size() != 0) begin
                return 1'b0;
            end
        end
        return 1'b1;
    endfunction

    // CORE RESET
    task automatic reset_assert();
        send_queue.delete();
        expect_queue.delete();
        output_beat = 0;
        in_flight = 0;
        for (int index = 0; index < 6; index++) begin
            expect_top[index] = 0;
        end
        for (int ring = 0; ring < 4; ring++) begin
            int lasts;
            if (receive_position[ring] != 0) begin
                slave_undo(ring);
            end
            undo_key[ring].delete();
            undo_value[ring].delete();
            receive_position[ring] = 0;
            subframe_queue[ring].delete();
            while (return_queue[ring].size() > 0 && !return_queue[ring][return_queue[ring].size() - 1][8]) begin
                void'(return_queue[ring].pop_back());
            end
            if (return_in_frame[ring] || (seg_rx_tvalid[ring] && return_taken[ring])) begin
                longint head;
                do begin
                    head = return_queue[ring].pop_front();
                end while (!head[8] && return_queue[ring].size() > 0);
            end
            seg_rx_tvalid[ring] = 1'b0;
            return_taken[ring] = 1'b0;
            return_in_frame[ring] = 1'b0;
            stall_until[ring] = 0;
            while (held_queue[ring].size() > 0) begin
                return_queue[ring].push_back(held_queue[ring].pop_front() | (longint'(cycle) << 16));
            end
            lasts = 0;
            foreach (return_queue[ring][index]) begin
                if (return_queue[ring][index][8]) begin
                    lasts++;
                end
            end
            foreach (late_queue[ring][index]) begin
                if (late_queue[ring][index][8]) begin
                    lasts++;
                end
            end
            stale_returns[ring] += lasts;
            for (int index = 0; index < 8; index++) begin
                expect_ring[ring][index] = 0;
            end
            expect_ring[ring][3] = lasts;
        end
    endtask

    task automatic check_reset_ports();
        if (!(reset_active || cycle - release_cycle <= 1)) begin
            return;
        end
        if (trunk_rx_tready) begin
            fail("trunk_rx_tready high during a core reset or in the first cycle after");
        end
        if (trunk_tx_tvalid) begin
            fail("trunk_tx_tvalid high during a core reset or in the first cycle after");
        end
        for (int ring = 0; ring < 4; ring++) begin
            if (seg_tx_tvalid[ring]) begin
                fail($sformatf("seg%0d_tx_tvalid high during a core reset or in the first cycle after", ring));
            end
            if (seg_rx_tready[ring]) begin
                fail($sformatf("seg%0d_rx_tready high during a core reset or in the first cycle after", ring));
            end
        end
    endtask

    // RECEIVE BACKPRESSURE
    // Outside a core reset segn_rx_tready may stay low for RECEIVE_READY_LOW_LIMIT cycles at most, the
    // cycles after a release included.
    int receive_ready_low [4] = '{0, 0, 0, 0};
    int receive_ready_low_max [4] = '{0, 0, 0, 0};

    task automatic check_receive_ready();
        for (int ring = 0; ring < 4; ring++) begin
            if (reset_active || seg_rx_tready[ring]) begin
                receive_ready_low[ring] = 0;
            end else begin
                receive_ready_low[ring]++;
                if (receive_ready_low[ring] > receive_ready_low_max[ring]) begin
                    receive_ready_low_max[ring] = receive_ready_low[ring];
                end
                if (receive_ready_low[ring] == RECEIVE_READY_LOW_LIMIT + 1) begin
                    fail($sformatf("seg%0d_rx_tready low for more than %0d cycles", ring, RECEIVE_READY_LOW_LIMIT));
                end
            end
        end
    endtask

    // CLOCK DOMAIN ENGINE
    always begin
        @(negedge clk);
        cycle++;
        if (cycle > cycle_limit && !finished) begin
            error_count = error_limit - 1;
            fail($sformatf("watchdog: run not finished after %0d cycles", cycle_limit));
        end
        if (reset_request > 0) begin
            if (!reset_active) begin
                reset_active = 1'b1;
                judging = 1'b1;
                rst_n = 1'b0;
                reset_assert();
            end
            reset_request--;
        end else if (reset_active) begin
            reset_active = 1'b0;
            rst_n = 1'b1;
            release_cycle = cycle;
            hold_until = cycle + HOLD_CYCLES - 8;
        end
        drive_input();
        drive_output();
        for (int ring = 0; ring < 4; ring++) begin
            drive_segment(ring);
        end
        #0.1;
        if (judging) begin
            check_reset_ports();
            check_receive_ready();
            sample_input();
            sample_output();
            for (int ring = 0; ring < 4; ring++) begin
                sample_segment(ring);
            end
        end
    end

    task automatic wait_cycles(int count);
        int target;
        target = cycle + count;
        wait (cycle >= target);
    endtask

    // APB MASTER

    // an access starts at the first rising edge of its setup phase
    always @(posedge pclk) begin
        if (apb_psel && !apb_penable && access_start_time < 0.0) begin
            access_start_time = $realtime;
        end
    end

    task automatic apb_access(bit write, logic [11:0] address, logic [31:0] data, output logic [31:0] rdata,
                              output bit error);
        int waited;
        rdata = '0;
        error = 1'b0;
        apb_aborted = 1'b0;
        if (!apb_start_now) begin
            @(negedge pclk);
        end
        apb_start_now = 1'b0;
        access_start_time = -1.0;
        access_end_time = -1.0;
        apb_psel = 1'b1;
        apb_penable = 1'b0;
        apb_pwrite = write;
        apb_paddr = address;
        apb_pwdata = data;
        @(negedge pclk);
        apb_penable = 1'b1;
        waited = 0;
        forever begin
            #0.1;
            if (!presetn) begin
                apb_aborted = 1'b1;
                apb_psel = 1'b0;
                apb_penable = 1'b0;
                return;
            end
            if (apb_pready) begin
                rdata = apb_prdata;
                error = apb_pslverr;
                apb_answer_time = $realtime;
                break;
            end
            @(negedge pclk);
            waited++;
            if (waited > APB_LIMIT) begin
                fail($sformatf("APB %s of %h not answered within %0d pclk cycles", write ? "write" : "read", address,
                               APB_LIMIT));
                apb_psel = 1'b0;
                apb_penable = 1'b0;
                error = 1'b1;
                return;
            end
        end
        // The access ends at the next rising edge. rst_n can change on that very edge, so the last core reset
        // before the end is taken just after it.
        @(posedge pclk);
        access_end_time = $realtime;
        #0.01;
        end_reset_fall = core_reset_time;
        end_reset_rise = rst_rise_time;
        end_in_reset = !rst_n;
        @(negedge pclk);
        apb_psel = 1'b0;
        apb_penable = 1'b0;
    endtask

    task automatic apb_write(logic [11:0] address, logic [31:0] data, bit expect_error);
        logic [31:0] rdata;
        bit error;
        apb_access(1'b1, address, data, rdata, error);
        if (!apb_aborted && error != expect_error) begin
            fail($sformatf("APB write %h = %h: PSLVERR %0d, expected %0d", address, data, error, expect_error));
        end
    endtask

    task automatic apb_read(logic [11:0] address, output logic [31:0] rdata, output bit error);
        apb_access(1'b0, address, 32'h0, rdata, error);
        if (error && rdata != 0 && !apb_aborted) begin
            fail($sformatf("APB read %h answered with PSLVERR returned %h, expected 0", address, rdata));
        end
    endtask

    task automatic apb_check(logic [11:0] address, logic [31:0] expected, logic [31:0] mask, bit expect_error);
        logic [31:0] rdata;
        bit error;
        apb_read(address, rdata, error);
        if (error != expect_error) begin
            fail($sformatf("APB read %h: PSLVERR %0d, expected %0d", address, error, expect_error));
        end else if ((rdata & mask) != (expected & mask)) begin
            fail($sformatf("APB read %h: %h, expected %h (mask %h)", address, rdata, expected, mask));
        end
    endtask

    // COUNTERS
    task automatic check_counters();
        logic [31:0] value;
        bit error;
        int seen [7];
        int spare;
        int any_seen;
        for (int index = 0; index < 5; index++) begin
            apb_read(12'h010 + 12'(4 * index), value, error);
            seen[index] = value;
        end
        if (seen[0] != expect_top[0]) begin
            fail($sformatf("RX_FRAMES %0d, expected %0d", seen[0], expect_top[0]));
        end
        if (seen[4] != expect_top[5]) begin
            fail($sformatf("TX_FRAMES %0d, expected %0d", seen[4], expect_top[5]));
        end
        any_seen = 0;
        for (int index = 1; index < 4; index++) begin
            if (seen[index] < expect_top[index]) begin
                fail($sformatf("top error counter at %h is %0d, expected %0d", 12'h010 + 12'(4 * index), seen[index],
                               expect_top[index]));
            end
            any_seen += seen[index] - expect_top[index];
        end
        if (any_seen != expect_top[4]) begin
            fail($sformatf("top error counters FCS/length/malformed %0d/%0d/%0d, expected %0d/%0d/%0d plus %0d in any",
                           seen[1], seen[2], seen[3], expect_top[1], expect_top[2], expect_top[3], expect_top[4]));
        end
        for (int ring = 0; ring < 4; ring++) begin
            logic [11:0] base;
            base = 12'h400 + 12'(ring * 12'h200);
            for (int index = 0; index < 6; index++) begin
                apb_read(base + 12'h010 + 12'(4 * index), value, error);
                seen[index] = value;
            end
            spare = (seen[2] - expect_ring[ring][2]) + (seen[3] - expect_ring[ring][3]);
            if (seen[0] != expect_ring[ring][0] || seen[1] != expect_ring[ring][1] || seen[4] != expect_ring[ring][4] ||
                seen[5] != expect_ring[ring][5] || seen[2] < expect_ring[ring][2] || seen[3] < expect_ring[ring][3] ||
                spare != expect_ring[ring][6]) begin
                fail($sformatf("ring %0d counters TX/RX/FCS/TAG/LENGTH/LOST %0d/%0d/%0d/%0d/%0d/%0d, expected %0d/%0d/%0d/%0d/%0d/%0d plus %0d in FCS or TAG",
                               ring, seen[0], seen[1], seen[2], seen[3], seen[4], seen[5], expect_ring[ring][0],
                               expect_ring[ring][1], expect_ring[ring][2], expect_ring[ring][3], expect_ring[ring][4],
                               expect_ring[ring][5], expect_ring[ring][6]));
            end
            if (seen[1] + seen[5] != expect_ring[ring][7]) begin
                fail($sformatf("ring %0d RX_FRAMES %0d plus LOST %0d after drain, expected the %0d good frames with ring work",
                               ring, seen[1], seen[5], expect_ring[ring][7]));
            end
        end
    endtask

    // SCRIPT
    task automatic queue_frame(int record);
        int top_word;
        top_word = case_words[record + 9];
        send_queue.push_back(record);
        if (record_output_length(record) > 0) begin
            expect_queue.push_back(record);
        end
        for (int ring = 0; ring < 4; ring++) begin
            int ring_word;
            int delta_word;
            ring_word = record_ring_word(record, ring);
            if (ring_word[31:16] != 0) begin
                subframe_queue[ring].push_back(record);
            end
            delta_word = case_words[record + 10 + ring];
            for (int index = 0; index < 8; index++) begin
                expect_ring[ring][index] += (delta_word >> (4 * index)) & 15;
            end
        end
        for (int index = 0; index < 6; index++) begin
            expect_top[index] += (top_word >> (4 * index)) & 15;
        end
    endtask

    task automatic wait_sent();
        int waited;
        waited = 0;
        while (send_queue.size() > 0 || input_active) begin
            wait_cycles(1);
            waited++;
            if (waited > 100000) begin
                fail("trunk input blocked: frames not accepted");
                return;
            end
        end
    endtask

    task automatic drain();
        int waited;
        waited = 0;
        while (send_queue.size() > 0 || input_active || expect_queue.size() > 0 || !segments_idle()) begin
            wait_cycles(16);
            waited += 16;
            if (waited > 100000) begin
                fail($sformatf("drain timed out: %0d frames to send, %0d outputs missing, sub-frames missing %0d/%0d/%0d/%0d",
                               send_queue.size() + input_active, expect_queue.size(), subframe_queue[0].size(),
                               subframe_queue[1].size(), subframe_queue[2].size(), subframe_queue[3].size()));
                return;
            end
        end
        wait_cycles(64);
    endtask

    task automatic poll(logic [11:0] address, logic [31:0] expected, logic [31:0] mask, int tries);
        logic [31:0] value;
        bit error;
        for (int attempt = 0; attempt < tries; attempt++) begin
            apb_read(address, value, error);
            if (!error && (value & mask) == (expected & mask)) begin
                return;
            end
        end
        fail($sformatf("poll of %h for %h (mask %h) gave up after %0d reads, last %h", address, expected, mask, tries,
                       value));
    endtask

    task automatic run_script();
        int position;
        position = 0;
        forever begin
            logic [7:0] operation;
            int count;
            logic [31:0] argument [5];
            operation = case_words[position][31:24];
            count = case_words[position][23:0];
            for (int index = 0; index < 5; index++) begin
                argument[index] = case_words[position + 1 + index];
            end
            case (operation)
                OP_FRAME: queue_frame(position);
                OP_WRITE: apb_write(argument[0][11:0], argument[1], argument[2][0]);
                OP_READ: apb_check(argument[0][11:0], argument[1], argument[2], argument[3][0]);
                OP_POLL: poll(argument[0][11:0], argument[1], argument[2], argument[3]);
                OP_DRAIN: drain();
                OP_COUNTERS: check_counters();
                OP_SEGMENT: begin
                    segment_delay[argument[0]] = argument[1];
                    late_delay[argument[0]] = argument[2];
                    stall_accept[argument[0]] = argument[3];
                    stall_cycles[argument[0]] = argument[4];
                end
                OP_WAIT: wait_cycles(argument[0]);
                OP_STEP: run_step(argument[0], argument[1], argument[2], argument[3]);
                OP_SLAVES: begin
                    slave_start[argument[0]][argument[1]] = argument[2];
                    slave_length[argument[0]][argument[1]] = argument[3];
                end
                OP_SENT: wait_sent();
                OP_MODE: begin
                    input_gap_percent = argument[0];
                    output_ready_percent = argument[1];
                    segment_ready_percent = argument[2];
                    return_gap_percent = argument[3];
                end
                OP_END: return;
                default: begin
                    fail($sformatf("case script: unknown operation %h at word %0d", operation, position));
                    return;
                end
            endcase
            position += 1 + count;
        end
    endtask

    // RUN-SPECIFIC STEPS

    always begin
        @(negedge pclk);
        pclk_cycle++;
        #0.1;
        if (apb_psel && apb_penable && apb_pready && (!presetn || pclk_cycle - presetn_release_pclk <= 1)) begin
            fail("apb_pready high in an access during presetn or in the first pclk cycle after");
        end
    end

    always @(negedge rst_n) begin
        core_reset_seen = 1'b1;
        core_reset_time = $realtime;
    end

    // CORE RESET RULES OF AN APB ACCESS
    // Judged against the last core reset before the access ended. An access in flight during it is refused,
    // unless rst_n fell three pclk cycles or less before the end, when an answer without PSLVERR is allowed
    // and the reset clears the write. One whose setup phase begins at or after the rise of rst_n is refused
    // under two pclk cycles and performed from six, and between the two a write answered without PSLVERR
    // stays written.
    localparam real PCLK_PERIOD_NS = 20.0;
    localparam int RULE_REFUSED = 0;
    localparam int RULE_PERFORMED = 1;
    localparam int RULE_LATE_RESET = 2;
    localparam int RULE_EARLY_START = 3;

    // Times are compared in whole picoseconds, the simulation's time step, so that a reset exactly on a
    // boundary is judged by the rule and not by rounding.
    function automatic longint picoseconds(real nanoseconds);
        return longint'(nanoseconds * 1000.0);
    endfunction

    function automatic int access_rule();
        longint since_rise;
        since_rise = picoseconds(access_start_time - end_reset_rise);
        if (end_in_reset || since_rise < 0) begin
            if (picoseconds(access_end_time - end_reset_fall) > picoseconds(3.0 * PCLK_PERIOD_NS)) begin
                return RULE_REFUSED;
            end
            return RULE_LATE_RESET;
        end
        if (since_rise < picoseconds(2.0 * PCLK_PERIOD_NS)) begin
            return RULE_REFUSED;
        end
        if (since_rise < picoseconds(6.0 * PCLK_PERIOD_NS)) begin
            return RULE_EARLY_START;
        end
        return RULE_PERFORMED;
    endfunction

    // Judges the last access and tells whether a write by it must still be in the register
    task automatic judge_reset_access(string what, bit write, logic [31:0] rdata, bit error, logic [31:0] read_value,
                                      output bit kept);
        int rule;
        string timing;
        kept = 1'b0;
        if (access_end_time < 0.0) begin
            return;
        end
        rule = access_rule();
        kept = !error && (rule == RULE_PERFORMED || rule == RULE_EARLY_START);
        if (end_in_reset || picoseconds(access_start_time - end_reset_rise) < 0) begin
            timing = $sformatf("in flight at a core reset, rst_n fell %0.1f ns before its end",
                               access_end_time - end_reset_fall);
            if (end_in_reset) begin
                timing = {timing, " and was still low"};
            end
        end else begin
            timing = $sformatf("whose setup phase began %0.1f ns after rst_n rose", access_start_time - end_reset_rise);
        end
        if (core_reset_time > access_end_time) begin
            timing = {timing, ", before a core reset"};
        end
        note($sformatf("%s %s: PSLVERR %0d", what, timing, error));
        if (rule == RULE_REFUSED && !error) begin
            fail($sformatf("%s %s was answered without PSLVERR", what, timing));
        end
        if (rule == RULE_PERFORMED && error) begin
            fail($sformatf("%s %s was refused", what, timing));
        end
        if (!write && !error && rdata != read_value) begin
            fail($sformatf("%s %s returned %h, expected %h", what, timing, rdata, read_value));
        end
        if (!write && error && rdata != 32'h0) begin
            fail($sformatf("%s %s was refused with data %h, expected 0", what, timing, rdata));
        end
    endtask

    // a write kept by the last access is cleared by any core reset that fell at or after its end
    function automatic bit still_written(bit kept);
        return kept && core_reset_time < access_end_time;
    endfunction

    function automatic int returns_queued();
        int count;
        count = 0;
        for (int ring = 0; ring < 4; ring++) begin
            foreach (return_queue[ring][index]) begin
                if (return_queue[ring][index][8]) begin
                    count++;
                end
            end
        end
        return count;
    endfunction

    // frames done, a frame entering the trunk, and whole returns held back on the segments
    task automatic wait_mid_traffic();
        int waited;
        waited = 0;
        while (!(frames_checked >= 2 && input_active && input_beat > 2 && returns_queued() > 0) && waited < 40000) begin
            wait_cycles(1);
            waited++;
        end
        if (waited >= 40000) begin
            fail("core_reset: traffic never reached the state wanted for the reset");
        end
    endtask

    // a core reset in mid-traffic with an APB write in flight, then an access in the first pclk cycle after it
    task automatic step_core_reset();
        logic [31:0] rdata;
        bit error;
        bit kept;
        wait_mid_traffic();
        note($sformatf("core reset in mid-traffic, sub-frame bytes received %0d/%0d/%0d/%0d, trunk beat %0d",
                       receive_position[0], receive_position[1], receive_position[2], receive_position[3], input_beat));
        fork
            begin
                apb_access(1'b1, 12'h808, 32'h00AB_CDEF, rdata, error);
                judge_reset_access("APB write of ring 2 WATCHDOG", 1'b1, rdata, error, 32'h0, kept);
                if (reset_active) begin
                    apb_access(1'b0, 12'h000, 32'h0, rdata, error);
                    judge_reset_access("APB read of ID", 1'b0, rdata, error, REGISTER_ID, kept);
                end
            end
            begin
                repeat (3) @(negedge pclk);
                reset_request = 60;
                wait (reset_active);
            end
        join
        if (!reset_active) begin
            fail("APB accesses started at a core reset did not end within the 60-cycle reset");
        end
        wait (!reset_active);
        note($sformatf("returns of frames sent before the reset, to be discarded: %0d/%0d/%0d/%0d", stale_returns[0],
                       stale_returns[1], stale_returns[2], stale_returns[3]));
        apb_access(1'b1, 12'hA08, 32'h00C0_FFEE, rdata, error);
        judge_reset_access("APB write of ring 3 WATCHDOG in the first pclk cycle", 1'b1, rdata, error, 32'h0, kept);
        apb_check(12'hA08, still_written(kept) ? 32'h00C0_FFEE : 32'h0000_8000, 32'h00FF_FFFF, 1'b0);
        apb_access(1'b0, 12'h000, 32'h0, rdata, error);
        if (error || rdata != REGISTER_ID) begin
            fail($sformatf("ID read after a core reset: %h, PSLVERR %0d", rdata, error));
        end
    endtask

    // presetn alone in the middle of a write, at each stage of the crossing, while frames flow
    task automatic step_apb_reset();
        logic [31:0] rdata;
        logic [31:0] previous;
        bit error;
        int checked_before;
        checked_before = frames_checked;
        apb_check(12'h608, 32'h0002_0000, 32'h00FF_FFFF, 1'b0);
        previous = 32'h0002_0000;
        for (int attempt = 0; attempt < 12; attempt++) begin
            logic [31:0] value;
            value = 32'h0002_0000 + 32'(attempt + 1) * 32'h0000_1111;
            fork
                apb_access(1'b1, 12'h608, value, rdata, error);
                begin
                    repeat (attempt + 1) @(negedge pclk);
                    presetn = 1'b0;
                    repeat (3) @(negedge pclk);
                    presetn = 1'b1;
                    presetn_release_pclk = pclk_cycle;
                end
            join
            apb_start_now = 1'b1;
            apb_access(1'b0, 12'h000, 32'h0, rdata, error);
            if (error || rdata != REGISTER_ID) begin
                fail($sformatf("ID read in the first pclk cycle after presetn: %h, PSLVERR %0d", rdata, error));
            end
            apb_read(12'h608, rdata, error);
            if (error || (rdata != previous && rdata != value)) begin
                fail($sformatf("WATCHDOG after a write cut by presetn: %h, expected %h (no effect) or %h (intact)",
                               rdata, previous, value));
            end
            if (rdata == value) begin
                note($sformatf("write cut by presetn after %0d pclk cycles took effect", attempt + 1));
            end
            previous = rdata;
        end
        note($sformatf("%0d frames forwarded while presetn was cycled", frames_checked - checked_before));
        if (frames_checked == checked_before) begin
            fail("no frame was forwarded while presetn was cycled");
        end
        apb_write(12'h608, 32'h0002_0000, 1'b0);
    endtask

    // FIRST CLK CYCLE AFTER A CORE RESET
    // rst_n is released at a clk falling edge, so the first cycle after the reset runs from the next rising
    // edge for one period. The monitor records where the aligned access really fell.
    real first_cycle_start = -1.0;
    bit  alignment_armed = 0;
    real setup_edge = -1.0;
    real access_edge = -1.0;

    always @(posedge rst_n) begin
        rst_rise_time = $realtime;
        first_cycle_start = -1.0;
    end

    always @(posedge clk) begin
        if (rst_n === 1'b1 && rst_rise_time >= 0.0 && first_cycle_start < 0.0) begin
            first_cycle_start = $realtime;
        end
    end

    always @(posedge pclk) begin
        if (alignment_armed && apb_psel && !apb_penable && setup_edge < 0.0) begin
            setup_edge = $realtime;
        end
        if (alignment_armed && apb_psel && apb_penable && access_edge < 0.0) begin
            access_edge = $realtime;
        end
    end

    // The pclk rising edge after now whose place in the first clk cycle after a release comes closest to the
    // given fraction of the period. Rising edges of pclk fall at 10 + 20j ns and falling edges of clk at
    // whole periods.
    function automatic real aligned_edge(real now, real earliest, real fraction);
        real best;
        real best_score;
        best = -1.0;
        best_score = 2.0;
        for (int step = 0; step < 32; step++) begin
            real edge_time;
            real release_time;
            real score;
            edge_time = 10.0 + 20.0 * ($floor((now + earliest) / 20.0) + step);
            release_time = $floor((edge_time - period_ns / 2.0) / period_ns) * period_ns;
            score = (edge_time - release_time - period_ns / 2.0) / period_ns - fraction;
            score = score < 0.0 ? -score : score;
            if (score < best_score) begin
                best = edge_time;
                best_score = score;
            end
        end
        return best;
    endfunction

    // A core reset of the given length in clk cycles, released so that the APB access's setup phase
    // (lead 1) or access phase (lead 0) is sampled at a pclk edge inside the first clk cycle after it.
    task automatic aligned_reset_access(int length, real fraction, bit lead, bit write, logic [11:0] address,
                                        logic [31:0] data, output bit written_after_reset);
        real edge_time;
        real release_time;
        real reset_time;
        real apb_time;
        real now;
        real sampled;
        logic [31:0] rdata;
        bit error;
        bit kept;
        written_after_reset = 1'b0;
        now = $realtime;
        edge_time = aligned_edge(now, 60.0 + (length + 2) * period_ns, fraction);
        release_time = $floor((edge_time - period_ns / 2.0) / period_ns) * period_ns;
        // the request is set half a cycle before the falling edge that asserts the reset
        reset_time = release_time - length * period_ns - period_ns / 2.0;
        apb_time = edge_time - (lead ? 10.0 : 30.0) + 0.05;
        setup_edge = -1.0;
        access_edge = -1.0;
        alignment_armed = 1'b1;
        fork
            begin
                #(reset_time - now);
                reset_request = length;
            end
            begin
                #(apb_time - now);
                apb_start_now = 1'b1;
                apb_access(write, address, data, rdata, error);
            end
        join
        alignment_armed = 1'b0;
        sampled = lead ? setup_edge : access_edge;
        if (first_cycle_start < 0.0 || sampled < first_cycle_start || sampled >= first_cycle_start + period_ns) begin
            fail($sformatf("aligned APB %s phase at %0.2f ns missed the first clk cycle after rst_n rose (%0.2f ns)",
                           lead ? "setup" : "access", sampled, first_cycle_start));
            return;
        end
        judge_reset_access($sformatf("core reset of %0d cycles, APB %s %h with its %s phase %0.2f ns into the first clk cycle",
                                     length, write ? "write" : "read", address, lead ? "setup" : "access",
                                     sampled - first_cycle_start), write, rdata, error, REGISTER_ID, kept);
        written_after_reset = still_written(kept);
    endtask

    // Core resets of the shortest allowed length and longer, each ending as an APB access reaches the port
    // early, midway and late in the first clk cycle after it. Each write targets a WATCHDOG register, which
    // must keep its reset value.
    task automatic step_first_cycle_access();
        real fractions [3] = '{0.15, 0.5, 0.85};
        int lengths [2] = '{2, 8};
        int number;
        bit written_after_reset;
        number = 0;
        foreach (lengths[length_index]) begin
            foreach (fractions[fraction_index]) begin
                for (int lead = 0; lead < 2; lead++) begin
                    logic [11:0] address;
                    bit write;
                    write = ((fraction_index + lead) % 2) == 0;
                    address = write ? 12'h408 + 12'(12'h200 * (number % 4)) : 12'h000;
                    aligned_reset_access(lengths[length_index], fractions[fraction_index], lead[0], write, address,
                                         32'h0055_0000 + 32'(number), written_after_reset);
                    // the core-reset flag clears a few pclk cycles after the reset has ended
                    repeat (20) @(negedge pclk);
                    if (write) begin
                        apb_check(address, written_after_reset ? 32'h0055_0000 + 32'(number) : 32'h0000_8000,
                                  32'h00FF_FFFF, 1'b0);
                    end
                    number++;
                end
            end
        end
    endtask

    // a core reset of three cycles while an APB read waits in the crossing
    task automatic step_short_reset();
        logic [31:0] rdata;
        bit error;
        bit kept;
        fork
            begin
                apb_access(1'b0, 12'h000, 32'h0, rdata, error);
                judge_reset_access("APB read of ID at a short core reset", 1'b0, rdata, error, REGISTER_ID, kept);
            end
            begin
                repeat (2) @(negedge pclk);
                reset_request = 3;
                wait (reset_active);
                wait (!reset_active);
            end
        join
    endtask

    // TIMED CORE RESETS
    // A core reset of the given length placed against the trunk input or an APB access: offset cycles after
    // the tlast of the last queued frame is taken (at 0), at beat offset of that frame (at 1), or offset
    // cycles after the setup phase of a WATCHDOG write (at 2).
    localparam int AFTER_TLAST = 0;
    localparam int AT_BEAT = 1;
    localparam int IN_WRITE = 2;
    localparam int AFTER_RELEASE = 3;

    int last_record_taken = -1;

    task automatic wait_frame_point(int reference, int offset);
        int record;
        int waited;
        record = send_queue.size() > 0 ? send_queue[$] : (input_active ? input_record : -1);
        if (record < 0) begin
            fail("timed core reset: no frame queued to place it against");
            return;
        end
        waited = 0;
        while (waited < 40000) begin
            if (reference == AFTER_TLAST && last_record_taken == record) begin
                break;
            end
            if (reference == AT_BEAT && input_active && input_record == record && input_beat >= offset) begin
                break;
            end
            wait_cycles(1);
            waited++;
        end
        if (waited >= 40000) begin
            fail($sformatf("timed core reset: frame %0d never reached the point wanted", record_id(record)));
        end
        if (reference == AFTER_TLAST) begin
            wait_cycles(offset);
        end
    endtask

    task automatic step_timed_reset(int reference, int offset, int length);
        logic [31:0] rdata;
        bit error;
        bit kept;
        logic [11:0] address;
        if (reference != IN_WRITE) begin
            wait_frame_point(reference, offset);
            note($sformatf("core reset of %0d cycles %0s %0d, trunk beat %0d, output beat %0d", length,
                           reference == AFTER_TLAST ? "after the last tlast by" : "at trunk beat", offset, input_beat,
                           output_beat));
            reset_request = length;
            wait (reset_active);
            wait (!reset_active);
            return;
        end
        address = 12'h408 + 12'(12'h200 * (offset % 4));
        fork
            begin
                apb_access(1'b1, address, 32'h0077_0000 + 32'(offset), rdata, error);
                judge_reset_access($sformatf("WATCHDOG write with a core reset of %0d cycles %0d cycles into it",
                                             length, offset), 1'b1, rdata, error, 32'h0, kept);
            end
            begin
                wait (apb_psel);
                wait_cycles(offset);
                reset_request = length;
                wait (reset_active);
                wait (!reset_active);
            end
        join
        wait (!reset_active);
        repeat (20) @(negedge pclk);
        apb_check(address, still_written(kept) ? 32'h0077_0000 + 32'(offset) : 32'h0000_8000, 32'h00FF_FFFF, 1'b0);
    endtask

    // A core reset of the given length in clk cycles, placed so that the setup phase of a WATCHDOG write begins
    // exactly offset eighths of a pclk cycle after rst_n rises. Falling edges of clk are at whole periods and
    // rising edges of pclk at 10 + 20j ns, so every offset on the 2.5 ns grid is met by one of three pclk edges
    // in a row.
    task automatic step_release_access(int offset, int length);
        real delay;
        real now;
        real start_edge;
        real release_time;
        real reset_time;
        logic [31:0] rdata;
        logic [31:0] data;
        logic [11:0] address;
        bit error;
        bit kept;
        delay = offset * PCLK_PERIOD_NS / 8.0;
        now = $realtime;
        start_edge = 10.0 + PCLK_PERIOD_NS * ($floor((now + 60.0 + (length + 2) * period_ns + delay) / PCLK_PERIOD_NS) + 1);
        release_time = start_edge - delay;
        for (int step = 0; step < 3; step++) begin
            real cycles;
            cycles = release_time / period_ns;
            if (cycles - $floor(cycles + 0.5) < 0.001 && $floor(cycles + 0.5) - cycles < 0.001) begin
                break;
            end
            start_edge += PCLK_PERIOD_NS;
            release_time = start_edge - delay;
        end
        reset_time = release_time - length * period_ns - period_ns / 2.0;
        address = 12'h408 + 12'(12'h200 * (offset & 3));
        data = 32'h0066_0000 + 32'(offset & 16'hFFFF);
        fork
            begin
                #(reset_time - now);
                reset_request = length;
            end
            begin
                #(start_edge - 10.0 + 0.05 - now);
                apb_start_now = 1'b1;
                apb_access(1'b1, address, data, rdata, error);
            end
        join
        if (access_start_time - start_edge > 0.01 || start_edge - access_start_time > 0.01
            || end_reset_rise - release_time > 0.01 || release_time - end_reset_rise > 0.01) begin
            fail($sformatf("aligned WATCHDOG write set up at %0.2f ns, rst_n rose at %0.2f ns, wanted %0.2f and %0.2f",
                           access_start_time, end_reset_rise, start_edge, release_time));
            return;
        end
        judge_reset_access($sformatf("WATCHDOG write with a core reset of %0d cycles", length), 1'b1, rdata, error,
                           32'h0, kept);
        repeat (20) @(negedge pclk);
        apb_check(address, still_written(kept) ? data : 32'h0000_8000, 32'h00FF_FFFF, 1'b0);
    endtask

    task automatic run_step(int number, int reference, int offset, int length);
        if (test_name == "core_reset" && number == 4 && reference == AFTER_RELEASE) begin
            step_release_access(offset, length);
        end else if (test_name == "core_reset" && number == 4) begin
            step_timed_reset(reference, offset, length);
        end else if (test_name == "core_reset" && number == 1) begin
            step_core_reset();
        end else if (test_name == "core_reset" && number == 2) begin
            step_short_reset();
        end else if (test_name == "core_reset" && number == 3) begin
            step_first_cycle_access();
        end else if (test_name == "apb_reset" && number == 1) begin
            step_apb_reset();
        end else begin
            fail($sformatf("case script: no step %0d in run %s", number, test_name));
        end
    endtask

    task automatic finish_run();
        if (full_rate_low_cycles > 0) begin
            report_full_rate_low();
        end
        note($sformatf("longest segn_rx_tready low outside a core reset %0d/%0d/%0d/%0d cycles",
                       receive_ready_low_max[0], receive_ready_low_max[1], receive_ready_low_max[2],
                       receive_ready_low_max[3]));
        if (test_name == "workload") begin
            $display("FIGURE parser_frame_cycles %0d", parser_cycles_max);
            $display("FIGURE merge_frame_cycles %0d", merge_cycles_max);
            $display("FIGURE traffic_start_ns %0.2f", traffic_start_ns);
            $display("FIGURE traffic_end_ns %0.2f", traffic_end_ns);
            note($sformatf("traffic window %0d cycles: trunk input beats in %0d, trunk output beats in %0d",
                           traffic_end_cycle - traffic_start_cycle + 1, input_beats_total, output_beats_at_end));
        end
        if (test_name == "backpressure") begin
            note($sformatf("most frames in flight %0d, trunk input stalls inside a frame %0d", in_flight_max,
                           mid_frame_stalls));
            if (in_flight_max < 2) begin
                fail("backpressure never had both slots in use");
            end
        end
    endtask

    // MAIN
    initial begin
        string case_file;
        rst_n = 1'b1;
        presetn = 1'b1;
        apb_psel = 1'b0;
        apb_penable = 1'b0;
        apb_pwrite = 1'b0;
        apb_paddr = '0;
        apb_pwdata = '0;
        trunk_rx_tvalid = 1'b0;
        trunk_rx_tdata = '0;
        trunk_rx_tkeep = '0;
        trunk_rx_tlast = 1'b0;
        trunk_tx_tready = 1'b1;
        scan_en = 1'b0;
        scan_mode = 1'b0;
        scan_in = '0;
        cycle = 0;
        if (!$value$plusargs("cycle_limit=%d", cycle_limit)) begin
            cycle_limit = 250000;
        end
        release_cycle = -100;
        hold_until = 0;
        output_ready_percent = 100;
        segment_ready_percent = 100;
        for (int index = 0; index < 6; index++) begin
            expect_top[index] = 0;
        end
        for (int ring = 0; ring < 4; ring++) begin
            for (int index = 0; index < 8; index++) begin
                expect_ring[ring][index] = 0;
            end
            stall_until[ring] = 0;
            receive_position[ring] = 0;
            receive_record[ring] = -1;
            receive_action[ring] = NORMAL;
            receive_cut[ring] = 1'b0;
            walk_done[ring] = 1'b0;
            return_taken[ring] = 1'b0;
            return_in_frame[ring] = 1'b0;
            stale_returns[ring] = 0;
            subframes_seen[ring] = 0;
            seg_tx_tready[ring] = 1'b0;
            seg_rx_tvalid[ring] = 1'b0;
            seg_rx_tdata[ring] = '0;
            seg_rx_tlast[ring] = 1'b0;
            seg_rx_tuser[ring] = 1'b0;
            segment_delay[ring] = 10 + 5 * ring;
            late_delay[ring] = 4000;
            stall_accept[ring] = 20;
            stall_cycles[ring] = 3000;
            for (int window = 0; window < SLAVE_WINDOWS; window++) begin
                slave_start[ring][window] = '0;
                slave_length[ring][window] = '0;
            end
        end
        if (!$value$plusargs("max_errors=%d", error_limit)) begin
            error_limit = 5;
        end
        if (!$value$plusargs("test=%s", test_name)) begin
            test_name = "workload";
        end
        case_file = $sformatf("tests/cases/%s.hex", test_name);
        for (int index = 0; index < CASE_WORDS; index++) begin
            case_words[index] = {OP_END[7:0], 24'd0};
        end
        $readmemh(case_file, case_words);
        if (case_words[0][31:24] == OP_END[7:0]) begin
            fail($sformatf("no case script in %s", case_file));
        end
        $display("BENCH NOTE test %s, clk period %0.3f ns, cases from %s", test_name, period_ns, case_file);

        // power-on resets of both domains, asserted before the first clock edge
        #1.0;
        rst_n = 1'b0;
        presetn = 1'b0;
        reset_active = 1'b1;
        judging = 1'b1;
        reset_assert();
        reset_request = 8;
        repeat (4) @(negedge pclk);
        presetn = 1'b1;
        presetn_release_pclk = pclk_cycle;
        wait (!reset_active);
        run_script();
        finished = 1'b1;
        if (error_count == 0 && frames_checked == 0 && test_name != "registers") begin
            fail("no trunk frame was checked");
        end
        $display("BENCH NOTE %0d frames checked at the trunk output, sub-frames seen %0d/%0d/%0d/%0d, %0d cycles",
                 frames_checked, subframes_seen[0], subframes_seen[1], subframes_seen[2], subframes_seen[3], cycle);
        finish_run();
        if (error_count > 0) begin
            $display("BENCH FAIL");
        end else begin
            $display("BENCH PASS");
        end
        $finish;
    end

endmodule
