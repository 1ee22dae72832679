include = "signoff/zrb_top.limits.toml"
design = "design.json"
patience = 4

[vars]
slice_views = "build/zrb_slice/views"
slice_report = "build/signoff/zrb_slice/report.json"
layout = "build/zrb_top/final"

[files]
synth = "build/zrb_top/1_synth.v"
odb = "$layout.odb"
gds = "$layout.gds"

# the slice, hardened; views written from its final database, one corner a session
[[macro]]
name = "zrb_slice"
lef = "$slice_views/zrb_slice.lef"
gds = "$slice_views/zrb_slice.gds"
lib = { slow = "$slice_views/zrb_slice_SS.lib", typical = "$slice_views/zrb_slice_TT.lib", fast = "$slice_views/zrb_slice_FF.lib" }
report = "$slice_report"

# memories inside the slice
[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

# drivers and loads at every port; scan ports and shift mode have no budget of the specification
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.3]
output_ns = [0.0, 0.3]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[mode]]
name = "func"
sdc = ["constraints/zrb_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/zrb_top_shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "chains are stitched after placement, so the RTL ties scan_out low; scan_en and test_mode are low in functional operation"

# resets
[[crossing]]
scheme = "reset"
from = ["rst_rb_n", "rst_fab_n"]
modes = ["func"]
reason = "reset pins are asserted asynchronously and released through a two-flop synchronizer in their own domain"

# register bundle, clk_fab to clk_rb, and status back
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.u_bundle_to_rb.req", "u_regs.u_bundle_to_rb.ack", "u_regs.u_status_to_fab.req", "u_regs.u_status_to_fab.ack", "u_regs.refresh_request"]
reason = "four-phase handshake levels, each through a two-flop synchronizer"

# Synthesis names the bundle and status data registers after the nets that they drive in zrb_regs
# (bundle_dst and its fields in clk_fab, fab_status_* in clk_rb).
[[crossing]]
scheme = "qualified"
from = ["u_regs.bundle_dst", "u_regs.rb_enable", "u_regs.rb_flush", "u_regs.rb_invalidate", "u_regs.rb_force_on", "u_regs.rb_sequence"]
reason = "register bundle: loaded in clk_fab only when req rises and held until ack falls, read in clk_rb only on the synchronized req edge"

[[crossing]]
scheme = "qualified"
from = ["u_regs.fab_status_*"]
reason = "status bundle: loaded in clk_rb only when req rises and held until ack falls, read in clk_fab only on the synchronized req edge"

# AHB-Lite inputs that the register block never reads
[[allow]]
what = "unread_input"
names = ["ahb_haddr[8]", "ahb_haddr[9]", "ahb_haddr[10]", "ahb_haddr[11]", "ahb_haddr[12]", "ahb_haddr[13]", "ahb_haddr[14]", "ahb_haddr[15]", "ahb_haddr[16]", "ahb_haddr[17]", "ahb_haddr[18]", "ahb_haddr[19]", "ahb_haddr[20]", "ahb_haddr[21]", "ahb_haddr[22]", "ahb_haddr[23]", "ahb_haddr[24]", "ahb_haddr[25]", "ahb_haddr[26]", "ahb_haddr[27]", "ahb_haddr[28]", "ahb_haddr[29]", "ahb_haddr[30]", "ahb_haddr[31]"]
reason = "the registers decode ahb_haddr[7:0] only; the interconnect's decoder selects the block"

[[allow]]
what = "unread_input"
names = ["ahb_hburst", "ahb_hprot", "ahb_hmastlock"]
reason = "ignored by the register block (interface, registers): every beat is a single word access"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "a transfer starts when ahb_htrans[1] is high (NONSEQ or SEQ); IDLE and BUSY are both no transfer"

[power]
workload = "test=workload"
