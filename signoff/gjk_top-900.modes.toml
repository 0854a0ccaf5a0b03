# Top-level modes of the 900 MHz speed grade
[[mode]]
name = "func"
sdc = ["constraints/gjk_top-900.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gjk_top-900.shift.sdc"]
