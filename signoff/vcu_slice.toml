include = "signoff/vcu_slice.limits.toml"
design = "designs/vcu_slice.json"

[vars]
layout = "build/vcu_slice"

[files]
synth = "$layout/1_synth.v"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

# modes, function first
[[mode]]
name = "func"
sdc = ["constraints/vcu_slice/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vcu_slice/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/vcu_slice/capture.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/vcu_slice/bist.sdc"]

# Port budgets. Every port but clock, reset and scan is registered on both sides of the boundary, so
# the period less the setup uncertainty and 0.3 ns of skew between the top's tree and the slice's is
# shared evenly: 3.9 ns inside, 4.2 ns outside with the skew.
[[timing.port]]
name = "scan_out*"
modes = ["func", "bist"]
output_ns = [0.0, 1.0]         # feeds only scan inputs of the top, which scan_en deselects
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "scan_in*"
modes = ["shift", "capture"]
input_ns = [0.0, 28.0]         # a lockup latch launches at 20 ns, and the top's wire takes up to 4 ns
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "scan_out*"
modes = ["shift", "capture"]
output_ns = [0.0, 16.0]        # 40% of the period, as at the top: 4 ns after the lockup latch opens
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "*"
input_ns = [0.0, 4.2]
output_ns = [0.0, 4.2]
driver = "sg13g2_buf_4"
load_ff = 20

# power: the update pass of the top's workload, with the slice where it stands
[power]
from_ns = "update_start_ns"
to_ns = "update_end_ns"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = ["tests/models/RM_IHPSG13_1P_512x64_c2_bm_bist.sv", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"]

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops, chains and lockup latches are added by the layout flow"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "each chain ends in a lockup latch at the slice's scan_out pin"

# crossings
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "bist"]
reason = "the core reset is asserted asynchronously and released through the slice's synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift", "capture"]
reason = "in scan the core reset bypasses the synchronizer and is timed as a port"
