# Top-level modes at the 800 MHz core clock
[[mode]]
name = "func"
sdc = ["constraints/gjk_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gjk_top.shift.sdc"]
