# Top-level settings shared by both revisions, their metal-only revisions and the 900 MHz grade

# scan chains shift at the shift clock, half a period each side
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_pct = [0, 50]
output_pct = [0, 50]

# in func mode the scan ports carry no function
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0, 10]
output_pct = [0, 10]

# functional ports keep their budgets in shift mode
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.68]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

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

# register ring crossing
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.access_ack", "u_ring_node.access_req"]
reason = "request and acknowledge of the four-phase register access, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_regs.access_status", "u_regs.access_rdata"]
to = ["u_ring_node.reply_status", "u_ring_node.reply_data"]
reason = "reply status and read data are held by the core until the ring side captures them on the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.access_write", "u_ring_node.access_wdata", "u_ring_node.access_index"]
to = ["u_regs.held_write", "u_regs.held_wdata", "u_regs.held_index"]
reason = "command, index and write data are held by the ring side until the core captures them on the synchronized request"

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync.first_stage", "u_core_reset_sync.second_stage"]
reason = "the core reset pin is asserted asynchronously and released through its two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset_sync.first_stage", "u_ring_reset_sync.second_stage"]
reason = "the ring reset pin is asserted asynchronously and released through its two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_logic_rst_n"]
reason = "each side learns the other side's reset state through a reset synchronizer of its own clock"
