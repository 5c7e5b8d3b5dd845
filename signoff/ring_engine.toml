include = "signoff/ring_engine.limits.toml"
design = "designs/ring_engine.json"

# The flow's outputs; a run may point them elsewhere (-D flow_out=...)
[vars]
power_corner = "typ_1p20V_25C"
flow_out = "build/ring_engine"

[files]
synth = "$flow_out/1_2_yosys.v"
odb = "$flow_out/6_final.odb"
gds = "$flow_out/6_final.gds"

# CORNERS
[[corner]]
name = "slow_1p08V_125C_aged"
lib = ["build/grade/sg13g2_stdcell_slow_1p08V_125C_aged.lib"]

# MACROS
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
lib = { slow_1p08V_125C_aged = "build/grade/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C_aged.lib", typical = "$FLOW_HOME/platforms/ihp-sg13g2/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$FLOW_HOME/platforms/ihp-sg13g2/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib" }

# POWER: the workload's traffic, from its first trunk beat to its last output word, at one corner a run
# (-D power_corner=slow_1p08V_125C_aged for the slow aged corner)
[power]
corner = "$power_corner"
from_ns = "traffic_start_ns"
to_ns = "traffic_end_ns"

# MODES
[[mode]]
name = "func"
sdc = ["flow/ring_engine/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/ring_engine/shift.sdc"]

# PORT BUDGETS
# Every port faces a register in the top up to 2.5 mm away; the derivation is in the SDC.
[[timing.port]]
name = "*"
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "sg13g2_buf_4"
load_ff = 15

# CROSSINGS
[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n is the top's synchronized core reset, released on a clk edge; it reaches the flops through an AND with the reset stage, which is still low when rst_n rises, so only the stage's release is timed (func.sdc) and the RTL assertion reset_released_by_stage checks the AND in every bench run"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["cfg_address[0]", "cfg_address[1]"]
reason = "register offsets are word aligned, so the two low address bits are always zero"

[[allow]]
what = "unread_input"
names = ["bc_hdr_cmd[2]", "bc_hdr_cmd[3]", "bc_hdr_cmd[4]", "bc_hdr_cmd[5]", "bc_hdr_cmd[6]", "bc_hdr_cmd[7]"]
reason = "the parser broadcasts only LRD, LWR and LRW (0x0A to 0x0C), which differ in the low two bits; the high bits are read only by an RTL assertion that checks the command"

[[allow]]
what = "unread_input"
names = ["bc_hdr_number[0]", "bc_hdr_number[1]", "bc_hdr_number[2]", "bc_hdr_number[3]", "bc_hdr_number[4]", "bc_hdr_number[5]", "bc_hdr_number[6]"]
reason = "the datagram number is broadcast for debug visibility and not used by the ring (interface, broadcast port)"

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted by the flow after synthesis"
