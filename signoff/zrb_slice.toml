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

# rst_rb_n comes from the top's reset register for this slice, which drives only this pin, so
# the top's leg is a clock-to-output and one short wire; the slice takes the rest of the cycle
[[timing.port]]
name = "rst_rb_n"
modes = ["func"]
input_ns = [0.0, 0.2285]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 6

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

# inputs that the slice never reads (the structure check of S9 listed them)
[[allow]]
what = "unread_input"
names = ["rb0_req_data[2]", "rb0_req_data[3]", "rb0_req_data[15]", "rb1_req_data[2]", "rb1_req_data[3]", "rb1_req_data[15]"]
reason = "qx[3:2] and qy[2] of a readback name its slice, by which the top routes it, so every request a slice receives has its own number there"

[[allow]]
what = "unread_input"
names = ["rb0_req_data[46]", "rb0_req_data[47]", "rb0_req_data[48]", "rb0_req_data[49]", "rb0_req_data[50]", "rb0_req_data[51]", "rb0_req_data[52]", "rb0_req_data[53]", "rb0_req_data[54]", "rb0_req_data[55]", "rb0_req_data[56]", "rb0_req_data[57]", "rb0_req_data[58]", "rb0_req_data[59]", "rb0_req_data[60]", "rb0_req_data[61]", "rb0_req_data[62]", "rb0_req_data[63]", "rb1_req_data[46]", "rb1_req_data[47]", "rb1_req_data[48]", "rb1_req_data[49]", "rb1_req_data[50]", "rb1_req_data[51]", "rb1_req_data[52]", "rb1_req_data[53]", "rb1_req_data[54]", "rb1_req_data[55]", "rb1_req_data[56]", "rb1_req_data[57]", "rb1_req_data[58]", "rb1_req_data[59]", "rb1_req_data[60]", "rb1_req_data[61]", "rb1_req_data[62]", "rb1_req_data[63]"]
reason = "bits 63:46 of a readback request are reserved and ignored (interface, readback request format)"

[[allow]]
what = "unread_input"
names = ["fill_id[2]", "fill_id[3]", "fill_id[4]"]
reason = "fill_id[4:2] is the slice number, by which the top routes each beat to its slice"

[[allow]]
what = "unread_input"
names = ["fill_last"]
reason = "the slice counts the beats of each slot and closes the line at the tenth, so the last-beat flag carries nothing it needs"

[power]
workload = "test=workload"
