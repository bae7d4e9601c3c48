include = "signoff/cls_slice_divert.limits.toml"
design = "designs/cls_slice_divert.json"
patience = 3

[files]
synth = "build/cls_slice_divert/1_synth.v"
def = "build/cls_slice_divert/6_final.def"
gds = "build/cls_slice_divert/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/cls_slice_divert.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cls_slice_divert.shift.sdc"]

# slice port budgets at 740 ps: the share of each cycle left outside the
# slice, one set for all four placed contexts (derived in the slice
# constraints)
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "key_*"
modes = ["func"]
input_ns = [0.0, 0.375]

[[timing.port]]
name = "result_*"
modes = ["func"]
output_ns = [0.0, 0.29]

[[timing.port]]
name = "ring_*"
modes = ["func"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "scan_in[3]"
modes = ["func"]
input_ns = [0.0, 3.0]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.375]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# the requirements' SRAM figures hold at 1.2 GHz and are scaled by 1.125 for 1.35 GHz
[power]
macro_mw.fakeram_256x64 = 1.125
macro_mw.fakeram_256x128 = 1.8

[[crossing]]
scheme = "synchroniser"
from = ["u_ctrl.u_core_handshake.acknowledge", "u_ctrl.u_ring_handshake.request"]
reason = "four-phase request and acknowledge, each through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["spare_g06_dff_0"]
to = ["spare_g07_dff_0"]
reason = "DIVERT, a ring_clk register, reaches the core through the two flops of its synchroniser, spare_g07_dff_0 and then spare_g07_dff_1, with a hold buffer between them"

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
scheme = "qualified"
from = ["u_ctrl.command_enable", "u_ctrl.command_bloom", "u_ctrl.command_rule", "u_ctrl.command_data", "u_ctrl.enable_copy", "u_ctrl.g_stage[*].value"]
reason = "command and staging words are held in the ring domain while the request is high, and the core reads them only while the synchronized request is high"

[[crossing]]
scheme = "static"
from = ["u_ctrl.g_mask_tuple[*].g_mask_word[*].word_hash", "u_ctrl.g_mask_tuple[*].g_mask_word[*].word_rule", "u_ctrl.hash_mode"]
reason = "software changes a tuple's mask only while the tuple is disabled and drained, and the hash mode only while every tuple of the slice is, which the testbench asserts"

# 2.2 is a metal-only change of the routed 2.1 slice: the same cells in the
# same places, fill included, the same ports, pins and outline, and V3 to M5
# as 2.1 drew them.
[frozen]
start = "build/cls_slice_spare/6_final.def"
keep = ["ports", "base_layers", "pins", "pin_order", "outline"]
layers = ["V3", "M4", "V4", "M5"]
reason = "the divert bit is made with 2.1's spares on M1 to M3 alone"
