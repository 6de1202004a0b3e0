# Elbeuf-ISPR block, limits from the specification
kind = "block"
kit = "asap7"
cells = 100000
related_clocks = [["clk", "aclk"]]

# the 2% static drop, shared between the block and the pair; the block's
# rails and SRAM feeds carry the larger part
[limits]
ir_drop_pct = 1.25

[routing]
top_layer = "M7"
top_supply_layer = "M8"

# 3 mW per SRAM macro, an estimate
[power]
macro_mw = { fakeregfile_64x64 = 3.0, fakeregfile_128x64 = 3.0, fakeram7_128x64 = 3.0 }

# functional mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "aclk"
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.030]

# scan shift mode, both clocks at 200 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.030]

# named ports ahead of the catch-all, since the first entry that matches binds
[[timing.port]]
name = "res*"
modes = ["func"]
output_ns = [0.0, 0.55]
load_ff = 10

[[timing.port]]
name = "s_axi*"
modes = ["func"]
input_ns = [0.0, 0.9]
output_ns = [0.0, 0.9]
load_ff = 10

# feeder and every other port
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

# sustained throughput, cycles per candidate times lanes (2160p60 needs 64.3 cycles at four lanes)
[[goal]]
figure = "candidate_lane_cycles"
value = "bench_candidate_cycles * bench_lanes"
max = 257

# feeder crossing of one instance
[[goal]]
figure = "bench_feeder_cycles"
max = 2

# outline fixed at RTL freeze at 1.5:1 and 56% starting utilization (143.586 x 215.46 um);
# from release 1.1 143.424 x 215.46 um, whole numbers of sites and vertical-layer tracks
[[goal]]
figure = "die_area_um2"
max = 30938
