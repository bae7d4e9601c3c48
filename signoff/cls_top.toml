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
]
sources.VSS = [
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
]
macro_mw.fakeram7_2048x39 = 2.2
