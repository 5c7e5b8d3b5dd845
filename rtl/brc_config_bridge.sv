// Core side of the register crossing: takes each APB request once and runs it on the ring or top register bus.
module brc_config_bridge (
    input  logic         clk,
    input  logic         reset_n,

    // crossing from the APB side
    input  logic         request,
    input  logic         request_write,
    input  logic [11:2]  request_address,
    input  logic [31:0]  request_wdata,
    output logic         acknowledge,
    output logic [31:0]  response_rdata,
    output logic         response_error,

    // ring register bus, ring n at bit n or bits 32n+31:32n
    output logic [3:0]   cfg_valid,
    output logic         cfg_write,
    output logic [8:0]   cfg_address,
    output logic [31:0]  cfg_wdata,
    input  logic [3:0]   cfg_ready,
    input  logic [127:0] cfg_rdata,
    input  logic [3:0]   cfg_error,

    // top register bus
    output logic         top_valid,
    output logic         top_write,
    output logic [5:0]   top_word,
    input  logic         top_ready,
    input  logic [31:0]  top_rdata,
    input  logic         top_error
);

    localparam logic [1:0] STATE_IDLE = 2'd0;
    localparam logic [1:0] STATE_WAIT = 2'd1;
    localparam logic [1:0] STATE_ACK  = 2'd2;

    localparam logic [8:0] RING_STATUS = 9'h004;

    logic       request_sync;
    logic [1:0] settle_count;
    logic       armed;
    logic [1:0] state;
    logic [3:0] waiting_rings;
    logic       waiting_top;
    logic       status_read;
    logic [3:0] ring_idle;
    logic       accept;
    logic       ring_region;
    logic       top_region;
    logic [1:0] ring_number;
    logic [3:0] answered;
    logic [3:0] ring_idle_next;
    logic       finishing;

    brc_sync_bit u_request_sync (
        .clk      (clk),
        .rst_n    (reset_n),
        .data_in  (request),
        .data_out (request_sync)
    );

    // ACCEPTANCE
    // The synchronizer shows its reset value first, so a request counts only after the core has seen it low.
    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            settle_count <= 2'd0;
            armed <= 1'b0;
        end else begin
            if (settle_count != 2'd3) begin
                settle_count <= settle_count + 2'd1;
            end
            if ((settle_count == 2'd3) && !request_sync) begin
                armed <= 1'b1;
            end else if (accept) begin
                armed <= 1'b0;
            end
        end
    end

    assign accept = (state == STATE_IDLE) && armed && request_sync;

    // The address and data held on the APB side are stable while the request is high
    assign top_region = (request_address[11:8] == 4'h0);
    assign ring_region = (request_address[11:9] >= 3'd2) && (request_address[11:9] <= 3'd5);
    assign ring_number = 2'(request_address[11:9] - 3'd2);

    // ACCESS
    always_comb begin
        answered = waiting_rings & cfg_ready;
    end

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            state <= STATE_IDLE;
            acknowledge <= 1'b0;
            cfg_valid <= 4'd0;
            top_valid <= 1'b0;
            waiting_rings <= 4'd0;
            waiting_top <= 1'b0;
            status_read <= 1'b0;
        end else begin
            cfg_valid <= 4'd0;
            top_valid <= 1'b0;
            case (state)
                STATE_IDLE: begin
                    if (accept) begin
                        state <= STATE_WAIT;
                        status_read <= 1'b0;
                        if (top_region) begin
                            top_valid <= 1'b1;
                            waiting_top <= 1'b1;
                            // STATUS carries every ring's idle bit, read from all four rings at once
                            if (!request_write && (request_address[7:2] == 6'h01)) begin
                                cfg_valid <= 4'hF;
                                waiting_rings <= 4'hF;
                                status_read <= 1'b1;
                            end
                        end else if (ring_region) begin
                            cfg_valid[ring_number] <= 1'b1;
                            waiting_rings[ring_number] <= 1'b1;
                        end
                    end
                end
                STATE_WAIT: begin
                    waiting_rings <= waiting_rings & ~cfg_ready;
                    if (top_ready) begin
                        waiting_top <= 1'b0;
                    end
                    if (finishing) begin
                        acknowledge <= 1'b1;
                        state <= STATE_ACK;
                    end
                end
                default: begin
                    if (!request_sync) begin
                        acknowledge <= 1'b0;
                        state <= STATE_IDLE;
                    end
                end
            endcase
        end
    end

    always_comb begin
        ring_idle_next = ring_idle;
        for (int ring = 0; ring < 4; ring++) begin
            if (answered[ring]) begin
                ring_idle_next[ring] = cfg_rdata[32*ring];
            end
        end
    end

    assign finishing = (state == STATE_WAIT) && ((waiting_rings & ~cfg_ready) == 4'd0) && (!waiting_top || top_ready);

    // Registers with no reset: loaded at acceptance and at the response, read on the other side only while stable
    always_ff @(posedge clk) begin
        if (accept) begin
            cfg_write <= request_write;
            cfg_wdata <= request_wdata;
            top_write <= request_write;
            top_word <= request_address[7:2];
            ring_idle <= 4'd0;
            response_rdata <= 32'd0;
            response_error <= !top_region && !ring_region;
            if (top_region) begin
                cfg_address <= RING_STATUS;
            end else begin
                cfg_address <= {request_address[8:2], 2'b00};
            end
        end else if (state == STATE_WAIT) begin
            ring_idle <= ring_idle_next;
            for (int ring = 0; ring < 4; ring++) begin
                if (answered[ring] && !status_read) begin
                    response_rdata <= cfg_error[ring] ? 32'd0 : cfg_rdata[32*ring +: 32];
                    response_error <= cfg_error[ring];
                end
            end
            if (top_ready) begin
                response_rdata <= top_error ? 32'd0 : top_rdata;
                response_error <= top_error;
            end
            if (finishing && status_read) begin
                response_rdata[7:4] <= ring_idle_next;
            end
        end
    end

    // ASSERTIONS
    logic in_reset;

    assign in_reset = !reset_n;

    // Judged only when reset_n was high at each of the three edges that it reads back.
    ring_answers_in_time: assert property (@(posedge clk) disable iff (in_reset)
        &{$past(reset_n, 1), $past(reset_n, 2), $past(reset_n, 3)} |-> (cfg_ready & waiting_rings) == $past(cfg_valid, 3));

endmodule
