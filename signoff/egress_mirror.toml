include = "signoff/egress_mirror.limits.toml"
design = "design.json"
patience = 4

[vars]
results = "build/flow/results/asap7/egress_mirror/base"
final = "6_final"

[files]
synth = "$results/1_2_yosys.v"
odb = "$results/$final.odb"
gds = "$results/$final.gds"

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]

# hand-off views, committed from the signed layout and held to every rebuild
[[rebuilt]]
committed = "views/egress_mirror.lef"
built = "build/views/egress_mirror.lef"

[[rebuilt]]
committed = "views/egress_mirror_*.lib"
built = "build/views/egress_mirror_*.lib"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# ports in shift mode keep their functional budgets
[[timing.port]]
name = "in_*"
modes = ["shift"]
input_ns = [0.0, 0.384]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "orig_*"
modes = ["shift"]
output_ns = [0.0, 0.430]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "copy_*"
modes = ["shift"]
output_ns = [0.0, 0.480]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "desc_*"
modes = ["shift"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# scan chains get half a period of their clock on either side in both modes
[[timing.port]]
name = "scan_in*"
input_ns = [0.0, 0.454]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_out*"
output_ns = [0.0, 0.454]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# clocks, resets and test pins
[[timing.port]]
name = "core_clk"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "tm_clk"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "core_rst_n"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "tm_rst_n"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "scan_en"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "scan_mode"
driver = "BUFx2_ASAP7_75t_R"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after floorplan and the chains stitched after global placement"

# clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_descriptor_queue.u_write_side.wr_gray", "u_descriptor_queue.u_read_side.rd_gray"]
reason = "descriptor queue pointers in Gray code, one bit changing per pair, each bit through two stages"

[[crossing]]
scheme = "synchroniser"
from = ["u_descriptor_queue.u_read_side.flush_request", "u_descriptor_queue.u_write_side.acknowledge"]
reason = "four-phase flush handshake, each level held until the other side answers"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset_sync.u_sync.stage1"]
modes = ["func"]
reason = "asynchronous reset port into its two-stage synchronizer on core_clk"

[[crossing]]
scheme = "reset"
from = ["tm_rst_n"]
to = ["u_tm_reset_sync.u_sync.stage1"]
modes = ["func"]
reason = "asynchronous reset port into its two-stage synchronizer on tm_clk"

# constant outputs
[[allow]]
what = "constant_output"
names = ["copy_start[0]", "copy_start[1]"]
reason = "every template length (14, 18, 50 or 54) is 2 more than a multiple of 4, so copy_start = 56 - L always has bit 0 clear and bit 1 set, and the RTL ties both bits"

# release 1.1 keeps release 1.0's pins and outline, which the top has placed and routed against;
# the start holds only the outline and pins of release 1.0's layout (scripts/release_start.tcl)
[frozen]
start = "flow/release_1.0.def"
keep = ["pins", "pin_order", "outline"]
