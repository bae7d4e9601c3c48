include = "signoff/cls_slice_t6.limits.toml"
design = "designs/cls_slice_t6.json"
patience = 3

# The released 3.0 layout with the ECO of the refusal from the fall of the
# core reset (mk/t6_refuse.mk), which adds two cells and moves none.
[files]
synth = "build/cls_slice_t6_refuse/1_synth.v"
def = "build/cls_slice_t6_refuse/6_final.def"
gds = "build/cls_slice_t6_refuse/6_final.gds"

[frozen]
start = "build/cls_slice_t6/6_final.def"
keep = ["ports", "placement", "pins", "pin_order", "outline"]
reason = "the refusal's ECO places its cells in free sites and leaves every cell, pin and port of 3.0 where it was"

[[mode]]
name = "func"
sdc = ["constraints/cls_slice_t6.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cls_slice_t6.shift.sdc"]

# slice port budgets of the derivative at 740 ps: the share of each cycle
# left outside the slice, one set for all four placed contexts (derived in
# the slice constraints)
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "key_*"
modes = ["func"]
input_ns = [0.0, 0.39]

[[timing.port]]
name = "result_*"
modes = ["func"]
output_ns = [0.0, 0.34]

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
input_ns = [0.0, 0.39]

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

# the requirements' SRAM figures hold at 1.2 GHz and are scaled by 1.125 for
# 1.35 GHz, as in release 2.0
[power]
macro_mw.fakeram_256x64 = 1.125
macro_mw.fakeram_256x128 = 1.8

[[crossing]]
scheme = "synchroniser"
from = ["u_ctrl.u_core_handshake.acknowledge", "u_ctrl.u_ring_handshake.request"]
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
scheme = "qualified"
from = ["u_ctrl.command_enable", "u_ctrl.command_bloom", "u_ctrl.command_rule", "u_ctrl.command_data", "u_ctrl.enable_copy", "u_ctrl.g_stage[*].value"]
reason = "command and staging words are held in the ring domain while the request is high, and the core reads them only while the synchronized request is high"

[[crossing]]
scheme = "static"
from = ["u_ctrl.g_mask_tuple[*].g_mask_word[*].word_hash", "u_ctrl.g_mask_tuple[*].g_mask_word[*].word_rule", "u_ctrl.hash_mode"]
reason = "software changes a tuple's mask only while the tuple is disabled and drained, and the hash mode only while every tuple of the slice is, which the testbench asserts"
