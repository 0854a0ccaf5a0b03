# Tetbury-GJK cluster partition, low-power revision: the specification's limits
# The revision keeps every limit of the base and adds goals on power and cycles.
kind = "block"
kit = "asap7"
# planned 26,000 cells; sign-off allows 1.5 times the plan
cells = 26000

# cluster share of the 3% static drop; the top has 2.5%
[limits]
ir_drop_pct = 0.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# SRAM power for IR analysis
[power.macro_mw]
fakeram_256x64 = 2.0
fakeram7_128x64 = 1.0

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

# outline at RTL freeze: 91.584 x 187.92 um, 50% utilization
[[goal]]
figure = "die_area_um2"
max = 17210.5

# the base clock, whatever order the limits are read in
[[goal]]
figure = "period_ns"
max = 1.25

# power at TT on the workload: the base's 27.97 mW less the idle SRAM clocks
[[goal]]
figure = "power_mw"
max = 23.0

# no more cycles on the workload than the base revision
[[goal]]
figure = "bench_cycles"
max = 28887

# standard-cell area no larger than the base cluster's 5,586.8 um2 (run 28)
[[goal]]
figure = "cell_area_um2"
max = 5587.0
