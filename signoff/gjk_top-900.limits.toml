# Tetbury-GJK top level, 900 MHz speed grade: the specification's limits
# The grade keeps every limit of the 800 MHz part except the core clock period. The
# partner's launch and capture times stay as they are in ns.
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

# core clock at 900 MHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.111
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

# the grade's clock, whatever order the limits are read in
[[goal]]
figure = "period_ns"
max = 1.111

# throughput: 17.5 million queries per second per lane at 800 MHz, scaled to 900 MHz
[[goal]]
figure = "mqps_per_lane"
value = "bench_mqps / bench_lanes"
min = 19.69

# the base outline: 446.688 x 410.94 um
[[goal]]
figure = "die_area_um2"
max = 183562.0
