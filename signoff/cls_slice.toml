include = "signoff/cls_slice.limits.toml"
design = "designs/cls_slice.json"
patience = 3

[files]
synth = "build/cls_slice/1_synth.v"
def = "build/cls_slice/6_final.def"
gds = "build/cls_slice/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/cls_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cls_slice.shift.sdc"]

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

[power]
macro_mw.fakeram_256x64 = 1.0
macro_mw.fakeram_256x128 = 1.6
