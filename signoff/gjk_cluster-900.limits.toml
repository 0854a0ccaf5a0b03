# Tetbury-GJK cluster partition, 900 MHz speed grade: the specification's limits
# The grade keeps every limit of the 800 MHz part except the core clock period.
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

# the grade's clock, whatever order the limits are read in
[[goal]]
figure = "period_ns"
max = 1.111

# the base outline: 91.584 x 187.92 um
[[goal]]
figure = "die_area_um2"
max = 17210.5
