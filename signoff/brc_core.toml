include = "signoff/brc_core.limits.toml"
design = "designs/brc_core.json"
patience = 3

# The flow's outputs; a run may point them elsewhere (-D flow_out=... -D ring_engine=...)
[vars]
power_corner = "typ_1p20V_25C"
flow_out = "build/brc_core"
ring_engine = "build/ring_engine"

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

[[macro]]
name = "ring_engine"
lef = "$ring_engine/ring_engine.lef"
gds = "$ring_engine/6_final.gds"
lib = { slow_1p08V_125C_aged = "$ring_engine/ring_engine_slow_1p08V_125C_aged.lib", typical = "$ring_engine/ring_engine_typ_1p20V_25C.lib", fast = "$ring_engine/ring_engine_fast_1p32V_m40C.lib" }

# POWER: the workload's traffic, from its first trunk beat to its last output word, at one corner a run
# (-D power_corner=slow_1p08V_125C_aged for the slow aged corner)
[power]
corner = "$power_corner"
from_ns = "traffic_start_ns"
to_ns = "traffic_end_ns"

# MODES
[[mode]]
name = "func"
sdc = ["flow/brc_core/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/brc_core/shift.sdc"]

# PORT BUDGETS
# Scan ports are the project's, in both modes; the functional ports keep their budgets while the chains shift.
[[timing.port]]
name = ["scan_en", "scan_in*", "scan_out*"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[timing.port]]
name = ["trunk_*"]
modes = ["shift"]
input_ns = [0.0, 2.7]
output_ns = [0.0, 2.7]

[[timing.port]]
name = ["seg*"]
modes = ["shift"]
input_ns = [0.0, 4.1]
output_ns = [0.0, 4.1]

[[timing.port]]
name = ["apb_*"]
modes = ["shift"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]

# CROSSINGS
# Registers go by their output nets, which keep the top's names whether or not synthesis keeps the hierarchy
[[crossing]]
scheme = "synchroniser"
from = ["*request"]
reason = "the APB request level enters the core domain through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["*acknowledge"]
reason = "the core's acknowledge level enters the APB domain through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["*request_write", "*request_address", "*request_wdata"]
reason = "held by the APB side while the request is high, and read by the core only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["*response_rdata", "*response_error"]
reason = "held by the core while the acknowledge is high, and read by the APB side only after the synchronized acknowledge"

[[crossing]]
scheme = "reset"
from = ["*u_core_reset_sync*stage2"]
to = ["*u_core_alive_sync*", "*core_alive"]
modes = ["func"]
reason = "the synchronized core reset clears the APB side's core-alive synchronizer, which releases on the second pclk edge"

[[crossing]]
scheme = "other"
from = ["*u_core_reset_sync*stage2"]
to = ["*core_reset_flag"]
modes = ["func"]
reason = "the core reset sets the APB side's core-reset flag at once; the flag holds itself until the APB side clears it in pclk, and is read only through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "each raw reset only clears its own two-flop reset synchronizer, which releases on the second clock edge"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "every APB access is 32 bits wide, so the byte address bits are ignored"

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted by the flow after synthesis"
