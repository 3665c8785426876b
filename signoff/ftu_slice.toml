include = "signoff/ftu_slice.limits.toml"
design = "designs/ftu_slice.json"

[files]
synth = "build/ftu_slice/synth/ftu_slice.v"
def = "build/ftu_slice/final/ftu_slice.def"
gds = "build/ftu_slice/final/ftu_slice.gds"

[[mode]]
name = "func"
sdc = ["constraints/ftu_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ftu_slice_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/ftu_slice_capture.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["macros/fakeram_256x128.sv"]

# the top's length queue SRAM, simulated in the bench that tests the slice where it stands
[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by placement in the layout"

# The top registers every slice port in a transport flop beside the slice,
# so each side holds one flop and up to half a slice of wire, and the
# functional period is split evenly between them.
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.370]
output_ns = [0.0, 0.370]

[[timing.port]]
name = ["*"]
modes = ["shift", "capture"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0
