# egress_mirror: the specification's limits for the one level of the design
kind = "block"
kit = "asap7"
cells = 100000                     # ceiling: twice the planned 50,000 placed cells

[limits]
ir_drop_pct = 3                    # static drop per rail

[routing]
top_layer = "M7"                   # signals M1 to M7
top_supply_layer = "M9"            # M8 and M9 carry power only

[power]
corner = "SS"                      # the targets' corner: 0.63 V, 100 C
macro_mw.fakeram_256x128 = 3.0
macro_mw.fakeram7_64x256 = 3.0
macro_mw.fakeram_256x64 = 2.0
macro_mw.fakeregfile_128x64 = 2.0

[[corner]]
name = "SS"
role = "slow"

[[corner]]
name = "TT"
role = "typical"

[[corner]]
name = "FF"
role = "fast"

# clocks by mode
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.96
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "tm_clk"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# port budgets, functional mode only
[[timing.port]]
name = "in_*"                      # header vector from match-action, west
modes = ["func"]
input_ns = [0.0, 0.384]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "orig_*"                    # original vector to the deparser, east
modes = ["func"]
output_ns = [0.0, 0.430]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "copy_*"                    # copy header to the mirror buffer, east
modes = ["func"]
output_ns = [0.0, 0.480]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "desc_*"                    # descriptor pairs to the traffic manager on tm_clk, east
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# sustained throughput, every vector mirrored
[[goal]]
figure = "bench_copies_per_kcycle"
min = 1000

# outline fixed at RTL freeze: die 158.112 x 235.440 um, core 153.792 x 231.120 um
[[goal]]
figure = "die_area_um2"
max = 37226

[[goal]]
figure = "core_aspect"
value = "core_height_um / core_width_um"
min = 1.45
max = 1.55
