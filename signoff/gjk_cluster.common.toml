# Cluster partition settings shared by both revisions and the 900 MHz grade

# Every boundary signal is registered on both sides, so each side gets half the period.
[[timing.port]]
name = "*"
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4
against = "mean"

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

# scan is stitched in layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first global placement"

# reserved bit of the result word
[[allow]]
what = "constant_output"
names = ["result_data[47]"]
reason = "bit 47 of the result word is reserved and always 0"

# lane pointer with a single lane
[[coverage.exclude]]
module = "gjk_thread_sched"
text = ["lane_pointer <= lane_chosen == LANE_BITS'(LANES - 1)"]
reason = "with LANES = 1 the chosen lane is always lane 0, which is also the last, so the pointer always wraps and no input reaches the increment arm"
