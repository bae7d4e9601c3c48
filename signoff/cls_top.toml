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
macro_mw.fakeram7_2048x39 = 2.2
