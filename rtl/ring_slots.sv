// Slot life cycle, transmit order and the slot status towards the merge.
module ring_slots (
    input  logic        clk,
    input  logic        reset_n,
    input  logic        control_enable,
    input  logic        hold_active,

    input  logic        frame_valid,
    input  logic        frame_slot,
    input  logic        verdict_valid,
    input  logic        verdict_slot,
    input  logic        verdict_good,
    input  logic [10:0] verdict_length,
    input  logic        release_valid,
    input  logic        release_slot,

    input  logic [7:0]  piece_count [2],
    input  logic [1:0]  assembly_complete,

    output logic        tx_request,
    output logic        tx_request_slot,
    input  logic        tx_started,
    input  logic        tx_busy,
    input  logic        tx_slot,

    input  logic        rx_accepted,
    input  logic        rx_accepted_slot,
    input  logic [1:0]  rx_complete,
    input  logic [1:0]  rx_busy,

    input  logic [1:0]  expired,
    output logic [1:0]  watchdog_start,
    output logic [1:0]  watchdog_stop,

    output logic [1:0]  slot_in_use,
    output logic [1:0]  slot_enable,
    output logic [1:0]  slot_waiting,
    output logic [10:0] trunk_length [2],
    output logic [1:0]  event_lost,

    output logic [1:0]  done,
    output logic [1:0]  ok
);

    typedef enum logic [2:0] {
        PHASE_FREE,
        PHASE_FRAME,
        PHASE_DRAIN,
        PHASE_QUEUED,
        PHASE_SENT,
        PHASE_FINISH,
        PHASE_RETIRED,
        PHASE_DONE
    } phase_t;

    phase_t     phase [2];
    logic [1:0] work;   // ring work still outstanding for the slot
    logic [1:0] lost;
    logic [1:0] queued;
    logic       oldest;

    // TRANSMIT ORDER
    // The oldest slot is the next one to be released. A slot that expires in this cycle is not started,
    // so that it is never sent and uses no sequence number.
    always_comb begin
        for (int slot = 0; slot < 2; slot++) begin
            queued[slot] = (phase[slot] == PHASE_QUEUED) & ~expired[slot];
        end
    end

    always_comb begin
        tx_request_slot = oldest;
        tx_request = 1'b0;
        if (!hold_active) begin
            if (queued[oldest]) begin
                tx_request = 1'b1;
            end else if (queued[~oldest] && phase[oldest] != PHASE_FRAME && phase[oldest] != PHASE_DRAIN) begin
                tx_request = 1'b1;
                tx_request_slot = ~oldest;
            end
        end
    end

    always_comb begin
        for (int slot = 0; slot < 2; slot++) begin
            slot_waiting[slot] = (phase[slot] == PHASE_SENT) & ~expired[slot];
            watchdog_start[slot] = verdict_valid & (verdict_slot == slot[0]) & (phase[slot] == PHASE_FRAME) & verdict_good & slot_enable[slot] & (piece_count[slot] != '0);
            watchdog_stop[slot] = rx_accepted & (rx_accepted_slot == slot[0]) & (phase[slot] == PHASE_SENT);
            lost[slot] = (phase[slot] == PHASE_RETIRED) & ~(tx_busy & (tx_slot == slot[0])) & ~rx_busy[slot] & assembly_complete[slot];
        end
    end

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            oldest <= 1'b0;
            event_lost <= 2'd0;
        end else begin
            if (release_valid) begin
                oldest <= ~oldest;
            end
            event_lost <= {1'b0, lost[0]} + {1'b0, lost[1]};
        end
    end

    for (genvar slot = 0; slot < 2; slot++) begin : g_slot
        always_ff @(posedge clk or negedge reset_n) begin
            if (!reset_n) begin
                phase[slot] <= PHASE_FREE;
                work[slot] <= 1'b0;
                slot_in_use[slot] <= 1'b0;
                slot_enable[slot] <= 1'b0;
                trunk_length[slot] <= '0;
                done[slot] <= 1'b0;
                ok[slot] <= 1'b0;
            end else begin
                if (release_valid && release_slot == slot) begin
                    phase[slot] <= PHASE_FREE;
                    slot_in_use[slot] <= 1'b0;
                    done[slot] <= 1'b0;
                    ok[slot] <= 1'b0;
                end else if (frame_valid && frame_slot == slot) begin
                    phase[slot] <= PHASE_FRAME;
                    slot_in_use[slot] <= 1'b1;
                    slot_enable[slot] <= control_enable;
                    work[slot] <= 1'b0;
                    done[slot] <= 1'b0;
                    ok[slot] <= 1'b0;
                end else begin
                    case (phase[slot])
                        PHASE_FRAME: begin
                            if (verdict_valid && verdict_slot == slot) begin
                                phase[slot] <= PHASE_DRAIN;
                                work[slot] <= watchdog_start[slot];
                                trunk_length[slot] <= verdict_length;
                            end
                        end
                        PHASE_DRAIN: begin
                            if (expired[slot]) begin
                                phase[slot] <= PHASE_RETIRED;
                            end else if (assembly_complete[slot]) begin
                                phase[slot] <= work[slot] ? PHASE_QUEUED : PHASE_DONE;
                                done[slot] <= ~work[slot];
                            end
                        end
                        PHASE_QUEUED: begin
                            if (expired[slot]) begin
                                phase[slot] <= PHASE_RETIRED;
                            end else if (tx_started && tx_slot == slot) begin
                                phase[slot] <= PHASE_SENT;
                            end
                        end
                        PHASE_SENT: begin
                            if (watchdog_stop[slot]) begin
                                phase[slot] <= PHASE_FINISH;
                            end else if (expired[slot]) begin
                                phase[slot] <= PHASE_RETIRED;
                            end
                        end
                        PHASE_FINISH: begin
                            if (rx_complete[slot]) begin
                                work[slot] <= 1'b0;
                            end
                            if ((rx_complete[slot] || !work[slot]) && !(tx_busy && tx_slot == slot)) begin
                                phase[slot] <= PHASE_DONE;
                                done[slot] <= 1'b1;
                                ok[slot] <= 1'b1;
                            end
                        end
                        PHASE_RETIRED: begin
                            if (lost[slot]) begin
                                phase[slot] <= PHASE_DONE;
                                done[slot] <= 1'b1;
                            end
                        end
                        default: ;
                    endcase
                end
            end
        end
    end

    // CHECKS
    assert property (@(posedge clk) disable iff (!reset_n) !release_valid || release_slot == oldest)
        else $error("slot released out of order");
    assert property (@(posedge clk) disable iff (!reset_n) !(tx_request && expired[tx_request_slot]))
        else $error("transmit start requested for an expired slot");

endmodule
