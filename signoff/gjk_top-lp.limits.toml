# Tetbury-GJK top level, low-power revision: the specification's limits
# The revision keeps every limit of the base and adds goals on power and cycles.
kind = "block"
kit = "asap7"
# planned 14,000 cells of the top's own; sign-off allows 1.5 times the plan
cells = 14000

# top share of the 3% static drop; the cluster has 0.5%
[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# core clock
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.010, 0.040]

# scan shift
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.040]

# register ring clock, asynchronous to clk
[[timing.clock]]
name = "ring_clk"
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.040]

# query interface: the partner's launch is 625 ps, its capture 680 ps
[[timing.port]]
name = "query_ready"
modes = ["func"]
output_ns = [0.0, 0.680]
against = "mean"

[[timing.port]]
name = "query_*"
modes = ["func"]
input_ns = [0.0, 0.625]
against = "mean"

# result interface
[[timing.port]]
name = "result_ready"
modes = ["func"]
input_ns = [0.0, 0.625]
against = "mean"

[[timing.port]]
name = "result_*"
modes = ["func"]
output_ns = [0.0, 0.680]
against = "mean"

# hull-load write
[[timing.port]]
name = "hull_wr_*"
modes = ["func"]
input_ns = [0.0, 0.500]
against = "mean"

# register ring, on ring_clk
[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 4.0]
against = "mean"

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [0.0, 4.0]
against = "mean"

# throughput: 17.5 million queries per second per support lane over the eight clusters
[[goal]]
figure = "mqps_per_lane"
value = "bench_mqps / bench_lanes"
min = 17.5

# the base outline: 446.688 x 410.94 um
[[goal]]
figure = "die_area_um2"
max = 183562.0

# the base clock, whatever order the limits are read in
[[goal]]
figure = "period_ns"
max = 1.25

# power at TT on the workload: the base's 233.1 mW less the idle SRAM clocks of eight clusters
[[goal]]
figure = "power_mw"
max = 195.0

# no more cycles on the workload than the base revision
[[goal]]
figure = "bench_cycles"
max = 28887
