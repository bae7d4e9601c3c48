include = "signoff/cls_top.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/cls_top/1_synth.v"
def = "build/cls_top/6_final.def"
gds = "build/cls_top/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/cls_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cls_top.shift.sdc"]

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
lef = "build/cls_slice/cls_slice.lef"
gds = "build/cls_slice/6_final.gds"
lib = { slow = "build/cls_slice/cls_slice_SS.lib", typical = "build/cls_slice/cls_slice_TT.lib", fast = "build/cls_slice/cls_slice_FF.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

[power]
sources.VDD = [
  ["M9", 35.000, 22.580],
  ["M9", 85.000, 22.580],
  ["M9", 135.000, 22.580],
  ["M9", 185.000, 22.580],
  ["M9", 235.000, 22.580],
  ["M9", 285.000, 22.580],
  ["M9", 335.000, 22.580],
  ["M9", 385.000, 22.580],
  ["M9", 435.000, 22.580],
  ["M9", 485.000, 22.580],
  ["M9", 35.000, 72.580],
  ["M9", 85.000, 72.580],
  ["M9", 135.000, 72.580],
  ["M9", 185.000, 72.580],
  ["M9", 235.000, 72.580],
  ["M9", 285.000, 72.580],
  ["M9", 335.000, 72.580],
  ["M9", 385.000, 72.580],
  ["M9", 435.000, 72.580],
  ["M9", 485.000, 72.580],
  ["M9", 35.000, 122.580],
  ["M9", 85.000, 122.580],
  ["M9", 135.000, 122.580],
  ["M9", 185.000, 122.580],
  ["M9", 235.000, 122.580],
  ["M9", 285.000, 122.580],
  ["M9", 335.000, 122.580],
  ["M9", 385.000, 122.580],
  ["M9", 435.000, 122.580],
  ["M9", 485.000, 122.580],
  ["M9", 35.000, 172.580],
  ["M9", 85.000, 172.580],
  ["M9", 135.000, 172.580],
  ["M9", 185.000, 172.580],
  ["M9", 235.000, 172.580],
  ["M9", 285.000, 172.580],
  ["M9", 335.000, 172.580],
  ["M9", 385.000, 172.580],
  ["M9", 435.000, 172.580],
  ["M9", 485.000, 172.580],
  ["M9", 35.000, 222.580],
  ["M9", 85.000, 222.580],
  ["M9", 135.000, 222.580],
  ["M9", 185.000, 222.580],
  ["M9", 235.000, 222.580],
  ["M9", 285.000, 222.580],
  ["M9", 335.000, 222.580],
  ["M9", 385.000, 222.580],
  ["M9", 435.000, 222.580],
  ["M9", 485.000, 222.580],
]
sources.VSS = [
  ["M9", 10.000, 22.580],
  ["M9", 60.000, 22.580],
  ["M9", 110.000, 22.580],
  ["M9", 160.000, 22.580],
  ["M9", 210.000, 22.580],
  ["M9", 260.000, 22.580],
  ["M9", 310.000, 22.580],
  ["M9", 360.000, 22.580],
  ["M9", 410.000, 22.580],
  ["M9", 460.000, 22.580],
  ["M9", 10.000, 72.580],
  ["M9", 60.000, 72.580],
  ["M9", 110.000, 72.580],
  ["M9", 160.000, 72.580],
  ["M9", 210.000, 72.580],
  ["M9", 260.000, 72.580],
  ["M9", 310.000, 72.580],
  ["M9", 360.000, 72.580],
  ["M9", 410.000, 72.580],
  ["M9", 460.000, 72.580],
  ["M9", 10.000, 122.580],
  ["M9", 60.000, 122.580],
  ["M9", 110.000, 122.580],
  ["M9", 160.000, 122.580],
  ["M9", 210.000, 122.580],
  ["M9", 260.000, 122.580],
  ["M9", 310.000, 122.580],
  ["M9", 360.000, 122.580],
  ["M9", 410.000, 122.580],
  ["M9", 460.000, 122.580],
  ["M9", 10.000, 172.580],
  ["M9", 60.000, 172.580],
  ["M9", 110.000, 172.580],
  ["M9", 160.000, 172.580],
  ["M9", 210.000, 172.580],
  ["M9", 260.000, 172.580],
  ["M9", 310.000, 172.580],
  ["M9", 360.000, 172.580],
  ["M9", 410.000, 172.580],
  ["M9", 460.000, 172.580],
  ["M9", 10.000, 222.580],
  ["M9", 60.000, 222.580],
  ["M9", 110.000, 222.580],
  ["M9", 160.000, 222.580],
  ["M9", 210.000, 222.580],
  ["M9", 260.000, 222.580],
  ["M9", 310.000, 222.580],
  ["M9", 360.000, 222.580],
  ["M9", 410.000, 222.580],
  ["M9", 460.000, 222.580],
]
macro_mw.fakeram7_2048x39 = 2.2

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
