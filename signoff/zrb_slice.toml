include = "signoff/zrb_slice.limits.toml"
design = "designs/zrb_slice.json"
patience = 2

[files]
synth = "build/zrb_slice/1_synth.v"
odb = "build/zrb_slice/final.odb"
gds = "build/zrb_slice/final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

# budgets at the partition boundary: the rasterizer port and the slice's chains take the
# specification's rasterizer budget, every spine crossing half a cycle in each level
[[timing.port]]
name = "rz_*"
modes = ["func"]
input_ns = [0.0, 0.460]
output_ns = [0.0, 0.460]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.460]
output_ns = [0.0, 0.460]
optional = true

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.5714]
output_ns = [0.0, 0.5714]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 6

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 6

[[mode]]
name = "func"
sdc = ["constraints/zrb_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/zrb_slice_shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "chains are stitched after placement, so the RTL ties scan_out low; scan_en and test_mode are low in functional operation"

[power]
workload = "test=workload"
