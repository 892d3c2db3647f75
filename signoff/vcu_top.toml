include = "signoff/vcu_top.limits.toml"
design = "designs/vcu_top.json"
# The kit's latch-up rules, among the extra rules, run on one core for 69 minutes at the top
# (run 020), so every tool gets four times its usual time.
patience = 4

[vars]
layout = "build/vcu_top"
slice_views = "build/vcu_slice/abstract"

[files]
synth = "$layout/1_synth.v"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

# modes, function first
[[mode]]
name = "func"
sdc = ["constraints/vcu_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vcu_top/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/vcu_top/capture.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/vcu_top/bist.sdc"]

# the apb half's branch behind its clock mux, a copy of apb_pclk outside scan
[[timing.clock]]
name = "apb_branch"
modes = ["func", "bist"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.25]

# power: the update pass of the workload, fed only at the ten taps from the chip's grid
# (north VDD at 1/6, 1/2 and 5/6 of the width and VSS at 1/3 and 2/3, south the reverse)
# on the outermost TopMetal2 straps of the 3,779.52 um wide outline
[power]
from_ns = "update_start_ns"
to_ns = "update_end_ns"
sources.VDD = [["TopMetal2", 629.92, 1842.68], ["TopMetal2", 1889.76, 1842.68], ["TopMetal2", 3149.60, 1842.68],
               ["TopMetal2", 1259.84, 42.68], ["TopMetal2", 2519.68, 42.68]]
sources.VSS = [["TopMetal2", 1259.84, 1792.68], ["TopMetal2", 2519.68, 1792.68],
               ["TopMetal2", 629.92, 92.68], ["TopMetal2", 1889.76, 92.68], ["TopMetal2", 3149.60, 92.68]]

# macros
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = ["tests/models/RM_IHPSG13_1P_512x64_c2_bm_bist.sv", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"]

[[macro]]
name = "vcu_slice"
lef = "$slice_views/vcu_slice.lef"
gds = "build/vcu_slice/6_final.gds"
report = "build/signoff/vcu_slice/report.json"
lib = { slow = "$slice_views/vcu_slice_slow.lib", typical = "$slice_views/vcu_slice_typ.lib", fast = "$slice_views/vcu_slice_fast.lib" }

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops, chains and lockup latches are added by the layout flow, which also joins the slices' chains behind gates that hold their scan inputs at 0, as the RTL ties them, outside shift"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "a lockup latch stands wherever a chain passes between the clk branch and the muxed apb branch"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are words, so the byte address bits 1:0 are ignored, as the interface manual states"

# crossings
[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_slice*"]
modes = ["func", "bist"]
reason = "each slice synchronizes the core reset itself, which the slice's own sign-off checks"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "bist"]
reason = "the core reset is asserted asynchronously and released through a synchronizer in each domain and slice"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift", "capture"]
reason = "in scan the core reset bypasses every synchronizer but the tap's and is timed as a port"

[[crossing]]
scheme = "reset"
from = ["apb_presetn"]
reason = "the apb reset is asserted asynchronously and released through synchronizers on apb_pclk and clk, and, with rst_n, through the acknowledge's own reset synchronizer on apb_pclk"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_bridge.req_q*", "u_apb_bridge.ack_q*", "u_tap.bist_request*", "u_bist_ctrl.tap_ack*", "u_bist_ctrl.tap_busy*", "u_bist_ctrl.result_done*"]
reason = "request and acknowledge of the apb bridge and of the tap's bist start, bist busy and bist done"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.addr_hold*", "u_apb_bridge.write_hold*", "u_apb_bridge.wdata_hold*"]
reason = "held by the apb half while the request is up, and read only after the request's synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.rdata_q*", "u_apb_bridge.error_q*"]
reason = "held by the core half while the acknowledge is up, and seen at the apb ports only after its synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_bist_ctrl.tap_fail*"]
reason = "the tap's copy of the fail bits changes only in the edge that sets bist done, and is captured only while done's synchronizer reads 1, two tck edges after that change"

[[crossing]]
scheme = "static"
from = ["u_tap.test_mode*"]
reason = "set over jtag before a test starts and held through it"
