include = "signoff/ftu_top.limits.toml"
design = "designs/ftu_top.json"

[files]
synth = "build/ftu_top/synth/ftu_top.v"
def = "build/ftu_top/final/ftu_top.def"
gds = "build/ftu_top/final/ftu_top.gds"

[[mode]]
name = "func"
sdc = ["constraints/ftu_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ftu_top_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/ftu_top_capture.sdc"]

[[macro]]
name = "ftu_slice"
lef = "build/ftu_slice/ftu_slice.lef"
gds = "build/ftu_slice/final/ftu_slice.gds"
lib = { slow = "build/ftu_slice/ftu_slice_slow.lib", typical = "build/ftu_slice/ftu_slice_typical.lib", fast = "build/ftu_slice/ftu_slice_fast.lib" }

[[macro]]
name = "fakeram7_64x256"
model = ["macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by placement in the layout"
