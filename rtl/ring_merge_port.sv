// Merge read port: request register, buffer reads and the read data registers that drive rr_.
module ring_merge_port (
    input  logic        clk,
    input  logic        reset_n,

    input  logic        mr_valid,
    input  logic        mr_slot,
    input  logic [7:0]  mr_word,

    output logic        merge_valid,
    output logic        merge_slot,
    output logic [7:0]  merge_word,

    input  logic [63:0] return_read_data [2],
    input  logic [63:0] transmit_read_data [2],

    output logic [63:0] rr_data,
    output logic [63:0] rr_mask
);

    logic capture;
    logic capture_slot;

    // REQUEST REGISTER
    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            merge_valid <= 1'b0;
            capture <= 1'b0;
            capture_slot <= 1'b0;
        end else begin
            merge_valid <= mr_valid;
            capture <= merge_valid;
            capture_slot <= merge_slot;
        end
    end

    always_ff @(posedge clk) begin
        merge_slot <= mr_slot;
        merge_word <= mr_word;
    end

    // READ DATA REGISTERS
    // They load every cycle, because the top samples rr_ only at the fixed latency after its request.
    // A load enable would put a second multiplexer after the SRAM access.
    logic [63:0] return_selected;
    logic [63:0] transmit_selected;

    assign return_selected = capture_slot ? return_read_data[1] : return_read_data[0];
    assign transmit_selected = capture_slot ? transmit_read_data[1] : transmit_read_data[0];

    always_ff @(posedge clk) begin
        rr_data <= return_selected;
        rr_mask <= transmit_selected;
    end

    // MERGE READ TIMING
    // Request registered at edge 1, buffers capture the address at edge 2, rr_ registers load at edge 3.
    assert property (@(posedge clk) disable iff (!reset_n) !$past(merge_valid) || (capture && capture_slot == $past(merge_slot)))
        else $error("merge read data is not captured at edge 3");
    // The second check reads two edges back and is judged only when reset_n was high at both.
    assert property (@(posedge clk) disable iff (!reset_n) !(&{$past(reset_n, 1), $past(reset_n, 2)} && $past(merge_valid, 2)) || (rr_data == $past(return_selected) && rr_mask == $past(transmit_selected)))
        else $error("rr_ registers do not hold the buffer words after edge 3");

endmodule
