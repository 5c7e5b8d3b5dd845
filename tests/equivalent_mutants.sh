#!/bin/sh
# Three mutants of the sign-off's draw change no output. Each proof copies one RTL module without its own
# checks, adds the mutant's version of one register beside the real one, and proves with ABC's pdr that the
# two agree in every cycle in which the register is read. The two controls give first_data and the verdict
# length a change that is not equivalent, and their proofs must fail.
cd "$(dirname "$0")/.."
output=${EQUIVALENT_OUT:-build/equivalent_mutants}
rm -rf "$output"
mkdir -p "$output"

# FORMAL START
# Any state at power-up and a core reset in the first cycle. Later resets are free.
cat > "$output/start.sv" <<'VERILOG'

    logic formal_started = 1'b0;

    always_ff @(posedge clk) begin
        formal_started <= 1'b1;
    end

    always_comb begin
        if (!formal_started) begin
            assume (!reset_n);
        end
    end
VERILOG

# END_SLOT NEVER RESET
# end_slot reaches the mask queue through member_end_slot, which the mask writer reads only in the entry
# pushed with member_end, and every member_end follows a return's last byte, which loads end_slot.
cat > "$output/end_slot.sv" <<'VERILOG'

    logic shadow_end_slot;
    logic shadow_member_end_slot;

    always_ff @(posedge clk) begin
        if (rx_valid && rx_last) begin
            shadow_end_slot <= frame_slot;
        end
    end

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            shadow_member_end_slot <= 1'b0;
        end else begin
            shadow_member_end_slot <= shadow_end_slot;
        end
    end

    always_comb begin
        if (reset_n && member_end) begin
            assert (shadow_member_end_slot == member_end_slot);
        end
    end
VERILOG

# FIRST_DATA HELD INVERTED IN THE HEADER
# first_data reaches previous_member and the data items only with a byte in the data region, and the ninth
# header byte sets it in both versions before the first data byte.
cat > "$output/first_data.sv" <<'VERILOG'

    logic shadow_first_data;

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            shadow_first_data <= 1'b0;
        end else if (rx_valid) begin
            if (region == REGION_HEADER) begin
                shadow_first_data <= (header_byte == 4'd9) | ~shadow_first_data;
            end else if (region == REGION_DATA) begin
                shadow_first_data <= 1'b0;
            end
        end
    end

    always_comb begin
        if (reset_n && rx_valid && region == REGION_DATA) begin
            assert (shadow_first_data == first_data);
        end
    end
VERILOG

# control: first_data cleared at the ninth header byte
sed 's/(header_byte == 4.d9) | ~shadow_first_data;/(header_byte == 4'"'"'d9) ? 1'"'"'b0 : shadow_first_data;/' \
    "$output/first_data.sv" > "$output/first_data_control.sv"

# VERDICT LENGTH LOADED IN EVERY CYCLE
# The rings take bc_verdict_length only with bc_verdict_valid.
cat > "$output/verdict_length.sv" <<'VERILOG'

    logic [10:0] shadow_verdict_length_q;
    logic [10:0] shadow_bc_verdict_length;

    always_ff @(posedge clk) begin
        shadow_verdict_length_q <= (end_length > 14'd2047) ? 11'd2047 : end_length[10:0];
        shadow_bc_verdict_length <= shadow_verdict_length_q;
    end

    always_comb begin
        if (reset_n && bc_verdict_valid) begin
            assert (shadow_bc_verdict_length == bc_verdict_length);
        end
    end
VERILOG

# control: the verdict length taken with its lowest bit inverted
sed 's/(end_length > 14.d2047) ? 11.d2047 : end_length\[10:0\];/end_length[10:0] ^ 11'"'"'d1;/' \
    "$output/verdict_length.sv" > "$output/verdict_length_control.sv"

# prove NAME EXPECTED MODULE CHECKS_MARKER SHADOW FILES...: the module's copy is the first of FILES
prove() {
    name=$1
    expected=$2
    module=$3
    marker=$4
    shadow=$5
    shift 5
    work=$output/$name
    mkdir -p "$work"

    copy=$work/$(basename "$1")
    awk -v marker="$marker" 'index($0, marker) == 1 { exit } { print }' "$1" > "$copy"
    cat "$shadow" "$output/start.sv" >> "$copy"
    echo "endmodule" >> "$copy"
    shift
    sources=$(basename "$copy")
    for file in "$@"; do
        cp "$file" "$work/"
        sources="$sources $(basename "$file")"
    done

    (cd "$work" && yosys -q -l yosys.log -p "read_slang --top $module $sources; prep -top $module; flatten; memory_map;
        opt_clean; chformal -lower; async2sync; formalff -clk2ff -ff2anyinit; setundef -undriven -anyseq;
        setattr -unset keep; delete -output; opt -full; techmap; opt -fast; setundef -zero; simplemap; dffunmap;
        aigmap; opt_clean; write_aiger -I -B -zinit proof.aig" > /dev/null 2>&1)
    (cd "$work" && timeout 900 yosys-abc -c "read_aiger proof.aig; print_stats; fold; pdr -T 840" > abc.log 2>&1)

    result=
    if grep -q "^Property proved" "$work/abc.log"; then
        result=PASS
    elif grep -q "was asserted in frame" "$work/abc.log"; then
        result=FAIL
    fi
    if [ "$result" != "$expected" ]; then
        echo "FAIL: $name gave ${result:-no result}, expected $expected (see $work/abc.log)"
        failed=1
        return
    fi
    echo "PASS: $name $result"
}

failed=0
prove end_slot PASS ring_receiver "    // CHECKS" "$output/end_slot.sv" rtl/ring_receiver.sv rtl/ring_crc32_byte.sv
prove first_data PASS ring_receiver "    // CHECKS" "$output/first_data.sv" rtl/ring_receiver.sv rtl/ring_crc32_byte.sv
prove first_data_control FAIL ring_receiver "    // CHECKS" "$output/first_data_control.sv" rtl/ring_receiver.sv \
    rtl/ring_crc32_byte.sv
prove verdict_length PASS brc_trunk_parser "    // ASSERTIONS" "$output/verdict_length.sv" rtl/brc_trunk_parser.sv \
    rtl/brc_stream_slice.sv rtl/brc_crc32_word.sv
prove verdict_length_control FAIL brc_trunk_parser "    // ASSERTIONS" "$output/verdict_length_control.sv" \
    rtl/brc_trunk_parser.sv rtl/brc_stream_slice.sv rtl/brc_crc32_word.sv
exit $failed
