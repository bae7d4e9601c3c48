include = "signoff/cls_top_divert.limits.toml"
design = "designs/cls_top_divert.json"
patience = 4

[files]
synth = "build/cls_top_divert/1_synth.v"
def = "build/cls_top_divert/6_final.def"
gds = "build/cls_top_divert/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/cls_top_divert.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cls_top_divert.shift.sdc"]

[[macro]]
name = "fakeram7_2048x39"
model = ["tb/models/fakeram7_2048x39.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "cls_slice"
lef = "build/cls_slice_divert/cls_slice.lef"
gds = "build/cls_slice_divert/6_final.gds"
lib = { slow = "build/cls_slice_divert/cls_slice_SS.lib", typical = "build/cls_slice_divert/cls_slice_TT.lib", fast = "build/cls_slice_divert/cls_slice_FF.lib" }
report = "build/signoff/cls_slice_divert/report.json"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

[power]
sources.VDD = [
  ["M9", 33.750, 6.230],
  ["M9", 83.750, 6.230],
  ["M9", 133.750, 6.230],
  ["M9", 183.750, 6.230],
  ["M9", 233.750, 6.230],
  ["M9", 283.750, 6.230],
  ["M9", 333.750, 6.230],
  ["M9", 383.750, 6.230],
  ["M9", 433.750, 6.230],
  ["M9", 483.750, 6.230],
  ["M9", 33.750, 56.230],
  ["M9", 83.750, 56.230],
  ["M9", 133.750, 56.230],
  ["M9", 183.750, 56.230],
  ["M9", 233.750, 56.230],
  ["M9", 283.750, 56.230],
  ["M9", 333.750, 56.230],
  ["M9", 383.750, 56.230],
  ["M9", 433.750, 56.230],
  ["M9", 483.750, 56.230],
  ["M9", 33.750, 106.230],
  ["M9", 83.750, 106.230],
  ["M9", 133.750, 106.230],
  ["M9", 183.750, 106.230],
  ["M9", 233.750, 106.230],
  ["M9", 283.750, 106.230],
  ["M9", 333.750, 106.230],
  ["M9", 383.750, 106.230],
  ["M9", 433.750, 106.230],
  ["M9", 483.750, 106.230],
  ["M9", 33.750, 156.230],
  ["M9", 83.750, 156.230],
  ["M9", 133.750, 156.230],
  ["M9", 183.750, 156.230],
  ["M9", 233.750, 156.230],
  ["M9", 283.750, 156.230],
  ["M9", 333.750, 156.230],
  ["M9", 383.750, 156.230],
  ["M9", 433.750, 156.230],
  ["M9", 483.750, 156.230],
  ["M9", 33.750, 206.230],
  ["M9", 83.750, 206.230],
  ["M9", 133.750, 206.230],
  ["M9", 183.750, 206.230],
  ["M9", 233.750, 206.230],
  ["M9", 283.750, 206.230],
  ["M9", 333.750, 206.230],
  ["M9", 383.750, 206.230],
  ["M9", 433.750, 206.230],
  ["M9", 483.750, 206.230],
]
sources.VSS = [
  ["M9", 11.250, 3.930],
  ["M9", 61.250, 3.930],
  ["M9", 111.250, 3.930],
  ["M9", 161.250, 3.930],
  ["M9", 211.250, 3.930],
  ["M9", 261.250, 3.930],
  ["M9", 311.250, 3.930],
  ["M9", 361.250, 3.930],
  ["M9", 411.250, 3.930],
  ["M9", 461.250, 3.930],
  ["M9", 11.250, 53.930],
  ["M9", 61.250, 53.930],
  ["M9", 111.250, 53.930],
  ["M9", 161.250, 53.930],
  ["M9", 211.250, 53.930],
  ["M9", 261.250, 53.930],
  ["M9", 311.250, 53.930],
  ["M9", 361.250, 53.930],
  ["M9", 411.250, 53.930],
  ["M9", 461.250, 53.930],
  ["M9", 11.250, 103.930],
  ["M9", 61.250, 103.930],
  ["M9", 111.250, 103.930],
  ["M9", 161.250, 103.930],
  ["M9", 211.250, 103.930],
  ["M9", 261.250, 103.930],
  ["M9", 311.250, 103.930],
  ["M9", 361.250, 103.930],
  ["M9", 411.250, 103.930],
  ["M9", 461.250, 103.930],
  ["M9", 11.250, 153.930],
  ["M9", 61.250, 153.930],
  ["M9", 111.250, 153.930],
  ["M9", 161.250, 153.930],
  ["M9", 211.250, 153.930],
  ["M9", 261.250, 153.930],
  ["M9", 311.250, 153.930],
  ["M9", 361.250, 153.930],
  ["M9", 411.250, 153.930],
  ["M9", 461.250, 153.930],
  ["M9", 11.250, 203.930],
  ["M9", 61.250, 203.930],
  ["M9", 111.250, 203.930],
  ["M9", 161.250, 203.930],
  ["M9", 211.250, 203.930],
  ["M9", 261.250, 203.930],
  ["M9", 311.250, 203.930],
  ["M9", 361.250, 203.930],
  ["M9", 411.250, 203.930],
  ["M9", 461.250, 203.930],
]
# the requirements' figure at 1.2 GHz, scaled by 1.125 for 1.35 GHz
macro_mw.fakeram7_2048x39 = 2.475

[[timing.port]]
name = "scan_in[3]"
modes = ["func"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.375]

[[crossing]]
scheme = "synchroniser"
from = ["u_top_ctrl.u_core_handshake.acknowledge", "u_top_ctrl.u_ring_handshake.request"]
reason = "four-phase request and acknowledge, each through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset.clear_stage"]
reason = "raw ring reset into its synchronizer on ring_clk"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset.clear_stage", "u_core_reset_ring.clear_stage"]
reason = "raw core reset into its synchronizers on core_clk and on ring_clk"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "ring_rst_n"]
to = ["u_slice_nw.core_rst_n", "u_slice_ne.core_rst_n", "u_slice_sw.core_rst_n", "u_slice_se.core_rst_n", "u_slice_nw.ring_rst_n", "u_slice_ne.ring_rst_n", "u_slice_sw.ring_rst_n", "u_slice_se.ring_rst_n"]
reason = "each slice synchronizes both raw resets itself, and its own sign-off checks those synchronizers"

[[crossing]]
scheme = "qualified"
from = ["u_top_ctrl.command_snapshot", "u_top_ctrl.command_action", "u_top_ctrl.command_index", "u_top_ctrl.action_stage", "u_top_ctrl.hit_snapshot", "u_top_ctrl.overflow_snapshot"]
reason = "command and staging words are held in the ring domain while the request is high and read by the core only while the synchronized request is high; the snapshot is held in the core domain and read by the ring only while the synchronized acknowledge shows the node idle"

# 2.2 is a metal-only change of the routed 2.1 top: the same cells in the
# same places, fill included, the same ports, pins and outline, and V3 to M9
# as 2.1 drew them.
[frozen]
start = "build/cls_top_spare/6_final.def"
keep = ["ports", "base_layers", "pins", "pin_order", "outline"]
layers = ["V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
reason = "the ring node's refusal is mended with 2.1's spares on M1 to M3 alone"
