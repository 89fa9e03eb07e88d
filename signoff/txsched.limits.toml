# Transmit pacing scheduler: limits from the specification

kind = "block"
kit = "asap7"

# planned size 80,000 cells; held at twice that, since synthesis settings alone move the count by half
cells = 160000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# estimated macro power for the drop analysis
[power]
macro_mw = { fakeregfile_128x64 = 2.5, fakeregfile_64x64 = 1.5 }

# core clock
[[timing.clock]]
name = ["clk"]
modes = ["func", "bist"]
period_ns = 0.8333
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.025]

# register ring clock, asynchronous to the core
[[timing.clock]]
name = ["ring_clk"]
modes = ["func", "bist"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["ring_clk"]
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "*"
uncertainty_ns = [0.008, 0.025]

# west: doorbells and rate updates
[[timing.port]]
name = ["db_*"]
modes = ["func", "bist"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]

[[timing.port]]
name = ["cc_*"]
modes = ["func", "bist"]
input_ns = [0.0, 0.335]
output_ns = [0.0, 0.335]

# east: credits, grants and head-length updates
[[timing.port]]
name = ["credit_*"]
modes = ["func", "bist"]
input_ns = [0.0, 0.540]
output_ns = [0.0, 0.540]

[[timing.port]]
name = ["grant_*"]
modes = ["func", "bist"]
output_ns = [0.0, 0.540]

[[timing.port]]
name = ["head_*"]
modes = ["func", "bist"]
input_ns = [0.0, 0.415]
output_ns = [0.0, 0.415]

# south and every other mode: half the period of the port's clock
[[timing.port]]
name = "*"
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# one grant per cycle on the sustained workload
[[goal]]
figure = "bench_grants_per_cycle"
min = 1.0

# one BIST session covers all 44 macros
[[goal]]
figure = "bench_bist_cycles"
max = 40000

# credit to grant, without contention
[[goal]]
figure = "bench_credit_to_grant_cycles"
max = 9

# outline fixed at RTL freeze: 62% utilization at 1.4:1 gives a die of 264.114 x 189.27 um
[[goal]]
figure = "die_area_um2"
min = 49900
max = 50100
